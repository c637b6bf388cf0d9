include = "signoff/mme_top.limits.toml"
design = "designs/mme_top.json"
patience = 8

[files]
synth = "build/mme_top/synth/mme_top.v"
def = "build/mme_top/final/mme_top.def"
gds = "build/mme_top/final/mme_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/mme_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mme_top_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
lib = { typical = "build/views/fakeram_256x64.lib" }
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "mme_part"
lef = "build/mme_part/abstract/mme_part.lef"
gds = "build/mme_part/final/mme_part.gds"
lib = { slow = "build/mme_part/abstract/mme_part_WC.lib", typical = "build/mme_part/abstract/mme_part_TC.lib", fast = "build/mme_part/abstract/mme_part_BC.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains are stitched after global placement"

# The bump array: VDD and VSS on alternate 50-um rows, symmetric about the middle of the spine, and
# each bump as points on the M9 straps of its net under its 16-um pad. make bumps writes this list.
[power]
mode = "func"
sources.VDD = [
  ["M9", 30.000, 4.000],
  ["M9", 30.000, 8.000],
  ["M9", 30.000, 12.000],
  ["M9", 30.000, 16.000],
  ["M9", 80.000, 4.000],
  ["M9", 80.000, 8.000],
  ["M9", 80.000, 12.000],
  ["M9", 80.000, 16.000],
  ["M9", 130.000, 4.000],
  ["M9", 130.000, 8.000],
  ["M9", 130.000, 12.000],
  ["M9", 130.000, 16.000],
  ["M9", 180.000, 4.000],
  ["M9", 180.000, 8.000],
  ["M9", 180.000, 12.000],
  ["M9", 180.000, 16.000],
  ["M9", 230.000, 4.000],
  ["M9", 230.000, 8.000],
  ["M9", 230.000, 12.000],
  ["M9", 230.000, 16.000],
  ["M9", 280.000, 4.000],
  ["M9", 280.000, 8.000],
  ["M9", 280.000, 12.000],
  ["M9", 280.000, 16.000],
  ["M9", 330.000, 4.000],
  ["M9", 330.000, 8.000],
  ["M9", 330.000, 12.000],
  ["M9", 330.000, 16.000],
  ["M9", 380.000, 4.000],
  ["M9", 380.000, 8.000],
  ["M9", 380.000, 12.000],
  ["M9", 380.000, 16.000],
  ["M9", 430.000, 4.000],
  ["M9", 430.000, 8.000],
  ["M9", 430.000, 12.000],
  ["M9", 430.000, 16.000],
  ["M9", 480.000, 4.000],
  ["M9", 480.000, 8.000],
  ["M9", 480.000, 12.000],
  ["M9", 480.000, 16.000],
  ["M9", 530.000, 4.000],
  ["M9", 530.000, 8.000],
  ["M9", 530.000, 12.000],
  ["M9", 530.000, 16.000],
  ["M9", 580.000, 4.000],
  ["M9", 580.000, 8.000],
  ["M9", 580.000, 12.000],
  ["M9", 580.000, 16.000],
  ["M9", 630.000, 4.000],
  ["M9", 630.000, 8.000],
  ["M9", 630.000, 12.000],
  ["M9", 630.000, 16.000],
  ["M9", 680.000, 4.000],
  ["M9", 680.000, 8.000],
  ["M9", 680.000, 12.000],
  ["M9", 680.000, 16.000],
  ["M9", 730.000, 4.000],
  ["M9", 730.000, 8.000],
  ["M9", 730.000, 12.000],
  ["M9", 730.000, 16.000],
  ["M9", 780.000, 4.000],
  ["M9", 780.000, 8.000],
  ["M9", 780.000, 12.000],
  ["M9", 780.000, 16.000],
  ["M9", 30.000, 104.000],
  ["M9", 30.000, 108.000],
  ["M9", 30.000, 112.000],
  ["M9", 30.000, 116.000],
  ["M9", 80.000, 104.000],
  ["M9", 80.000, 108.000],
  ["M9", 80.000, 112.000],
  ["M9", 80.000, 116.000],
  ["M9", 130.000, 104.000],
  ["M9", 130.000, 108.000],
  ["M9", 130.000, 112.000],
  ["M9", 130.000, 116.000],
  ["M9", 180.000, 104.000],
  ["M9", 180.000, 108.000],
  ["M9", 180.000, 112.000],
  ["M9", 180.000, 116.000],
  ["M9", 230.000, 104.000],
  ["M9", 230.000, 108.000],
  ["M9", 230.000, 112.000],
  ["M9", 230.000, 116.000],
  ["M9", 280.000, 104.000],
  ["M9", 280.000, 108.000],
  ["M9", 280.000, 112.000],
  ["M9", 280.000, 116.000],
  ["M9", 330.000, 104.000],
  ["M9", 330.000, 108.000],
  ["M9", 330.000, 112.000],
  ["M9", 330.000, 116.000],
  ["M9", 380.000, 104.000],
  ["M9", 380.000, 108.000],
  ["M9", 380.000, 112.000],
  ["M9", 380.000, 116.000],
  ["M9", 430.000, 104.000],
  ["M9", 430.000, 108.000],
  ["M9", 430.000, 112.000],
  ["M9", 430.000, 116.000],
  ["M9", 480.000, 104.000],
  ["M9", 480.000, 108.000],
  ["M9", 480.000, 112.000],
  ["M9", 480.000, 116.000],
  ["M9", 530.000, 104.000],
  ["M9", 530.000, 108.000],
  ["M9", 530.000, 112.000],
  ["M9", 530.000, 116.000],
  ["M9", 580.000, 104.000],
  ["M9", 580.000, 108.000],
  ["M9", 580.000, 112.000],
  ["M9", 580.000, 116.000],
  ["M9", 630.000, 104.000],
  ["M9", 630.000, 108.000],
  ["M9", 630.000, 112.000],
  ["M9", 630.000, 116.000],
  ["M9", 680.000, 104.000],
  ["M9", 680.000, 108.000],
  ["M9", 680.000, 112.000],
  ["M9", 680.000, 116.000],
  ["M9", 730.000, 104.000],
  ["M9", 730.000, 108.000],
  ["M9", 730.000, 112.000],
  ["M9", 730.000, 116.000],
  ["M9", 780.000, 104.000],
  ["M9", 780.000, 108.000],
  ["M9", 780.000, 112.000],
  ["M9", 780.000, 116.000],
  ["M9", 30.000, 204.000],
  ["M9", 30.000, 208.000],
  ["M9", 30.000, 212.000],
  ["M9", 30.000, 216.000],
  ["M9", 80.000, 204.000],
  ["M9", 80.000, 208.000],
  ["M9", 80.000, 212.000],
  ["M9", 80.000, 216.000],
  ["M9", 130.000, 204.000],
  ["M9", 130.000, 208.000],
  ["M9", 130.000, 212.000],
  ["M9", 130.000, 216.000],
  ["M9", 180.000, 204.000],
  ["M9", 180.000, 208.000],
  ["M9", 180.000, 212.000],
  ["M9", 180.000, 216.000],
  ["M9", 230.000, 204.000],
  ["M9", 230.000, 208.000],
  ["M9", 230.000, 212.000],
  ["M9", 230.000, 216.000],
  ["M9", 280.000, 204.000],
  ["M9", 280.000, 208.000],
  ["M9", 280.000, 212.000],
  ["M9", 280.000, 216.000],
  ["M9", 330.000, 204.000],
  ["M9", 330.000, 208.000],
  ["M9", 330.000, 212.000],
  ["M9", 330.000, 216.000],
  ["M9", 380.000, 204.000],
  ["M9", 380.000, 208.000],
  ["M9", 380.000, 212.000],
  ["M9", 380.000, 216.000],
  ["M9", 430.000, 204.000],
  ["M9", 430.000, 208.000],
  ["M9", 430.000, 212.000],
  ["M9", 430.000, 216.000],
  ["M9", 480.000, 204.000],
  ["M9", 480.000, 208.000],
  ["M9", 480.000, 212.000],
  ["M9", 480.000, 216.000],
  ["M9", 530.000, 204.000],
  ["M9", 530.000, 208.000],
  ["M9", 530.000, 212.000],
  ["M9", 530.000, 216.000],
  ["M9", 580.000, 204.000],
  ["M9", 580.000, 208.000],
  ["M9", 580.000, 212.000],
  ["M9", 580.000, 216.000],
  ["M9", 630.000, 204.000],
  ["M9", 630.000, 208.000],
  ["M9", 630.000, 212.000],
  ["M9", 630.000, 216.000],
  ["M9", 680.000, 204.000],
  ["M9", 680.000, 208.000],
  ["M9", 680.000, 212.000],
  ["M9", 680.000, 216.000],
  ["M9", 730.000, 204.000],
  ["M9", 730.000, 208.000],
  ["M9", 730.000, 212.000],
  ["M9", 730.000, 216.000],
  ["M9", 780.000, 204.000],
  ["M9", 780.000, 208.000],
  ["M9", 780.000, 212.000],
  ["M9", 780.000, 216.000],
  ["M9", 30.000, 304.000],
  ["M9", 30.000, 308.000],
  ["M9", 30.000, 312.000],
  ["M9", 30.000, 316.000],
  ["M9", 80.000, 304.000],
  ["M9", 80.000, 308.000],
  ["M9", 80.000, 312.000],
  ["M9", 80.000, 316.000],
  ["M9", 130.000, 304.000],
  ["M9", 130.000, 308.000],
  ["M9", 130.000, 312.000],
  ["M9", 130.000, 316.000],
  ["M9", 180.000, 304.000],
  ["M9", 180.000, 308.000],
  ["M9", 180.000, 312.000],
  ["M9", 180.000, 316.000],
  ["M9", 230.000, 304.000],
  ["M9", 230.000, 308.000],
  ["M9", 230.000, 312.000],
  ["M9", 230.000, 316.000],
  ["M9", 280.000, 304.000],
  ["M9", 280.000, 308.000],
  ["M9", 280.000, 312.000],
  ["M9", 280.000, 316.000],
  ["M9", 330.000, 304.000],
  ["M9", 330.000, 308.000],
  ["M9", 330.000, 312.000],
  ["M9", 330.000, 316.000],
  ["M9", 380.000, 304.000],
  ["M9", 380.000, 308.000],
  ["M9", 380.000, 312.000],
  ["M9", 380.000, 316.000],
  ["M9", 430.000, 304.000],
  ["M9", 430.000, 308.000],
  ["M9", 430.000, 312.000],
  ["M9", 430.000, 316.000],
  ["M9", 480.000, 304.000],
  ["M9", 480.000, 308.000],
  ["M9", 480.000, 312.000],
  ["M9", 480.000, 316.000],
  ["M9", 530.000, 304.000],
  ["M9", 530.000, 308.000],
  ["M9", 530.000, 312.000],
  ["M9", 530.000, 316.000],
  ["M9", 580.000, 304.000],
  ["M9", 580.000, 308.000],
  ["M9", 580.000, 312.000],
  ["M9", 580.000, 316.000],
  ["M9", 630.000, 304.000],
  ["M9", 630.000, 308.000],
  ["M9", 630.000, 312.000],
  ["M9", 630.000, 316.000],
  ["M9", 680.000, 304.000],
  ["M9", 680.000, 308.000],
  ["M9", 680.000, 312.000],
  ["M9", 680.000, 316.000],
  ["M9", 730.000, 304.000],
  ["M9", 730.000, 308.000],
  ["M9", 730.000, 312.000],
  ["M9", 730.000, 316.000],
  ["M9", 780.000, 304.000],
  ["M9", 780.000, 308.000],
  ["M9", 780.000, 312.000],
  ["M9", 780.000, 316.000],
  ["M9", 30.000, 404.000],
  ["M9", 30.000, 408.000],
  ["M9", 30.000, 412.000],
  ["M9", 30.000, 416.000],
  ["M9", 80.000, 404.000],
  ["M9", 80.000, 408.000],
  ["M9", 80.000, 412.000],
  ["M9", 80.000, 416.000],
  ["M9", 130.000, 404.000],
  ["M9", 130.000, 408.000],
  ["M9", 130.000, 412.000],
  ["M9", 130.000, 416.000],
  ["M9", 180.000, 404.000],
  ["M9", 180.000, 408.000],
  ["M9", 180.000, 412.000],
  ["M9", 180.000, 416.000],
  ["M9", 230.000, 404.000],
  ["M9", 230.000, 408.000],
  ["M9", 230.000, 412.000],
  ["M9", 230.000, 416.000],
  ["M9", 280.000, 404.000],
  ["M9", 280.000, 408.000],
  ["M9", 280.000, 412.000],
  ["M9", 280.000, 416.000],
  ["M9", 330.000, 404.000],
  ["M9", 330.000, 408.000],
  ["M9", 330.000, 412.000],
  ["M9", 330.000, 416.000],
  ["M9", 380.000, 404.000],
  ["M9", 380.000, 408.000],
  ["M9", 380.000, 412.000],
  ["M9", 380.000, 416.000],
  ["M9", 430.000, 404.000],
  ["M9", 430.000, 408.000],
  ["M9", 430.000, 412.000],
  ["M9", 430.000, 416.000],
  ["M9", 480.000, 404.000],
  ["M9", 480.000, 408.000],
  ["M9", 480.000, 412.000],
  ["M9", 480.000, 416.000],
  ["M9", 530.000, 404.000],
  ["M9", 530.000, 408.000],
  ["M9", 530.000, 412.000],
  ["M9", 530.000, 416.000],
  ["M9", 580.000, 404.000],
  ["M9", 580.000, 408.000],
  ["M9", 580.000, 412.000],
  ["M9", 580.000, 416.000],
  ["M9", 630.000, 404.000],
  ["M9", 630.000, 408.000],
  ["M9", 630.000, 412.000],
  ["M9", 630.000, 416.000],
  ["M9", 680.000, 404.000],
  ["M9", 680.000, 408.000],
  ["M9", 680.000, 412.000],
  ["M9", 680.000, 416.000],
  ["M9", 730.000, 404.000],
  ["M9", 730.000, 408.000],
  ["M9", 730.000, 412.000],
  ["M9", 730.000, 416.000],
  ["M9", 780.000, 404.000],
  ["M9", 780.000, 408.000],
  ["M9", 780.000, 412.000],
  ["M9", 780.000, 416.000],
]
sources.VSS = [
  ["M9", 20.000, 54.000],
  ["M9", 20.000, 58.000],
  ["M9", 20.000, 62.000],
  ["M9", 20.000, 66.000],
  ["M9", 70.000, 54.000],
  ["M9", 70.000, 58.000],
  ["M9", 70.000, 62.000],
  ["M9", 70.000, 66.000],
  ["M9", 120.000, 54.000],
  ["M9", 120.000, 58.000],
  ["M9", 120.000, 62.000],
  ["M9", 120.000, 66.000],
  ["M9", 170.000, 54.000],
  ["M9", 170.000, 58.000],
  ["M9", 170.000, 62.000],
  ["M9", 170.000, 66.000],
  ["M9", 220.000, 54.000],
  ["M9", 220.000, 58.000],
  ["M9", 220.000, 62.000],
  ["M9", 220.000, 66.000],
  ["M9", 270.000, 54.000],
  ["M9", 270.000, 58.000],
  ["M9", 270.000, 62.000],
  ["M9", 270.000, 66.000],
  ["M9", 320.000, 54.000],
  ["M9", 320.000, 58.000],
  ["M9", 320.000, 62.000],
  ["M9", 320.000, 66.000],
  ["M9", 370.000, 54.000],
  ["M9", 370.000, 58.000],
  ["M9", 370.000, 62.000],
  ["M9", 370.000, 66.000],
  ["M9", 420.000, 54.000],
  ["M9", 420.000, 58.000],
  ["M9", 420.000, 62.000],
  ["M9", 420.000, 66.000],
  ["M9", 470.000, 54.000],
  ["M9", 470.000, 58.000],
  ["M9", 470.000, 62.000],
  ["M9", 470.000, 66.000],
  ["M9", 520.000, 54.000],
  ["M9", 520.000, 58.000],
  ["M9", 520.000, 62.000],
  ["M9", 520.000, 66.000],
  ["M9", 570.000, 54.000],
  ["M9", 570.000, 58.000],
  ["M9", 570.000, 62.000],
  ["M9", 570.000, 66.000],
  ["M9", 620.000, 54.000],
  ["M9", 620.000, 58.000],
  ["M9", 620.000, 62.000],
  ["M9", 620.000, 66.000],
  ["M9", 670.000, 54.000],
  ["M9", 670.000, 58.000],
  ["M9", 670.000, 62.000],
  ["M9", 670.000, 66.000],
  ["M9", 720.000, 54.000],
  ["M9", 720.000, 58.000],
  ["M9", 720.000, 62.000],
  ["M9", 720.000, 66.000],
  ["M9", 770.000, 54.000],
  ["M9", 770.000, 58.000],
  ["M9", 770.000, 62.000],
  ["M9", 770.000, 66.000],
  ["M9", 20.000, 154.000],
  ["M9", 20.000, 158.000],
  ["M9", 20.000, 162.000],
  ["M9", 20.000, 166.000],
  ["M9", 70.000, 154.000],
  ["M9", 70.000, 158.000],
  ["M9", 70.000, 162.000],
  ["M9", 70.000, 166.000],
  ["M9", 120.000, 154.000],
  ["M9", 120.000, 158.000],
  ["M9", 120.000, 162.000],
  ["M9", 120.000, 166.000],
  ["M9", 170.000, 154.000],
  ["M9", 170.000, 158.000],
  ["M9", 170.000, 162.000],
  ["M9", 170.000, 166.000],
  ["M9", 220.000, 154.000],
  ["M9", 220.000, 158.000],
  ["M9", 220.000, 162.000],
  ["M9", 220.000, 166.000],
  ["M9", 270.000, 154.000],
  ["M9", 270.000, 158.000],
  ["M9", 270.000, 162.000],
  ["M9", 270.000, 166.000],
  ["M9", 320.000, 154.000],
  ["M9", 320.000, 158.000],
  ["M9", 320.000, 162.000],
  ["M9", 320.000, 166.000],
  ["M9", 370.000, 154.000],
  ["M9", 370.000, 158.000],
  ["M9", 370.000, 162.000],
  ["M9", 370.000, 166.000],
  ["M9", 420.000, 154.000],
  ["M9", 420.000, 158.000],
  ["M9", 420.000, 162.000],
  ["M9", 420.000, 166.000],
  ["M9", 470.000, 154.000],
  ["M9", 470.000, 158.000],
  ["M9", 470.000, 162.000],
  ["M9", 470.000, 166.000],
  ["M9", 520.000, 154.000],
  ["M9", 520.000, 158.000],
  ["M9", 520.000, 162.000],
  ["M9", 520.000, 166.000],
  ["M9", 570.000, 154.000],
  ["M9", 570.000, 158.000],
  ["M9", 570.000, 162.000],
  ["M9", 570.000, 166.000],
  ["M9", 620.000, 154.000],
  ["M9", 620.000, 158.000],
  ["M9", 620.000, 162.000],
  ["M9", 620.000, 166.000],
  ["M9", 670.000, 154.000],
  ["M9", 670.000, 158.000],
  ["M9", 670.000, 162.000],
  ["M9", 670.000, 166.000],
  ["M9", 720.000, 154.000],
  ["M9", 720.000, 158.000],
  ["M9", 720.000, 162.000],
  ["M9", 720.000, 166.000],
  ["M9", 770.000, 154.000],
  ["M9", 770.000, 158.000],
  ["M9", 770.000, 162.000],
  ["M9", 770.000, 166.000],
  ["M9", 20.000, 254.000],
  ["M9", 20.000, 258.000],
  ["M9", 20.000, 262.000],
  ["M9", 20.000, 266.000],
  ["M9", 70.000, 254.000],
  ["M9", 70.000, 258.000],
  ["M9", 70.000, 262.000],
  ["M9", 70.000, 266.000],
  ["M9", 120.000, 254.000],
  ["M9", 120.000, 258.000],
  ["M9", 120.000, 262.000],
  ["M9", 120.000, 266.000],
  ["M9", 170.000, 254.000],
  ["M9", 170.000, 258.000],
  ["M9", 170.000, 262.000],
  ["M9", 170.000, 266.000],
  ["M9", 220.000, 254.000],
  ["M9", 220.000, 258.000],
  ["M9", 220.000, 262.000],
  ["M9", 220.000, 266.000],
  ["M9", 270.000, 254.000],
  ["M9", 270.000, 258.000],
  ["M9", 270.000, 262.000],
  ["M9", 270.000, 266.000],
  ["M9", 320.000, 254.000],
  ["M9", 320.000, 258.000],
  ["M9", 320.000, 262.000],
  ["M9", 320.000, 266.000],
  ["M9", 370.000, 254.000],
  ["M9", 370.000, 258.000],
  ["M9", 370.000, 262.000],
  ["M9", 370.000, 266.000],
  ["M9", 420.000, 254.000],
  ["M9", 420.000, 258.000],
  ["M9", 420.000, 262.000],
  ["M9", 420.000, 266.000],
  ["M9", 470.000, 254.000],
  ["M9", 470.000, 258.000],
  ["M9", 470.000, 262.000],
  ["M9", 470.000, 266.000],
  ["M9", 520.000, 254.000],
  ["M9", 520.000, 258.000],
  ["M9", 520.000, 262.000],
  ["M9", 520.000, 266.000],
  ["M9", 570.000, 254.000],
  ["M9", 570.000, 258.000],
  ["M9", 570.000, 262.000],
  ["M9", 570.000, 266.000],
  ["M9", 620.000, 254.000],
  ["M9", 620.000, 258.000],
  ["M9", 620.000, 262.000],
  ["M9", 620.000, 266.000],
  ["M9", 670.000, 254.000],
  ["M9", 670.000, 258.000],
  ["M9", 670.000, 262.000],
  ["M9", 670.000, 266.000],
  ["M9", 720.000, 254.000],
  ["M9", 720.000, 258.000],
  ["M9", 720.000, 262.000],
  ["M9", 720.000, 266.000],
  ["M9", 770.000, 254.000],
  ["M9", 770.000, 258.000],
  ["M9", 770.000, 262.000],
  ["M9", 770.000, 266.000],
  ["M9", 20.000, 354.000],
  ["M9", 20.000, 358.000],
  ["M9", 20.000, 362.000],
  ["M9", 20.000, 366.000],
  ["M9", 70.000, 354.000],
  ["M9", 70.000, 358.000],
  ["M9", 70.000, 362.000],
  ["M9", 70.000, 366.000],
  ["M9", 120.000, 354.000],
  ["M9", 120.000, 358.000],
  ["M9", 120.000, 362.000],
  ["M9", 120.000, 366.000],
  ["M9", 170.000, 354.000],
  ["M9", 170.000, 358.000],
  ["M9", 170.000, 362.000],
  ["M9", 170.000, 366.000],
  ["M9", 220.000, 354.000],
  ["M9", 220.000, 358.000],
  ["M9", 220.000, 362.000],
  ["M9", 220.000, 366.000],
  ["M9", 270.000, 354.000],
  ["M9", 270.000, 358.000],
  ["M9", 270.000, 362.000],
  ["M9", 270.000, 366.000],
  ["M9", 320.000, 354.000],
  ["M9", 320.000, 358.000],
  ["M9", 320.000, 362.000],
  ["M9", 320.000, 366.000],
  ["M9", 370.000, 354.000],
  ["M9", 370.000, 358.000],
  ["M9", 370.000, 362.000],
  ["M9", 370.000, 366.000],
  ["M9", 420.000, 354.000],
  ["M9", 420.000, 358.000],
  ["M9", 420.000, 362.000],
  ["M9", 420.000, 366.000],
  ["M9", 470.000, 354.000],
  ["M9", 470.000, 358.000],
  ["M9", 470.000, 362.000],
  ["M9", 470.000, 366.000],
  ["M9", 520.000, 354.000],
  ["M9", 520.000, 358.000],
  ["M9", 520.000, 362.000],
  ["M9", 520.000, 366.000],
  ["M9", 570.000, 354.000],
  ["M9", 570.000, 358.000],
  ["M9", 570.000, 362.000],
  ["M9", 570.000, 366.000],
  ["M9", 620.000, 354.000],
  ["M9", 620.000, 358.000],
  ["M9", 620.000, 362.000],
  ["M9", 620.000, 366.000],
  ["M9", 670.000, 354.000],
  ["M9", 670.000, 358.000],
  ["M9", 670.000, 362.000],
  ["M9", 670.000, 366.000],
  ["M9", 720.000, 354.000],
  ["M9", 720.000, 358.000],
  ["M9", 720.000, 362.000],
  ["M9", 720.000, 366.000],
  ["M9", 770.000, 354.000],
  ["M9", 770.000, 358.000],
  ["M9", 770.000, 362.000],
  ["M9", 770.000, 366.000],
]
