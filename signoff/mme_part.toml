include = "signoff/mme_part.limits.toml"
design = "designs/mme_part.json"
patience = 4

[files]
synth = "build/mme_part/synth/mme_part.v"
def = "build/mme_part/final/mme_part.def"
gds = "build/mme_part/final/mme_part.gds"

[[mode]]
name = "func"
sdc = ["constraints/mme_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mme_part_shift.sdc"]

# the partition's own port budgets, against the mean clock arrival
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 55.0]
output_pct = [0.0, 60.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# the SRAM's view without power tables: its 2.5 mW comes from power.macro_mw
[[macro]]
name = "fakeram_256x64"
lib = { typical = "build/views/fakeram_256x64.lib" }
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement"

[[retimed]]
registers = ["u_eval.u_interp.*", "u_eval.u_satd.*"]
reason = "synthesis names the line buffer and residual registers by their storage, so 4,432 of them pair with none of the RTL's, and the 47 registers that they feed are judged unequal; the equivalence check proves the netlist equal to the RTL"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's reset is synchronous and registered at its pin, so test mode has no synchronizer to bypass; the port stays because the partition's ports are those of the interface specification"

# The top feeds the partition where its M7 straps cross the partition's M6 straps. The M7 straps
# run every 10 um over the whole cluster, VSS at 2.5 um and VDD at 7.5 um into each 200-um column,
# so every copy is fed at the same points.
[power]
sources.VDD = [
  ["M6", 7.5, 1.964], ["M6", 17.5, 1.964], ["M6", 27.5, 1.964], ["M6", 37.5, 1.964], ["M6", 47.5, 1.964], ["M6", 57.5, 1.964], ["M6", 67.5, 1.964], ["M6", 77.5, 1.964], ["M6", 87.5, 1.964], ["M6", 97.5, 1.964], ["M6", 107.5, 1.964], ["M6", 117.5, 1.964], ["M6", 127.5, 1.964], ["M6", 137.5, 1.964], ["M6", 147.5, 1.964], ["M6", 157.5, 1.964], ["M6", 167.5, 1.964], ["M6", 177.5, 1.964], ["M6", 187.5, 1.964],
  ["M6", 7.5, 7.364], ["M6", 17.5, 7.364], ["M6", 27.5, 7.364], ["M6", 37.5, 7.364], ["M6", 47.5, 7.364], ["M6", 57.5, 7.364], ["M6", 67.5, 7.364], ["M6", 77.5, 7.364], ["M6", 87.5, 7.364], ["M6", 97.5, 7.364], ["M6", 107.5, 7.364], ["M6", 117.5, 7.364], ["M6", 127.5, 7.364], ["M6", 137.5, 7.364], ["M6", 147.5, 7.364], ["M6", 157.5, 7.364], ["M6", 167.5, 7.364], ["M6", 177.5, 7.364], ["M6", 187.5, 7.364],
  ["M6", 7.5, 12.764], ["M6", 17.5, 12.764], ["M6", 27.5, 12.764], ["M6", 37.5, 12.764], ["M6", 47.5, 12.764], ["M6", 57.5, 12.764], ["M6", 67.5, 12.764], ["M6", 77.5, 12.764], ["M6", 87.5, 12.764], ["M6", 97.5, 12.764], ["M6", 107.5, 12.764], ["M6", 117.5, 12.764], ["M6", 127.5, 12.764], ["M6", 137.5, 12.764], ["M6", 147.5, 12.764], ["M6", 157.5, 12.764], ["M6", 167.5, 12.764], ["M6", 177.5, 12.764], ["M6", 187.5, 12.764],
  ["M6", 7.5, 18.164], ["M6", 17.5, 18.164], ["M6", 27.5, 18.164], ["M6", 37.5, 18.164], ["M6", 47.5, 18.164], ["M6", 57.5, 18.164], ["M6", 67.5, 18.164], ["M6", 77.5, 18.164], ["M6", 87.5, 18.164], ["M6", 97.5, 18.164], ["M6", 107.5, 18.164], ["M6", 117.5, 18.164], ["M6", 127.5, 18.164], ["M6", 137.5, 18.164], ["M6", 147.5, 18.164], ["M6", 157.5, 18.164], ["M6", 167.5, 18.164], ["M6", 177.5, 18.164], ["M6", 187.5, 18.164],
  ["M6", 7.5, 39.764], ["M6", 17.5, 39.764], ["M6", 27.5, 39.764], ["M6", 37.5, 39.764], ["M6", 47.5, 39.764], ["M6", 57.5, 39.764], ["M6", 67.5, 39.764], ["M6", 77.5, 39.764], ["M6", 87.5, 39.764], ["M6", 97.5, 39.764], ["M6", 107.5, 39.764], ["M6", 117.5, 39.764], ["M6", 127.5, 39.764], ["M6", 137.5, 39.764], ["M6", 147.5, 39.764], ["M6", 157.5, 39.764], ["M6", 167.5, 39.764], ["M6", 177.5, 39.764], ["M6", 187.5, 39.764],
  ["M6", 7.5, 45.164], ["M6", 17.5, 45.164], ["M6", 27.5, 45.164], ["M6", 37.5, 45.164], ["M6", 47.5, 45.164], ["M6", 57.5, 45.164], ["M6", 67.5, 45.164], ["M6", 77.5, 45.164], ["M6", 87.5, 45.164], ["M6", 97.5, 45.164], ["M6", 107.5, 45.164], ["M6", 117.5, 45.164], ["M6", 127.5, 45.164], ["M6", 137.5, 45.164], ["M6", 147.5, 45.164], ["M6", 157.5, 45.164], ["M6", 167.5, 45.164], ["M6", 177.5, 45.164], ["M6", 187.5, 45.164],
  ["M6", 7.5, 50.564], ["M6", 17.5, 50.564], ["M6", 27.5, 50.564], ["M6", 37.5, 50.564], ["M6", 47.5, 50.564], ["M6", 57.5, 50.564], ["M6", 67.5, 50.564], ["M6", 77.5, 50.564], ["M6", 87.5, 50.564], ["M6", 97.5, 50.564], ["M6", 107.5, 50.564], ["M6", 117.5, 50.564], ["M6", 127.5, 50.564], ["M6", 137.5, 50.564], ["M6", 147.5, 50.564], ["M6", 157.5, 50.564], ["M6", 167.5, 50.564], ["M6", 177.5, 50.564], ["M6", 187.5, 50.564],
  ["M6", 7.5, 55.964], ["M6", 17.5, 55.964], ["M6", 27.5, 55.964], ["M6", 37.5, 55.964], ["M6", 47.5, 55.964], ["M6", 57.5, 55.964], ["M6", 67.5, 55.964], ["M6", 77.5, 55.964], ["M6", 87.5, 55.964], ["M6", 97.5, 55.964], ["M6", 107.5, 55.964], ["M6", 117.5, 55.964], ["M6", 127.5, 55.964], ["M6", 137.5, 55.964], ["M6", 147.5, 55.964], ["M6", 157.5, 55.964], ["M6", 167.5, 55.964], ["M6", 177.5, 55.964], ["M6", 187.5, 55.964],
  ["M6", 7.5, 61.364], ["M6", 17.5, 61.364], ["M6", 27.5, 61.364], ["M6", 37.5, 61.364], ["M6", 47.5, 61.364], ["M6", 57.5, 61.364], ["M6", 67.5, 61.364], ["M6", 77.5, 61.364], ["M6", 87.5, 61.364], ["M6", 97.5, 61.364], ["M6", 107.5, 61.364], ["M6", 117.5, 61.364], ["M6", 127.5, 61.364], ["M6", 137.5, 61.364], ["M6", 147.5, 61.364], ["M6", 157.5, 61.364], ["M6", 167.5, 61.364], ["M6", 177.5, 61.364], ["M6", 187.5, 61.364],
  ["M6", 7.5, 66.764], ["M6", 17.5, 66.764], ["M6", 27.5, 66.764], ["M6", 37.5, 66.764], ["M6", 47.5, 66.764], ["M6", 57.5, 66.764], ["M6", 67.5, 66.764], ["M6", 77.5, 66.764], ["M6", 87.5, 66.764], ["M6", 97.5, 66.764], ["M6", 107.5, 66.764], ["M6", 117.5, 66.764], ["M6", 127.5, 66.764], ["M6", 137.5, 66.764], ["M6", 147.5, 66.764], ["M6", 157.5, 66.764], ["M6", 167.5, 66.764], ["M6", 177.5, 66.764], ["M6", 187.5, 66.764],
  ["M6", 7.5, 72.164], ["M6", 17.5, 72.164], ["M6", 27.5, 72.164], ["M6", 37.5, 72.164], ["M6", 47.5, 72.164], ["M6", 57.5, 72.164], ["M6", 67.5, 72.164], ["M6", 77.5, 72.164], ["M6", 87.5, 72.164], ["M6", 97.5, 72.164], ["M6", 107.5, 72.164], ["M6", 117.5, 72.164], ["M6", 127.5, 72.164], ["M6", 137.5, 72.164], ["M6", 147.5, 72.164], ["M6", 157.5, 72.164], ["M6", 167.5, 72.164], ["M6", 177.5, 72.164], ["M6", 187.5, 72.164],
  ["M6", 7.5, 99.164], ["M6", 17.5, 99.164], ["M6", 27.5, 99.164], ["M6", 37.5, 99.164], ["M6", 47.5, 99.164], ["M6", 57.5, 99.164], ["M6", 67.5, 99.164], ["M6", 77.5, 99.164], ["M6", 87.5, 99.164], ["M6", 97.5, 99.164], ["M6", 107.5, 99.164], ["M6", 117.5, 99.164], ["M6", 127.5, 99.164], ["M6", 137.5, 99.164], ["M6", 147.5, 99.164], ["M6", 157.5, 99.164], ["M6", 167.5, 99.164], ["M6", 177.5, 99.164], ["M6", 187.5, 99.164],
  ["M6", 7.5, 104.564], ["M6", 17.5, 104.564], ["M6", 27.5, 104.564], ["M6", 37.5, 104.564], ["M6", 47.5, 104.564], ["M6", 57.5, 104.564], ["M6", 67.5, 104.564], ["M6", 77.5, 104.564], ["M6", 87.5, 104.564], ["M6", 97.5, 104.564], ["M6", 107.5, 104.564], ["M6", 117.5, 104.564], ["M6", 127.5, 104.564], ["M6", 137.5, 104.564], ["M6", 147.5, 104.564], ["M6", 157.5, 104.564], ["M6", 167.5, 104.564], ["M6", 177.5, 104.564], ["M6", 187.5, 104.564],
  ["M6", 7.5, 109.964], ["M6", 17.5, 109.964], ["M6", 27.5, 109.964], ["M6", 37.5, 109.964], ["M6", 47.5, 109.964], ["M6", 57.5, 109.964], ["M6", 67.5, 109.964], ["M6", 77.5, 109.964], ["M6", 87.5, 109.964], ["M6", 97.5, 109.964], ["M6", 107.5, 109.964], ["M6", 117.5, 109.964], ["M6", 127.5, 109.964], ["M6", 137.5, 109.964], ["M6", 147.5, 109.964], ["M6", 157.5, 109.964], ["M6", 167.5, 109.964], ["M6", 177.5, 109.964], ["M6", 187.5, 109.964],
  ["M6", 7.5, 115.364], ["M6", 17.5, 115.364], ["M6", 27.5, 115.364], ["M6", 37.5, 115.364], ["M6", 47.5, 115.364], ["M6", 57.5, 115.364], ["M6", 67.5, 115.364], ["M6", 77.5, 115.364], ["M6", 87.5, 115.364], ["M6", 97.5, 115.364], ["M6", 107.5, 115.364], ["M6", 117.5, 115.364], ["M6", 127.5, 115.364], ["M6", 137.5, 115.364], ["M6", 147.5, 115.364], ["M6", 157.5, 115.364], ["M6", 167.5, 115.364], ["M6", 177.5, 115.364], ["M6", 187.5, 115.364],
  ["M6", 7.5, 120.764], ["M6", 17.5, 120.764], ["M6", 27.5, 120.764], ["M6", 37.5, 120.764], ["M6", 47.5, 120.764], ["M6", 57.5, 120.764], ["M6", 67.5, 120.764], ["M6", 77.5, 120.764], ["M6", 87.5, 120.764], ["M6", 97.5, 120.764], ["M6", 107.5, 120.764], ["M6", 117.5, 120.764], ["M6", 127.5, 120.764], ["M6", 137.5, 120.764], ["M6", 147.5, 120.764], ["M6", 157.5, 120.764], ["M6", 167.5, 120.764], ["M6", 177.5, 120.764], ["M6", 187.5, 120.764],
  ["M6", 7.5, 126.164], ["M6", 17.5, 126.164], ["M6", 27.5, 126.164], ["M6", 37.5, 126.164], ["M6", 47.5, 126.164], ["M6", 57.5, 126.164], ["M6", 67.5, 126.164], ["M6", 77.5, 126.164], ["M6", 87.5, 126.164], ["M6", 97.5, 126.164], ["M6", 107.5, 126.164], ["M6", 117.5, 126.164], ["M6", 127.5, 126.164], ["M6", 137.5, 126.164], ["M6", 147.5, 126.164], ["M6", 157.5, 126.164], ["M6", 167.5, 126.164], ["M6", 177.5, 126.164], ["M6", 187.5, 126.164],
  ["M6", 7.5, 131.564], ["M6", 17.5, 131.564], ["M6", 27.5, 131.564], ["M6", 37.5, 131.564], ["M6", 47.5, 131.564], ["M6", 57.5, 131.564], ["M6", 67.5, 131.564], ["M6", 77.5, 131.564], ["M6", 87.5, 131.564], ["M6", 97.5, 131.564], ["M6", 107.5, 131.564], ["M6", 117.5, 131.564], ["M6", 127.5, 131.564], ["M6", 137.5, 131.564], ["M6", 147.5, 131.564], ["M6", 157.5, 131.564], ["M6", 167.5, 131.564], ["M6", 177.5, 131.564], ["M6", 187.5, 131.564],
  ["M6", 7.5, 153.164], ["M6", 17.5, 153.164], ["M6", 27.5, 153.164], ["M6", 37.5, 153.164], ["M6", 47.5, 153.164], ["M6", 57.5, 153.164], ["M6", 67.5, 153.164], ["M6", 77.5, 153.164], ["M6", 87.5, 153.164], ["M6", 97.5, 153.164], ["M6", 107.5, 153.164], ["M6", 117.5, 153.164], ["M6", 127.5, 153.164], ["M6", 137.5, 153.164], ["M6", 147.5, 153.164], ["M6", 157.5, 153.164], ["M6", 167.5, 153.164], ["M6", 177.5, 153.164], ["M6", 187.5, 153.164],
  ["M6", 7.5, 158.564], ["M6", 17.5, 158.564], ["M6", 27.5, 158.564], ["M6", 37.5, 158.564], ["M6", 47.5, 158.564], ["M6", 57.5, 158.564], ["M6", 67.5, 158.564], ["M6", 77.5, 158.564], ["M6", 87.5, 158.564], ["M6", 97.5, 158.564], ["M6", 107.5, 158.564], ["M6", 117.5, 158.564], ["M6", 127.5, 158.564], ["M6", 137.5, 158.564], ["M6", 147.5, 158.564], ["M6", 157.5, 158.564], ["M6", 167.5, 158.564], ["M6", 177.5, 158.564], ["M6", 187.5, 158.564],
  ["M6", 7.5, 163.964], ["M6", 17.5, 163.964], ["M6", 27.5, 163.964], ["M6", 37.5, 163.964], ["M6", 47.5, 163.964], ["M6", 57.5, 163.964], ["M6", 67.5, 163.964], ["M6", 77.5, 163.964], ["M6", 87.5, 163.964], ["M6", 97.5, 163.964], ["M6", 107.5, 163.964], ["M6", 117.5, 163.964], ["M6", 127.5, 163.964], ["M6", 137.5, 163.964], ["M6", 147.5, 163.964], ["M6", 157.5, 163.964], ["M6", 167.5, 163.964], ["M6", 177.5, 163.964], ["M6", 187.5, 163.964],
]
sources.VSS = [
  ["M6", 2.5, 1.58], ["M6", 12.5, 1.58], ["M6", 22.5, 1.58], ["M6", 32.5, 1.58], ["M6", 42.5, 1.58], ["M6", 52.5, 1.58], ["M6", 62.5, 1.58], ["M6", 72.5, 1.58], ["M6", 82.5, 1.58], ["M6", 92.5, 1.58], ["M6", 102.5, 1.58], ["M6", 112.5, 1.58], ["M6", 122.5, 1.58], ["M6", 132.5, 1.58], ["M6", 142.5, 1.58], ["M6", 152.5, 1.58], ["M6", 162.5, 1.58], ["M6", 172.5, 1.58], ["M6", 182.5, 1.58], ["M6", 192.5, 1.58],
  ["M6", 2.5, 6.98], ["M6", 12.5, 6.98], ["M6", 22.5, 6.98], ["M6", 32.5, 6.98], ["M6", 42.5, 6.98], ["M6", 52.5, 6.98], ["M6", 62.5, 6.98], ["M6", 72.5, 6.98], ["M6", 82.5, 6.98], ["M6", 92.5, 6.98], ["M6", 102.5, 6.98], ["M6", 112.5, 6.98], ["M6", 122.5, 6.98], ["M6", 132.5, 6.98], ["M6", 142.5, 6.98], ["M6", 152.5, 6.98], ["M6", 162.5, 6.98], ["M6", 172.5, 6.98], ["M6", 182.5, 6.98], ["M6", 192.5, 6.98],
  ["M6", 2.5, 12.38], ["M6", 12.5, 12.38], ["M6", 22.5, 12.38], ["M6", 32.5, 12.38], ["M6", 42.5, 12.38], ["M6", 52.5, 12.38], ["M6", 62.5, 12.38], ["M6", 72.5, 12.38], ["M6", 82.5, 12.38], ["M6", 92.5, 12.38], ["M6", 102.5, 12.38], ["M6", 112.5, 12.38], ["M6", 122.5, 12.38], ["M6", 132.5, 12.38], ["M6", 142.5, 12.38], ["M6", 152.5, 12.38], ["M6", 162.5, 12.38], ["M6", 172.5, 12.38], ["M6", 182.5, 12.38], ["M6", 192.5, 12.38],
  ["M6", 2.5, 17.78], ["M6", 12.5, 17.78], ["M6", 22.5, 17.78], ["M6", 32.5, 17.78], ["M6", 42.5, 17.78], ["M6", 52.5, 17.78], ["M6", 62.5, 17.78], ["M6", 72.5, 17.78], ["M6", 82.5, 17.78], ["M6", 92.5, 17.78], ["M6", 102.5, 17.78], ["M6", 112.5, 17.78], ["M6", 122.5, 17.78], ["M6", 132.5, 17.78], ["M6", 142.5, 17.78], ["M6", 152.5, 17.78], ["M6", 162.5, 17.78], ["M6", 172.5, 17.78], ["M6", 182.5, 17.78], ["M6", 192.5, 17.78],
  ["M6", 2.5, 39.38], ["M6", 12.5, 39.38], ["M6", 22.5, 39.38], ["M6", 32.5, 39.38], ["M6", 42.5, 39.38], ["M6", 52.5, 39.38], ["M6", 62.5, 39.38], ["M6", 72.5, 39.38], ["M6", 82.5, 39.38], ["M6", 92.5, 39.38], ["M6", 102.5, 39.38], ["M6", 112.5, 39.38], ["M6", 122.5, 39.38], ["M6", 132.5, 39.38], ["M6", 142.5, 39.38], ["M6", 152.5, 39.38], ["M6", 162.5, 39.38], ["M6", 172.5, 39.38], ["M6", 182.5, 39.38], ["M6", 192.5, 39.38],
  ["M6", 2.5, 44.78], ["M6", 12.5, 44.78], ["M6", 22.5, 44.78], ["M6", 32.5, 44.78], ["M6", 42.5, 44.78], ["M6", 52.5, 44.78], ["M6", 62.5, 44.78], ["M6", 72.5, 44.78], ["M6", 82.5, 44.78], ["M6", 92.5, 44.78], ["M6", 102.5, 44.78], ["M6", 112.5, 44.78], ["M6", 122.5, 44.78], ["M6", 132.5, 44.78], ["M6", 142.5, 44.78], ["M6", 152.5, 44.78], ["M6", 162.5, 44.78], ["M6", 172.5, 44.78], ["M6", 182.5, 44.78], ["M6", 192.5, 44.78],
  ["M6", 2.5, 50.18], ["M6", 12.5, 50.18], ["M6", 22.5, 50.18], ["M6", 32.5, 50.18], ["M6", 42.5, 50.18], ["M6", 52.5, 50.18], ["M6", 62.5, 50.18], ["M6", 72.5, 50.18], ["M6", 82.5, 50.18], ["M6", 92.5, 50.18], ["M6", 102.5, 50.18], ["M6", 112.5, 50.18], ["M6", 122.5, 50.18], ["M6", 132.5, 50.18], ["M6", 142.5, 50.18], ["M6", 152.5, 50.18], ["M6", 162.5, 50.18], ["M6", 172.5, 50.18], ["M6", 182.5, 50.18], ["M6", 192.5, 50.18],
  ["M6", 2.5, 55.58], ["M6", 12.5, 55.58], ["M6", 22.5, 55.58], ["M6", 32.5, 55.58], ["M6", 42.5, 55.58], ["M6", 52.5, 55.58], ["M6", 62.5, 55.58], ["M6", 72.5, 55.58], ["M6", 82.5, 55.58], ["M6", 92.5, 55.58], ["M6", 102.5, 55.58], ["M6", 112.5, 55.58], ["M6", 122.5, 55.58], ["M6", 132.5, 55.58], ["M6", 142.5, 55.58], ["M6", 152.5, 55.58], ["M6", 162.5, 55.58], ["M6", 172.5, 55.58], ["M6", 182.5, 55.58], ["M6", 192.5, 55.58],
  ["M6", 2.5, 60.98], ["M6", 12.5, 60.98], ["M6", 22.5, 60.98], ["M6", 32.5, 60.98], ["M6", 42.5, 60.98], ["M6", 52.5, 60.98], ["M6", 62.5, 60.98], ["M6", 72.5, 60.98], ["M6", 82.5, 60.98], ["M6", 92.5, 60.98], ["M6", 102.5, 60.98], ["M6", 112.5, 60.98], ["M6", 122.5, 60.98], ["M6", 132.5, 60.98], ["M6", 142.5, 60.98], ["M6", 152.5, 60.98], ["M6", 162.5, 60.98], ["M6", 172.5, 60.98], ["M6", 182.5, 60.98], ["M6", 192.5, 60.98],
  ["M6", 2.5, 66.38], ["M6", 12.5, 66.38], ["M6", 22.5, 66.38], ["M6", 32.5, 66.38], ["M6", 42.5, 66.38], ["M6", 52.5, 66.38], ["M6", 62.5, 66.38], ["M6", 72.5, 66.38], ["M6", 82.5, 66.38], ["M6", 92.5, 66.38], ["M6", 102.5, 66.38], ["M6", 112.5, 66.38], ["M6", 122.5, 66.38], ["M6", 132.5, 66.38], ["M6", 142.5, 66.38], ["M6", 152.5, 66.38], ["M6", 162.5, 66.38], ["M6", 172.5, 66.38], ["M6", 182.5, 66.38], ["M6", 192.5, 66.38],
  ["M6", 2.5, 71.78], ["M6", 12.5, 71.78], ["M6", 22.5, 71.78], ["M6", 32.5, 71.78], ["M6", 42.5, 71.78], ["M6", 52.5, 71.78], ["M6", 62.5, 71.78], ["M6", 72.5, 71.78], ["M6", 82.5, 71.78], ["M6", 92.5, 71.78], ["M6", 102.5, 71.78], ["M6", 112.5, 71.78], ["M6", 122.5, 71.78], ["M6", 132.5, 71.78], ["M6", 142.5, 71.78], ["M6", 152.5, 71.78], ["M6", 162.5, 71.78], ["M6", 172.5, 71.78], ["M6", 182.5, 71.78], ["M6", 192.5, 71.78],
  ["M6", 2.5, 98.78], ["M6", 12.5, 98.78], ["M6", 22.5, 98.78], ["M6", 32.5, 98.78], ["M6", 42.5, 98.78], ["M6", 52.5, 98.78], ["M6", 62.5, 98.78], ["M6", 72.5, 98.78], ["M6", 82.5, 98.78], ["M6", 92.5, 98.78], ["M6", 102.5, 98.78], ["M6", 112.5, 98.78], ["M6", 122.5, 98.78], ["M6", 132.5, 98.78], ["M6", 142.5, 98.78], ["M6", 152.5, 98.78], ["M6", 162.5, 98.78], ["M6", 172.5, 98.78], ["M6", 182.5, 98.78], ["M6", 192.5, 98.78],
  ["M6", 2.5, 104.18], ["M6", 12.5, 104.18], ["M6", 22.5, 104.18], ["M6", 32.5, 104.18], ["M6", 42.5, 104.18], ["M6", 52.5, 104.18], ["M6", 62.5, 104.18], ["M6", 72.5, 104.18], ["M6", 82.5, 104.18], ["M6", 92.5, 104.18], ["M6", 102.5, 104.18], ["M6", 112.5, 104.18], ["M6", 122.5, 104.18], ["M6", 132.5, 104.18], ["M6", 142.5, 104.18], ["M6", 152.5, 104.18], ["M6", 162.5, 104.18], ["M6", 172.5, 104.18], ["M6", 182.5, 104.18], ["M6", 192.5, 104.18],
  ["M6", 2.5, 109.58], ["M6", 12.5, 109.58], ["M6", 22.5, 109.58], ["M6", 32.5, 109.58], ["M6", 42.5, 109.58], ["M6", 52.5, 109.58], ["M6", 62.5, 109.58], ["M6", 72.5, 109.58], ["M6", 82.5, 109.58], ["M6", 92.5, 109.58], ["M6", 102.5, 109.58], ["M6", 112.5, 109.58], ["M6", 122.5, 109.58], ["M6", 132.5, 109.58], ["M6", 142.5, 109.58], ["M6", 152.5, 109.58], ["M6", 162.5, 109.58], ["M6", 172.5, 109.58], ["M6", 182.5, 109.58], ["M6", 192.5, 109.58],
  ["M6", 2.5, 114.98], ["M6", 12.5, 114.98], ["M6", 22.5, 114.98], ["M6", 32.5, 114.98], ["M6", 42.5, 114.98], ["M6", 52.5, 114.98], ["M6", 62.5, 114.98], ["M6", 72.5, 114.98], ["M6", 82.5, 114.98], ["M6", 92.5, 114.98], ["M6", 102.5, 114.98], ["M6", 112.5, 114.98], ["M6", 122.5, 114.98], ["M6", 132.5, 114.98], ["M6", 142.5, 114.98], ["M6", 152.5, 114.98], ["M6", 162.5, 114.98], ["M6", 172.5, 114.98], ["M6", 182.5, 114.98], ["M6", 192.5, 114.98],
  ["M6", 2.5, 120.38], ["M6", 12.5, 120.38], ["M6", 22.5, 120.38], ["M6", 32.5, 120.38], ["M6", 42.5, 120.38], ["M6", 52.5, 120.38], ["M6", 62.5, 120.38], ["M6", 72.5, 120.38], ["M6", 82.5, 120.38], ["M6", 92.5, 120.38], ["M6", 102.5, 120.38], ["M6", 112.5, 120.38], ["M6", 122.5, 120.38], ["M6", 132.5, 120.38], ["M6", 142.5, 120.38], ["M6", 152.5, 120.38], ["M6", 162.5, 120.38], ["M6", 172.5, 120.38], ["M6", 182.5, 120.38], ["M6", 192.5, 120.38],
  ["M6", 2.5, 125.78], ["M6", 12.5, 125.78], ["M6", 22.5, 125.78], ["M6", 32.5, 125.78], ["M6", 42.5, 125.78], ["M6", 52.5, 125.78], ["M6", 62.5, 125.78], ["M6", 72.5, 125.78], ["M6", 82.5, 125.78], ["M6", 92.5, 125.78], ["M6", 102.5, 125.78], ["M6", 112.5, 125.78], ["M6", 122.5, 125.78], ["M6", 132.5, 125.78], ["M6", 142.5, 125.78], ["M6", 152.5, 125.78], ["M6", 162.5, 125.78], ["M6", 172.5, 125.78], ["M6", 182.5, 125.78], ["M6", 192.5, 125.78],
  ["M6", 2.5, 131.18], ["M6", 12.5, 131.18], ["M6", 22.5, 131.18], ["M6", 32.5, 131.18], ["M6", 42.5, 131.18], ["M6", 52.5, 131.18], ["M6", 62.5, 131.18], ["M6", 72.5, 131.18], ["M6", 82.5, 131.18], ["M6", 92.5, 131.18], ["M6", 102.5, 131.18], ["M6", 112.5, 131.18], ["M6", 122.5, 131.18], ["M6", 132.5, 131.18], ["M6", 142.5, 131.18], ["M6", 152.5, 131.18], ["M6", 162.5, 131.18], ["M6", 172.5, 131.18], ["M6", 182.5, 131.18], ["M6", 192.5, 131.18],
  ["M6", 2.5, 152.78], ["M6", 12.5, 152.78], ["M6", 22.5, 152.78], ["M6", 32.5, 152.78], ["M6", 42.5, 152.78], ["M6", 52.5, 152.78], ["M6", 62.5, 152.78], ["M6", 72.5, 152.78], ["M6", 82.5, 152.78], ["M6", 92.5, 152.78], ["M6", 102.5, 152.78], ["M6", 112.5, 152.78], ["M6", 122.5, 152.78], ["M6", 132.5, 152.78], ["M6", 142.5, 152.78], ["M6", 152.5, 152.78], ["M6", 162.5, 152.78], ["M6", 172.5, 152.78], ["M6", 182.5, 152.78], ["M6", 192.5, 152.78],
  ["M6", 2.5, 158.18], ["M6", 12.5, 158.18], ["M6", 22.5, 158.18], ["M6", 32.5, 158.18], ["M6", 42.5, 158.18], ["M6", 52.5, 158.18], ["M6", 62.5, 158.18], ["M6", 72.5, 158.18], ["M6", 82.5, 158.18], ["M6", 92.5, 158.18], ["M6", 102.5, 158.18], ["M6", 112.5, 158.18], ["M6", 122.5, 158.18], ["M6", 132.5, 158.18], ["M6", 142.5, 158.18], ["M6", 152.5, 158.18], ["M6", 162.5, 158.18], ["M6", 172.5, 158.18], ["M6", 182.5, 158.18], ["M6", 192.5, 158.18],
  ["M6", 2.5, 163.58], ["M6", 12.5, 163.58], ["M6", 22.5, 163.58], ["M6", 32.5, 163.58], ["M6", 42.5, 163.58], ["M6", 52.5, 163.58], ["M6", 62.5, 163.58], ["M6", 72.5, 163.58], ["M6", 82.5, 163.58], ["M6", 92.5, 163.58], ["M6", 102.5, 163.58], ["M6", 112.5, 163.58], ["M6", 122.5, 163.58], ["M6", 132.5, 163.58], ["M6", 142.5, 163.58], ["M6", 152.5, 163.58], ["M6", 162.5, 163.58], ["M6", 172.5, 163.58], ["M6", 182.5, 163.58], ["M6", 192.5, 163.58],
]
