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
# of each net run every 5 um over the whole cluster, VSS at 2.5 um and VDD at 5 um into each 200-um
# column, so every copy is fed at the same points. The two lists below are written by
# scripts/part_power_sources.py from the top's final DEF and the partition's abstract
# (make part-power-sources).
[power]
sources.VDD = [
  ["M6", 5, 1.964], ["M6", 10, 1.964], ["M6", 15, 1.964], ["M6", 20, 1.964], ["M6", 25, 1.964], ["M6", 30, 1.964], ["M6", 35, 1.964], ["M6", 40, 1.964], ["M6", 45, 1.964], ["M6", 50, 1.964], ["M6", 55, 1.964], ["M6", 60, 1.964], ["M6", 65, 1.964], ["M6", 70, 1.964], ["M6", 75, 1.964], ["M6", 80, 1.964], ["M6", 85, 1.964], ["M6", 90, 1.964], ["M6", 95, 1.964], ["M6", 100, 1.964], ["M6", 105, 1.964], ["M6", 110, 1.964], ["M6", 115, 1.964], ["M6", 120, 1.964], ["M6", 125, 1.964], ["M6", 130, 1.964], ["M6", 135, 1.964], ["M6", 140, 1.964], ["M6", 145, 1.964], ["M6", 150, 1.964], ["M6", 155, 1.964], ["M6", 160, 1.964], ["M6", 165, 1.964], ["M6", 170, 1.964], ["M6", 175, 1.964], ["M6", 180, 1.964], ["M6", 185, 1.964], ["M6", 190, 1.964],
  ["M6", 5, 7.364], ["M6", 10, 7.364], ["M6", 15, 7.364], ["M6", 20, 7.364], ["M6", 25, 7.364], ["M6", 30, 7.364], ["M6", 35, 7.364], ["M6", 40, 7.364], ["M6", 45, 7.364], ["M6", 50, 7.364], ["M6", 55, 7.364], ["M6", 60, 7.364], ["M6", 65, 7.364], ["M6", 70, 7.364], ["M6", 75, 7.364], ["M6", 80, 7.364], ["M6", 85, 7.364], ["M6", 90, 7.364], ["M6", 95, 7.364], ["M6", 100, 7.364], ["M6", 105, 7.364], ["M6", 110, 7.364], ["M6", 115, 7.364], ["M6", 120, 7.364], ["M6", 125, 7.364], ["M6", 130, 7.364], ["M6", 135, 7.364], ["M6", 140, 7.364], ["M6", 145, 7.364], ["M6", 150, 7.364], ["M6", 155, 7.364], ["M6", 160, 7.364], ["M6", 165, 7.364], ["M6", 170, 7.364], ["M6", 175, 7.364], ["M6", 180, 7.364], ["M6", 185, 7.364], ["M6", 190, 7.364],
  ["M6", 5, 12.764], ["M6", 10, 12.764], ["M6", 15, 12.764], ["M6", 20, 12.764], ["M6", 25, 12.764], ["M6", 30, 12.764], ["M6", 35, 12.764], ["M6", 40, 12.764], ["M6", 45, 12.764], ["M6", 50, 12.764], ["M6", 55, 12.764], ["M6", 60, 12.764], ["M6", 65, 12.764], ["M6", 70, 12.764], ["M6", 75, 12.764], ["M6", 80, 12.764], ["M6", 85, 12.764], ["M6", 90, 12.764], ["M6", 95, 12.764], ["M6", 100, 12.764], ["M6", 105, 12.764], ["M6", 110, 12.764], ["M6", 115, 12.764], ["M6", 120, 12.764], ["M6", 125, 12.764], ["M6", 130, 12.764], ["M6", 135, 12.764], ["M6", 140, 12.764], ["M6", 145, 12.764], ["M6", 150, 12.764], ["M6", 155, 12.764], ["M6", 160, 12.764], ["M6", 165, 12.764], ["M6", 170, 12.764], ["M6", 175, 12.764], ["M6", 180, 12.764], ["M6", 185, 12.764], ["M6", 190, 12.764],
  ["M6", 5, 18.164], ["M6", 10, 18.164], ["M6", 15, 18.164], ["M6", 20, 18.164], ["M6", 25, 18.164], ["M6", 30, 18.164], ["M6", 35, 18.164], ["M6", 40, 18.164], ["M6", 45, 18.164], ["M6", 50, 18.164], ["M6", 55, 18.164], ["M6", 60, 18.164], ["M6", 65, 18.164], ["M6", 70, 18.164], ["M6", 75, 18.164], ["M6", 80, 18.164], ["M6", 85, 18.164], ["M6", 90, 18.164], ["M6", 95, 18.164], ["M6", 100, 18.164], ["M6", 105, 18.164], ["M6", 110, 18.164], ["M6", 115, 18.164], ["M6", 120, 18.164], ["M6", 125, 18.164], ["M6", 130, 18.164], ["M6", 135, 18.164], ["M6", 140, 18.164], ["M6", 145, 18.164], ["M6", 150, 18.164], ["M6", 155, 18.164], ["M6", 160, 18.164], ["M6", 165, 18.164], ["M6", 170, 18.164], ["M6", 175, 18.164], ["M6", 180, 18.164], ["M6", 185, 18.164], ["M6", 190, 18.164],
  ["M6", 5, 39.764], ["M6", 10, 39.764], ["M6", 15, 39.764], ["M6", 20, 39.764], ["M6", 25, 39.764], ["M6", 30, 39.764], ["M6", 35, 39.764], ["M6", 40, 39.764], ["M6", 45, 39.764], ["M6", 50, 39.764], ["M6", 55, 39.764], ["M6", 60, 39.764], ["M6", 65, 39.764], ["M6", 70, 39.764], ["M6", 75, 39.764], ["M6", 80, 39.764], ["M6", 85, 39.764], ["M6", 90, 39.764], ["M6", 95, 39.764], ["M6", 100, 39.764], ["M6", 105, 39.764], ["M6", 110, 39.764], ["M6", 115, 39.764], ["M6", 120, 39.764], ["M6", 125, 39.764], ["M6", 130, 39.764], ["M6", 135, 39.764], ["M6", 140, 39.764], ["M6", 145, 39.764], ["M6", 150, 39.764], ["M6", 155, 39.764], ["M6", 160, 39.764], ["M6", 165, 39.764], ["M6", 170, 39.764], ["M6", 175, 39.764], ["M6", 180, 39.764], ["M6", 185, 39.764], ["M6", 190, 39.764],
  ["M6", 5, 45.164], ["M6", 10, 45.164], ["M6", 15, 45.164], ["M6", 20, 45.164], ["M6", 25, 45.164], ["M6", 30, 45.164], ["M6", 35, 45.164], ["M6", 40, 45.164], ["M6", 45, 45.164], ["M6", 50, 45.164], ["M6", 55, 45.164], ["M6", 60, 45.164], ["M6", 65, 45.164], ["M6", 70, 45.164], ["M6", 75, 45.164], ["M6", 80, 45.164], ["M6", 85, 45.164], ["M6", 90, 45.164], ["M6", 95, 45.164], ["M6", 100, 45.164], ["M6", 105, 45.164], ["M6", 110, 45.164], ["M6", 115, 45.164], ["M6", 120, 45.164], ["M6", 125, 45.164], ["M6", 130, 45.164], ["M6", 135, 45.164], ["M6", 140, 45.164], ["M6", 145, 45.164], ["M6", 150, 45.164], ["M6", 155, 45.164], ["M6", 160, 45.164], ["M6", 165, 45.164], ["M6", 170, 45.164], ["M6", 175, 45.164], ["M6", 180, 45.164], ["M6", 185, 45.164], ["M6", 190, 45.164],
  ["M6", 5, 50.564], ["M6", 10, 50.564], ["M6", 15, 50.564], ["M6", 20, 50.564], ["M6", 25, 50.564], ["M6", 30, 50.564], ["M6", 35, 50.564], ["M6", 40, 50.564], ["M6", 45, 50.564], ["M6", 50, 50.564], ["M6", 55, 50.564], ["M6", 60, 50.564], ["M6", 65, 50.564], ["M6", 70, 50.564], ["M6", 75, 50.564], ["M6", 80, 50.564], ["M6", 85, 50.564], ["M6", 90, 50.564], ["M6", 95, 50.564], ["M6", 100, 50.564], ["M6", 105, 50.564], ["M6", 110, 50.564], ["M6", 115, 50.564], ["M6", 120, 50.564], ["M6", 125, 50.564], ["M6", 130, 50.564], ["M6", 135, 50.564], ["M6", 140, 50.564], ["M6", 145, 50.564], ["M6", 150, 50.564], ["M6", 155, 50.564], ["M6", 160, 50.564], ["M6", 165, 50.564], ["M6", 170, 50.564], ["M6", 175, 50.564], ["M6", 180, 50.564], ["M6", 185, 50.564], ["M6", 190, 50.564],
  ["M6", 5, 55.964], ["M6", 10, 55.964], ["M6", 15, 55.964], ["M6", 20, 55.964], ["M6", 25, 55.964], ["M6", 30, 55.964], ["M6", 35, 55.964], ["M6", 40, 55.964], ["M6", 45, 55.964], ["M6", 50, 55.964], ["M6", 55, 55.964], ["M6", 60, 55.964], ["M6", 65, 55.964], ["M6", 70, 55.964], ["M6", 75, 55.964], ["M6", 80, 55.964], ["M6", 85, 55.964], ["M6", 90, 55.964], ["M6", 95, 55.964], ["M6", 100, 55.964], ["M6", 105, 55.964], ["M6", 110, 55.964], ["M6", 115, 55.964], ["M6", 120, 55.964], ["M6", 125, 55.964], ["M6", 130, 55.964], ["M6", 135, 55.964], ["M6", 140, 55.964], ["M6", 145, 55.964], ["M6", 150, 55.964], ["M6", 155, 55.964], ["M6", 160, 55.964], ["M6", 165, 55.964], ["M6", 170, 55.964], ["M6", 175, 55.964], ["M6", 180, 55.964], ["M6", 185, 55.964], ["M6", 190, 55.964],
  ["M6", 5, 61.364], ["M6", 10, 61.364], ["M6", 15, 61.364], ["M6", 20, 61.364], ["M6", 25, 61.364], ["M6", 30, 61.364], ["M6", 35, 61.364], ["M6", 40, 61.364], ["M6", 45, 61.364], ["M6", 50, 61.364], ["M6", 55, 61.364], ["M6", 60, 61.364], ["M6", 65, 61.364], ["M6", 70, 61.364], ["M6", 75, 61.364], ["M6", 80, 61.364], ["M6", 85, 61.364], ["M6", 90, 61.364], ["M6", 95, 61.364], ["M6", 100, 61.364], ["M6", 105, 61.364], ["M6", 110, 61.364], ["M6", 115, 61.364], ["M6", 120, 61.364], ["M6", 125, 61.364], ["M6", 130, 61.364], ["M6", 135, 61.364], ["M6", 140, 61.364], ["M6", 145, 61.364], ["M6", 150, 61.364], ["M6", 155, 61.364], ["M6", 160, 61.364], ["M6", 165, 61.364], ["M6", 170, 61.364], ["M6", 175, 61.364], ["M6", 180, 61.364], ["M6", 185, 61.364], ["M6", 190, 61.364],
  ["M6", 5, 66.764], ["M6", 10, 66.764], ["M6", 15, 66.764], ["M6", 20, 66.764], ["M6", 25, 66.764], ["M6", 30, 66.764], ["M6", 35, 66.764], ["M6", 40, 66.764], ["M6", 45, 66.764], ["M6", 50, 66.764], ["M6", 55, 66.764], ["M6", 60, 66.764], ["M6", 65, 66.764], ["M6", 70, 66.764], ["M6", 75, 66.764], ["M6", 80, 66.764], ["M6", 85, 66.764], ["M6", 90, 66.764], ["M6", 95, 66.764], ["M6", 100, 66.764], ["M6", 105, 66.764], ["M6", 110, 66.764], ["M6", 115, 66.764], ["M6", 120, 66.764], ["M6", 125, 66.764], ["M6", 130, 66.764], ["M6", 135, 66.764], ["M6", 140, 66.764], ["M6", 145, 66.764], ["M6", 150, 66.764], ["M6", 155, 66.764], ["M6", 160, 66.764], ["M6", 165, 66.764], ["M6", 170, 66.764], ["M6", 175, 66.764], ["M6", 180, 66.764], ["M6", 185, 66.764], ["M6", 190, 66.764],
  ["M6", 5, 72.164], ["M6", 10, 72.164], ["M6", 15, 72.164], ["M6", 20, 72.164], ["M6", 25, 72.164], ["M6", 30, 72.164], ["M6", 35, 72.164], ["M6", 40, 72.164], ["M6", 45, 72.164], ["M6", 50, 72.164], ["M6", 55, 72.164], ["M6", 60, 72.164], ["M6", 65, 72.164], ["M6", 70, 72.164], ["M6", 75, 72.164], ["M6", 80, 72.164], ["M6", 85, 72.164], ["M6", 90, 72.164], ["M6", 95, 72.164], ["M6", 100, 72.164], ["M6", 105, 72.164], ["M6", 110, 72.164], ["M6", 115, 72.164], ["M6", 120, 72.164], ["M6", 125, 72.164], ["M6", 130, 72.164], ["M6", 135, 72.164], ["M6", 140, 72.164], ["M6", 145, 72.164], ["M6", 150, 72.164], ["M6", 155, 72.164], ["M6", 160, 72.164], ["M6", 165, 72.164], ["M6", 170, 72.164], ["M6", 175, 72.164], ["M6", 180, 72.164], ["M6", 185, 72.164], ["M6", 190, 72.164],
  ["M6", 5, 99.164], ["M6", 10, 99.164], ["M6", 15, 99.164], ["M6", 20, 99.164], ["M6", 25, 99.164], ["M6", 30, 99.164], ["M6", 35, 99.164], ["M6", 40, 99.164], ["M6", 45, 99.164], ["M6", 50, 99.164], ["M6", 55, 99.164], ["M6", 60, 99.164], ["M6", 65, 99.164], ["M6", 70, 99.164], ["M6", 75, 99.164], ["M6", 80, 99.164], ["M6", 85, 99.164], ["M6", 90, 99.164], ["M6", 95, 99.164], ["M6", 100, 99.164], ["M6", 105, 99.164], ["M6", 110, 99.164], ["M6", 115, 99.164], ["M6", 120, 99.164], ["M6", 125, 99.164], ["M6", 130, 99.164], ["M6", 135, 99.164], ["M6", 140, 99.164], ["M6", 145, 99.164], ["M6", 150, 99.164], ["M6", 155, 99.164], ["M6", 160, 99.164], ["M6", 165, 99.164], ["M6", 170, 99.164], ["M6", 175, 99.164], ["M6", 180, 99.164], ["M6", 185, 99.164], ["M6", 190, 99.164],
  ["M6", 5, 104.564], ["M6", 10, 104.564], ["M6", 15, 104.564], ["M6", 20, 104.564], ["M6", 25, 104.564], ["M6", 30, 104.564], ["M6", 35, 104.564], ["M6", 40, 104.564], ["M6", 45, 104.564], ["M6", 50, 104.564], ["M6", 55, 104.564], ["M6", 60, 104.564], ["M6", 65, 104.564], ["M6", 70, 104.564], ["M6", 75, 104.564], ["M6", 80, 104.564], ["M6", 85, 104.564], ["M6", 90, 104.564], ["M6", 95, 104.564], ["M6", 100, 104.564], ["M6", 105, 104.564], ["M6", 110, 104.564], ["M6", 115, 104.564], ["M6", 120, 104.564], ["M6", 125, 104.564], ["M6", 130, 104.564], ["M6", 135, 104.564], ["M6", 140, 104.564], ["M6", 145, 104.564], ["M6", 150, 104.564], ["M6", 155, 104.564], ["M6", 160, 104.564], ["M6", 165, 104.564], ["M6", 170, 104.564], ["M6", 175, 104.564], ["M6", 180, 104.564], ["M6", 185, 104.564], ["M6", 190, 104.564],
  ["M6", 5, 109.964], ["M6", 10, 109.964], ["M6", 15, 109.964], ["M6", 20, 109.964], ["M6", 25, 109.964], ["M6", 30, 109.964], ["M6", 35, 109.964], ["M6", 40, 109.964], ["M6", 45, 109.964], ["M6", 50, 109.964], ["M6", 55, 109.964], ["M6", 60, 109.964], ["M6", 65, 109.964], ["M6", 70, 109.964], ["M6", 75, 109.964], ["M6", 80, 109.964], ["M6", 85, 109.964], ["M6", 90, 109.964], ["M6", 95, 109.964], ["M6", 100, 109.964], ["M6", 105, 109.964], ["M6", 110, 109.964], ["M6", 115, 109.964], ["M6", 120, 109.964], ["M6", 125, 109.964], ["M6", 130, 109.964], ["M6", 135, 109.964], ["M6", 140, 109.964], ["M6", 145, 109.964], ["M6", 150, 109.964], ["M6", 155, 109.964], ["M6", 160, 109.964], ["M6", 165, 109.964], ["M6", 170, 109.964], ["M6", 175, 109.964], ["M6", 180, 109.964], ["M6", 185, 109.964], ["M6", 190, 109.964],
  ["M6", 5, 115.364], ["M6", 10, 115.364], ["M6", 15, 115.364], ["M6", 20, 115.364], ["M6", 25, 115.364], ["M6", 30, 115.364], ["M6", 35, 115.364], ["M6", 40, 115.364], ["M6", 45, 115.364], ["M6", 50, 115.364], ["M6", 55, 115.364], ["M6", 60, 115.364], ["M6", 65, 115.364], ["M6", 70, 115.364], ["M6", 75, 115.364], ["M6", 80, 115.364], ["M6", 85, 115.364], ["M6", 90, 115.364], ["M6", 95, 115.364], ["M6", 100, 115.364], ["M6", 105, 115.364], ["M6", 110, 115.364], ["M6", 115, 115.364], ["M6", 120, 115.364], ["M6", 125, 115.364], ["M6", 130, 115.364], ["M6", 135, 115.364], ["M6", 140, 115.364], ["M6", 145, 115.364], ["M6", 150, 115.364], ["M6", 155, 115.364], ["M6", 160, 115.364], ["M6", 165, 115.364], ["M6", 170, 115.364], ["M6", 175, 115.364], ["M6", 180, 115.364], ["M6", 185, 115.364], ["M6", 190, 115.364],
  ["M6", 5, 120.764], ["M6", 10, 120.764], ["M6", 15, 120.764], ["M6", 20, 120.764], ["M6", 25, 120.764], ["M6", 30, 120.764], ["M6", 35, 120.764], ["M6", 40, 120.764], ["M6", 45, 120.764], ["M6", 50, 120.764], ["M6", 55, 120.764], ["M6", 60, 120.764], ["M6", 65, 120.764], ["M6", 70, 120.764], ["M6", 75, 120.764], ["M6", 80, 120.764], ["M6", 85, 120.764], ["M6", 90, 120.764], ["M6", 95, 120.764], ["M6", 100, 120.764], ["M6", 105, 120.764], ["M6", 110, 120.764], ["M6", 115, 120.764], ["M6", 120, 120.764], ["M6", 125, 120.764], ["M6", 130, 120.764], ["M6", 135, 120.764], ["M6", 140, 120.764], ["M6", 145, 120.764], ["M6", 150, 120.764], ["M6", 155, 120.764], ["M6", 160, 120.764], ["M6", 165, 120.764], ["M6", 170, 120.764], ["M6", 175, 120.764], ["M6", 180, 120.764], ["M6", 185, 120.764], ["M6", 190, 120.764],
  ["M6", 5, 126.164], ["M6", 10, 126.164], ["M6", 15, 126.164], ["M6", 20, 126.164], ["M6", 25, 126.164], ["M6", 30, 126.164], ["M6", 35, 126.164], ["M6", 40, 126.164], ["M6", 45, 126.164], ["M6", 50, 126.164], ["M6", 55, 126.164], ["M6", 60, 126.164], ["M6", 65, 126.164], ["M6", 70, 126.164], ["M6", 75, 126.164], ["M6", 80, 126.164], ["M6", 85, 126.164], ["M6", 90, 126.164], ["M6", 95, 126.164], ["M6", 100, 126.164], ["M6", 105, 126.164], ["M6", 110, 126.164], ["M6", 115, 126.164], ["M6", 120, 126.164], ["M6", 125, 126.164], ["M6", 130, 126.164], ["M6", 135, 126.164], ["M6", 140, 126.164], ["M6", 145, 126.164], ["M6", 150, 126.164], ["M6", 155, 126.164], ["M6", 160, 126.164], ["M6", 165, 126.164], ["M6", 170, 126.164], ["M6", 175, 126.164], ["M6", 180, 126.164], ["M6", 185, 126.164], ["M6", 190, 126.164],
  ["M6", 5, 131.564], ["M6", 10, 131.564], ["M6", 15, 131.564], ["M6", 20, 131.564], ["M6", 25, 131.564], ["M6", 30, 131.564], ["M6", 35, 131.564], ["M6", 40, 131.564], ["M6", 45, 131.564], ["M6", 50, 131.564], ["M6", 55, 131.564], ["M6", 60, 131.564], ["M6", 65, 131.564], ["M6", 70, 131.564], ["M6", 75, 131.564], ["M6", 80, 131.564], ["M6", 85, 131.564], ["M6", 90, 131.564], ["M6", 95, 131.564], ["M6", 100, 131.564], ["M6", 105, 131.564], ["M6", 110, 131.564], ["M6", 115, 131.564], ["M6", 120, 131.564], ["M6", 125, 131.564], ["M6", 130, 131.564], ["M6", 135, 131.564], ["M6", 140, 131.564], ["M6", 145, 131.564], ["M6", 150, 131.564], ["M6", 155, 131.564], ["M6", 160, 131.564], ["M6", 165, 131.564], ["M6", 170, 131.564], ["M6", 175, 131.564], ["M6", 180, 131.564], ["M6", 185, 131.564], ["M6", 190, 131.564],
  ["M6", 5, 153.164], ["M6", 10, 153.164], ["M6", 15, 153.164], ["M6", 20, 153.164], ["M6", 25, 153.164], ["M6", 30, 153.164], ["M6", 35, 153.164], ["M6", 40, 153.164], ["M6", 45, 153.164], ["M6", 50, 153.164], ["M6", 55, 153.164], ["M6", 60, 153.164], ["M6", 65, 153.164], ["M6", 70, 153.164], ["M6", 75, 153.164], ["M6", 80, 153.164], ["M6", 85, 153.164], ["M6", 90, 153.164], ["M6", 95, 153.164], ["M6", 100, 153.164], ["M6", 105, 153.164], ["M6", 110, 153.164], ["M6", 115, 153.164], ["M6", 120, 153.164], ["M6", 125, 153.164], ["M6", 130, 153.164], ["M6", 135, 153.164], ["M6", 140, 153.164], ["M6", 145, 153.164], ["M6", 150, 153.164], ["M6", 155, 153.164], ["M6", 160, 153.164], ["M6", 165, 153.164], ["M6", 170, 153.164], ["M6", 175, 153.164], ["M6", 180, 153.164], ["M6", 185, 153.164], ["M6", 190, 153.164],
  ["M6", 5, 158.564], ["M6", 10, 158.564], ["M6", 15, 158.564], ["M6", 20, 158.564], ["M6", 25, 158.564], ["M6", 30, 158.564], ["M6", 35, 158.564], ["M6", 40, 158.564], ["M6", 45, 158.564], ["M6", 50, 158.564], ["M6", 55, 158.564], ["M6", 60, 158.564], ["M6", 65, 158.564], ["M6", 70, 158.564], ["M6", 75, 158.564], ["M6", 80, 158.564], ["M6", 85, 158.564], ["M6", 90, 158.564], ["M6", 95, 158.564], ["M6", 100, 158.564], ["M6", 105, 158.564], ["M6", 110, 158.564], ["M6", 115, 158.564], ["M6", 120, 158.564], ["M6", 125, 158.564], ["M6", 130, 158.564], ["M6", 135, 158.564], ["M6", 140, 158.564], ["M6", 145, 158.564], ["M6", 150, 158.564], ["M6", 155, 158.564], ["M6", 160, 158.564], ["M6", 165, 158.564], ["M6", 170, 158.564], ["M6", 175, 158.564], ["M6", 180, 158.564], ["M6", 185, 158.564], ["M6", 190, 158.564],
  ["M6", 5, 163.964], ["M6", 10, 163.964], ["M6", 15, 163.964], ["M6", 20, 163.964], ["M6", 25, 163.964], ["M6", 30, 163.964], ["M6", 35, 163.964], ["M6", 40, 163.964], ["M6", 45, 163.964], ["M6", 50, 163.964], ["M6", 55, 163.964], ["M6", 60, 163.964], ["M6", 65, 163.964], ["M6", 70, 163.964], ["M6", 75, 163.964], ["M6", 80, 163.964], ["M6", 85, 163.964], ["M6", 90, 163.964], ["M6", 95, 163.964], ["M6", 100, 163.964], ["M6", 105, 163.964], ["M6", 110, 163.964], ["M6", 115, 163.964], ["M6", 120, 163.964], ["M6", 125, 163.964], ["M6", 130, 163.964], ["M6", 135, 163.964], ["M6", 140, 163.964], ["M6", 145, 163.964], ["M6", 150, 163.964], ["M6", 155, 163.964], ["M6", 160, 163.964], ["M6", 165, 163.964], ["M6", 170, 163.964], ["M6", 175, 163.964], ["M6", 180, 163.964], ["M6", 185, 163.964], ["M6", 190, 163.964],
]
sources.VSS = [
  ["M6", 2.5, 1.58], ["M6", 7.5, 1.58], ["M6", 12.5, 1.58], ["M6", 17.5, 1.58], ["M6", 22.5, 1.58], ["M6", 27.5, 1.58], ["M6", 32.5, 1.58], ["M6", 37.5, 1.58], ["M6", 42.5, 1.58], ["M6", 47.5, 1.58], ["M6", 52.5, 1.58], ["M6", 57.5, 1.58], ["M6", 62.5, 1.58], ["M6", 67.5, 1.58], ["M6", 72.5, 1.58], ["M6", 77.5, 1.58], ["M6", 82.5, 1.58], ["M6", 87.5, 1.58], ["M6", 92.5, 1.58], ["M6", 97.5, 1.58], ["M6", 102.5, 1.58], ["M6", 107.5, 1.58], ["M6", 112.5, 1.58], ["M6", 117.5, 1.58], ["M6", 122.5, 1.58], ["M6", 127.5, 1.58], ["M6", 132.5, 1.58], ["M6", 137.5, 1.58], ["M6", 142.5, 1.58], ["M6", 147.5, 1.58], ["M6", 152.5, 1.58], ["M6", 157.5, 1.58], ["M6", 162.5, 1.58], ["M6", 167.5, 1.58], ["M6", 172.5, 1.58], ["M6", 177.5, 1.58], ["M6", 182.5, 1.58], ["M6", 187.5, 1.58], ["M6", 192.5, 1.58],
  ["M6", 2.5, 6.98], ["M6", 7.5, 6.98], ["M6", 12.5, 6.98], ["M6", 17.5, 6.98], ["M6", 22.5, 6.98], ["M6", 27.5, 6.98], ["M6", 32.5, 6.98], ["M6", 37.5, 6.98], ["M6", 42.5, 6.98], ["M6", 47.5, 6.98], ["M6", 52.5, 6.98], ["M6", 57.5, 6.98], ["M6", 62.5, 6.98], ["M6", 67.5, 6.98], ["M6", 72.5, 6.98], ["M6", 77.5, 6.98], ["M6", 82.5, 6.98], ["M6", 87.5, 6.98], ["M6", 92.5, 6.98], ["M6", 97.5, 6.98], ["M6", 102.5, 6.98], ["M6", 107.5, 6.98], ["M6", 112.5, 6.98], ["M6", 117.5, 6.98], ["M6", 122.5, 6.98], ["M6", 127.5, 6.98], ["M6", 132.5, 6.98], ["M6", 137.5, 6.98], ["M6", 142.5, 6.98], ["M6", 147.5, 6.98], ["M6", 152.5, 6.98], ["M6", 157.5, 6.98], ["M6", 162.5, 6.98], ["M6", 167.5, 6.98], ["M6", 172.5, 6.98], ["M6", 177.5, 6.98], ["M6", 182.5, 6.98], ["M6", 187.5, 6.98], ["M6", 192.5, 6.98],
  ["M6", 2.5, 12.38], ["M6", 7.5, 12.38], ["M6", 12.5, 12.38], ["M6", 17.5, 12.38], ["M6", 22.5, 12.38], ["M6", 27.5, 12.38], ["M6", 32.5, 12.38], ["M6", 37.5, 12.38], ["M6", 42.5, 12.38], ["M6", 47.5, 12.38], ["M6", 52.5, 12.38], ["M6", 57.5, 12.38], ["M6", 62.5, 12.38], ["M6", 67.5, 12.38], ["M6", 72.5, 12.38], ["M6", 77.5, 12.38], ["M6", 82.5, 12.38], ["M6", 87.5, 12.38], ["M6", 92.5, 12.38], ["M6", 97.5, 12.38], ["M6", 102.5, 12.38], ["M6", 107.5, 12.38], ["M6", 112.5, 12.38], ["M6", 117.5, 12.38], ["M6", 122.5, 12.38], ["M6", 127.5, 12.38], ["M6", 132.5, 12.38], ["M6", 137.5, 12.38], ["M6", 142.5, 12.38], ["M6", 147.5, 12.38], ["M6", 152.5, 12.38], ["M6", 157.5, 12.38], ["M6", 162.5, 12.38], ["M6", 167.5, 12.38], ["M6", 172.5, 12.38], ["M6", 177.5, 12.38], ["M6", 182.5, 12.38], ["M6", 187.5, 12.38], ["M6", 192.5, 12.38],
  ["M6", 2.5, 17.78], ["M6", 7.5, 17.78], ["M6", 12.5, 17.78], ["M6", 17.5, 17.78], ["M6", 22.5, 17.78], ["M6", 27.5, 17.78], ["M6", 32.5, 17.78], ["M6", 37.5, 17.78], ["M6", 42.5, 17.78], ["M6", 47.5, 17.78], ["M6", 52.5, 17.78], ["M6", 57.5, 17.78], ["M6", 62.5, 17.78], ["M6", 67.5, 17.78], ["M6", 72.5, 17.78], ["M6", 77.5, 17.78], ["M6", 82.5, 17.78], ["M6", 87.5, 17.78], ["M6", 92.5, 17.78], ["M6", 97.5, 17.78], ["M6", 102.5, 17.78], ["M6", 107.5, 17.78], ["M6", 112.5, 17.78], ["M6", 117.5, 17.78], ["M6", 122.5, 17.78], ["M6", 127.5, 17.78], ["M6", 132.5, 17.78], ["M6", 137.5, 17.78], ["M6", 142.5, 17.78], ["M6", 147.5, 17.78], ["M6", 152.5, 17.78], ["M6", 157.5, 17.78], ["M6", 162.5, 17.78], ["M6", 167.5, 17.78], ["M6", 172.5, 17.78], ["M6", 177.5, 17.78], ["M6", 182.5, 17.78], ["M6", 187.5, 17.78], ["M6", 192.5, 17.78],
  ["M6", 2.5, 39.38], ["M6", 7.5, 39.38], ["M6", 12.5, 39.38], ["M6", 17.5, 39.38], ["M6", 22.5, 39.38], ["M6", 27.5, 39.38], ["M6", 32.5, 39.38], ["M6", 37.5, 39.38], ["M6", 42.5, 39.38], ["M6", 47.5, 39.38], ["M6", 52.5, 39.38], ["M6", 57.5, 39.38], ["M6", 62.5, 39.38], ["M6", 67.5, 39.38], ["M6", 72.5, 39.38], ["M6", 77.5, 39.38], ["M6", 82.5, 39.38], ["M6", 87.5, 39.38], ["M6", 92.5, 39.38], ["M6", 97.5, 39.38], ["M6", 102.5, 39.38], ["M6", 107.5, 39.38], ["M6", 112.5, 39.38], ["M6", 117.5, 39.38], ["M6", 122.5, 39.38], ["M6", 127.5, 39.38], ["M6", 132.5, 39.38], ["M6", 137.5, 39.38], ["M6", 142.5, 39.38], ["M6", 147.5, 39.38], ["M6", 152.5, 39.38], ["M6", 157.5, 39.38], ["M6", 162.5, 39.38], ["M6", 167.5, 39.38], ["M6", 172.5, 39.38], ["M6", 177.5, 39.38], ["M6", 182.5, 39.38], ["M6", 187.5, 39.38], ["M6", 192.5, 39.38],
  ["M6", 2.5, 44.78], ["M6", 7.5, 44.78], ["M6", 12.5, 44.78], ["M6", 17.5, 44.78], ["M6", 22.5, 44.78], ["M6", 27.5, 44.78], ["M6", 32.5, 44.78], ["M6", 37.5, 44.78], ["M6", 42.5, 44.78], ["M6", 47.5, 44.78], ["M6", 52.5, 44.78], ["M6", 57.5, 44.78], ["M6", 62.5, 44.78], ["M6", 67.5, 44.78], ["M6", 72.5, 44.78], ["M6", 77.5, 44.78], ["M6", 82.5, 44.78], ["M6", 87.5, 44.78], ["M6", 92.5, 44.78], ["M6", 97.5, 44.78], ["M6", 102.5, 44.78], ["M6", 107.5, 44.78], ["M6", 112.5, 44.78], ["M6", 117.5, 44.78], ["M6", 122.5, 44.78], ["M6", 127.5, 44.78], ["M6", 132.5, 44.78], ["M6", 137.5, 44.78], ["M6", 142.5, 44.78], ["M6", 147.5, 44.78], ["M6", 152.5, 44.78], ["M6", 157.5, 44.78], ["M6", 162.5, 44.78], ["M6", 167.5, 44.78], ["M6", 172.5, 44.78], ["M6", 177.5, 44.78], ["M6", 182.5, 44.78], ["M6", 187.5, 44.78], ["M6", 192.5, 44.78],
  ["M6", 2.5, 50.18], ["M6", 7.5, 50.18], ["M6", 12.5, 50.18], ["M6", 17.5, 50.18], ["M6", 22.5, 50.18], ["M6", 27.5, 50.18], ["M6", 32.5, 50.18], ["M6", 37.5, 50.18], ["M6", 42.5, 50.18], ["M6", 47.5, 50.18], ["M6", 52.5, 50.18], ["M6", 57.5, 50.18], ["M6", 62.5, 50.18], ["M6", 67.5, 50.18], ["M6", 72.5, 50.18], ["M6", 77.5, 50.18], ["M6", 82.5, 50.18], ["M6", 87.5, 50.18], ["M6", 92.5, 50.18], ["M6", 97.5, 50.18], ["M6", 102.5, 50.18], ["M6", 107.5, 50.18], ["M6", 112.5, 50.18], ["M6", 117.5, 50.18], ["M6", 122.5, 50.18], ["M6", 127.5, 50.18], ["M6", 132.5, 50.18], ["M6", 137.5, 50.18], ["M6", 142.5, 50.18], ["M6", 147.5, 50.18], ["M6", 152.5, 50.18], ["M6", 157.5, 50.18], ["M6", 162.5, 50.18], ["M6", 167.5, 50.18], ["M6", 172.5, 50.18], ["M6", 177.5, 50.18], ["M6", 182.5, 50.18], ["M6", 187.5, 50.18], ["M6", 192.5, 50.18],
  ["M6", 2.5, 55.58], ["M6", 7.5, 55.58], ["M6", 12.5, 55.58], ["M6", 17.5, 55.58], ["M6", 22.5, 55.58], ["M6", 27.5, 55.58], ["M6", 32.5, 55.58], ["M6", 37.5, 55.58], ["M6", 42.5, 55.58], ["M6", 47.5, 55.58], ["M6", 52.5, 55.58], ["M6", 57.5, 55.58], ["M6", 62.5, 55.58], ["M6", 67.5, 55.58], ["M6", 72.5, 55.58], ["M6", 77.5, 55.58], ["M6", 82.5, 55.58], ["M6", 87.5, 55.58], ["M6", 92.5, 55.58], ["M6", 97.5, 55.58], ["M6", 102.5, 55.58], ["M6", 107.5, 55.58], ["M6", 112.5, 55.58], ["M6", 117.5, 55.58], ["M6", 122.5, 55.58], ["M6", 127.5, 55.58], ["M6", 132.5, 55.58], ["M6", 137.5, 55.58], ["M6", 142.5, 55.58], ["M6", 147.5, 55.58], ["M6", 152.5, 55.58], ["M6", 157.5, 55.58], ["M6", 162.5, 55.58], ["M6", 167.5, 55.58], ["M6", 172.5, 55.58], ["M6", 177.5, 55.58], ["M6", 182.5, 55.58], ["M6", 187.5, 55.58], ["M6", 192.5, 55.58],
  ["M6", 2.5, 60.98], ["M6", 7.5, 60.98], ["M6", 12.5, 60.98], ["M6", 17.5, 60.98], ["M6", 22.5, 60.98], ["M6", 27.5, 60.98], ["M6", 32.5, 60.98], ["M6", 37.5, 60.98], ["M6", 42.5, 60.98], ["M6", 47.5, 60.98], ["M6", 52.5, 60.98], ["M6", 57.5, 60.98], ["M6", 62.5, 60.98], ["M6", 67.5, 60.98], ["M6", 72.5, 60.98], ["M6", 77.5, 60.98], ["M6", 82.5, 60.98], ["M6", 87.5, 60.98], ["M6", 92.5, 60.98], ["M6", 97.5, 60.98], ["M6", 102.5, 60.98], ["M6", 107.5, 60.98], ["M6", 112.5, 60.98], ["M6", 117.5, 60.98], ["M6", 122.5, 60.98], ["M6", 127.5, 60.98], ["M6", 132.5, 60.98], ["M6", 137.5, 60.98], ["M6", 142.5, 60.98], ["M6", 147.5, 60.98], ["M6", 152.5, 60.98], ["M6", 157.5, 60.98], ["M6", 162.5, 60.98], ["M6", 167.5, 60.98], ["M6", 172.5, 60.98], ["M6", 177.5, 60.98], ["M6", 182.5, 60.98], ["M6", 187.5, 60.98], ["M6", 192.5, 60.98],
  ["M6", 2.5, 66.38], ["M6", 7.5, 66.38], ["M6", 12.5, 66.38], ["M6", 17.5, 66.38], ["M6", 22.5, 66.38], ["M6", 27.5, 66.38], ["M6", 32.5, 66.38], ["M6", 37.5, 66.38], ["M6", 42.5, 66.38], ["M6", 47.5, 66.38], ["M6", 52.5, 66.38], ["M6", 57.5, 66.38], ["M6", 62.5, 66.38], ["M6", 67.5, 66.38], ["M6", 72.5, 66.38], ["M6", 77.5, 66.38], ["M6", 82.5, 66.38], ["M6", 87.5, 66.38], ["M6", 92.5, 66.38], ["M6", 97.5, 66.38], ["M6", 102.5, 66.38], ["M6", 107.5, 66.38], ["M6", 112.5, 66.38], ["M6", 117.5, 66.38], ["M6", 122.5, 66.38], ["M6", 127.5, 66.38], ["M6", 132.5, 66.38], ["M6", 137.5, 66.38], ["M6", 142.5, 66.38], ["M6", 147.5, 66.38], ["M6", 152.5, 66.38], ["M6", 157.5, 66.38], ["M6", 162.5, 66.38], ["M6", 167.5, 66.38], ["M6", 172.5, 66.38], ["M6", 177.5, 66.38], ["M6", 182.5, 66.38], ["M6", 187.5, 66.38], ["M6", 192.5, 66.38],
  ["M6", 2.5, 71.78], ["M6", 7.5, 71.78], ["M6", 12.5, 71.78], ["M6", 17.5, 71.78], ["M6", 22.5, 71.78], ["M6", 27.5, 71.78], ["M6", 32.5, 71.78], ["M6", 37.5, 71.78], ["M6", 42.5, 71.78], ["M6", 47.5, 71.78], ["M6", 52.5, 71.78], ["M6", 57.5, 71.78], ["M6", 62.5, 71.78], ["M6", 67.5, 71.78], ["M6", 72.5, 71.78], ["M6", 77.5, 71.78], ["M6", 82.5, 71.78], ["M6", 87.5, 71.78], ["M6", 92.5, 71.78], ["M6", 97.5, 71.78], ["M6", 102.5, 71.78], ["M6", 107.5, 71.78], ["M6", 112.5, 71.78], ["M6", 117.5, 71.78], ["M6", 122.5, 71.78], ["M6", 127.5, 71.78], ["M6", 132.5, 71.78], ["M6", 137.5, 71.78], ["M6", 142.5, 71.78], ["M6", 147.5, 71.78], ["M6", 152.5, 71.78], ["M6", 157.5, 71.78], ["M6", 162.5, 71.78], ["M6", 167.5, 71.78], ["M6", 172.5, 71.78], ["M6", 177.5, 71.78], ["M6", 182.5, 71.78], ["M6", 187.5, 71.78], ["M6", 192.5, 71.78],
  ["M6", 2.5, 98.78], ["M6", 7.5, 98.78], ["M6", 12.5, 98.78], ["M6", 17.5, 98.78], ["M6", 22.5, 98.78], ["M6", 27.5, 98.78], ["M6", 32.5, 98.78], ["M6", 37.5, 98.78], ["M6", 42.5, 98.78], ["M6", 47.5, 98.78], ["M6", 52.5, 98.78], ["M6", 57.5, 98.78], ["M6", 62.5, 98.78], ["M6", 67.5, 98.78], ["M6", 72.5, 98.78], ["M6", 77.5, 98.78], ["M6", 82.5, 98.78], ["M6", 87.5, 98.78], ["M6", 92.5, 98.78], ["M6", 97.5, 98.78], ["M6", 102.5, 98.78], ["M6", 107.5, 98.78], ["M6", 112.5, 98.78], ["M6", 117.5, 98.78], ["M6", 122.5, 98.78], ["M6", 127.5, 98.78], ["M6", 132.5, 98.78], ["M6", 137.5, 98.78], ["M6", 142.5, 98.78], ["M6", 147.5, 98.78], ["M6", 152.5, 98.78], ["M6", 157.5, 98.78], ["M6", 162.5, 98.78], ["M6", 167.5, 98.78], ["M6", 172.5, 98.78], ["M6", 177.5, 98.78], ["M6", 182.5, 98.78], ["M6", 187.5, 98.78], ["M6", 192.5, 98.78],
  ["M6", 2.5, 104.18], ["M6", 7.5, 104.18], ["M6", 12.5, 104.18], ["M6", 17.5, 104.18], ["M6", 22.5, 104.18], ["M6", 27.5, 104.18], ["M6", 32.5, 104.18], ["M6", 37.5, 104.18], ["M6", 42.5, 104.18], ["M6", 47.5, 104.18], ["M6", 52.5, 104.18], ["M6", 57.5, 104.18], ["M6", 62.5, 104.18], ["M6", 67.5, 104.18], ["M6", 72.5, 104.18], ["M6", 77.5, 104.18], ["M6", 82.5, 104.18], ["M6", 87.5, 104.18], ["M6", 92.5, 104.18], ["M6", 97.5, 104.18], ["M6", 102.5, 104.18], ["M6", 107.5, 104.18], ["M6", 112.5, 104.18], ["M6", 117.5, 104.18], ["M6", 122.5, 104.18], ["M6", 127.5, 104.18], ["M6", 132.5, 104.18], ["M6", 137.5, 104.18], ["M6", 142.5, 104.18], ["M6", 147.5, 104.18], ["M6", 152.5, 104.18], ["M6", 157.5, 104.18], ["M6", 162.5, 104.18], ["M6", 167.5, 104.18], ["M6", 172.5, 104.18], ["M6", 177.5, 104.18], ["M6", 182.5, 104.18], ["M6", 187.5, 104.18], ["M6", 192.5, 104.18],
  ["M6", 2.5, 109.58], ["M6", 7.5, 109.58], ["M6", 12.5, 109.58], ["M6", 17.5, 109.58], ["M6", 22.5, 109.58], ["M6", 27.5, 109.58], ["M6", 32.5, 109.58], ["M6", 37.5, 109.58], ["M6", 42.5, 109.58], ["M6", 47.5, 109.58], ["M6", 52.5, 109.58], ["M6", 57.5, 109.58], ["M6", 62.5, 109.58], ["M6", 67.5, 109.58], ["M6", 72.5, 109.58], ["M6", 77.5, 109.58], ["M6", 82.5, 109.58], ["M6", 87.5, 109.58], ["M6", 92.5, 109.58], ["M6", 97.5, 109.58], ["M6", 102.5, 109.58], ["M6", 107.5, 109.58], ["M6", 112.5, 109.58], ["M6", 117.5, 109.58], ["M6", 122.5, 109.58], ["M6", 127.5, 109.58], ["M6", 132.5, 109.58], ["M6", 137.5, 109.58], ["M6", 142.5, 109.58], ["M6", 147.5, 109.58], ["M6", 152.5, 109.58], ["M6", 157.5, 109.58], ["M6", 162.5, 109.58], ["M6", 167.5, 109.58], ["M6", 172.5, 109.58], ["M6", 177.5, 109.58], ["M6", 182.5, 109.58], ["M6", 187.5, 109.58], ["M6", 192.5, 109.58],
  ["M6", 2.5, 114.98], ["M6", 7.5, 114.98], ["M6", 12.5, 114.98], ["M6", 17.5, 114.98], ["M6", 22.5, 114.98], ["M6", 27.5, 114.98], ["M6", 32.5, 114.98], ["M6", 37.5, 114.98], ["M6", 42.5, 114.98], ["M6", 47.5, 114.98], ["M6", 52.5, 114.98], ["M6", 57.5, 114.98], ["M6", 62.5, 114.98], ["M6", 67.5, 114.98], ["M6", 72.5, 114.98], ["M6", 77.5, 114.98], ["M6", 82.5, 114.98], ["M6", 87.5, 114.98], ["M6", 92.5, 114.98], ["M6", 97.5, 114.98], ["M6", 102.5, 114.98], ["M6", 107.5, 114.98], ["M6", 112.5, 114.98], ["M6", 117.5, 114.98], ["M6", 122.5, 114.98], ["M6", 127.5, 114.98], ["M6", 132.5, 114.98], ["M6", 137.5, 114.98], ["M6", 142.5, 114.98], ["M6", 147.5, 114.98], ["M6", 152.5, 114.98], ["M6", 157.5, 114.98], ["M6", 162.5, 114.98], ["M6", 167.5, 114.98], ["M6", 172.5, 114.98], ["M6", 177.5, 114.98], ["M6", 182.5, 114.98], ["M6", 187.5, 114.98], ["M6", 192.5, 114.98],
  ["M6", 2.5, 120.38], ["M6", 7.5, 120.38], ["M6", 12.5, 120.38], ["M6", 17.5, 120.38], ["M6", 22.5, 120.38], ["M6", 27.5, 120.38], ["M6", 32.5, 120.38], ["M6", 37.5, 120.38], ["M6", 42.5, 120.38], ["M6", 47.5, 120.38], ["M6", 52.5, 120.38], ["M6", 57.5, 120.38], ["M6", 62.5, 120.38], ["M6", 67.5, 120.38], ["M6", 72.5, 120.38], ["M6", 77.5, 120.38], ["M6", 82.5, 120.38], ["M6", 87.5, 120.38], ["M6", 92.5, 120.38], ["M6", 97.5, 120.38], ["M6", 102.5, 120.38], ["M6", 107.5, 120.38], ["M6", 112.5, 120.38], ["M6", 117.5, 120.38], ["M6", 122.5, 120.38], ["M6", 127.5, 120.38], ["M6", 132.5, 120.38], ["M6", 137.5, 120.38], ["M6", 142.5, 120.38], ["M6", 147.5, 120.38], ["M6", 152.5, 120.38], ["M6", 157.5, 120.38], ["M6", 162.5, 120.38], ["M6", 167.5, 120.38], ["M6", 172.5, 120.38], ["M6", 177.5, 120.38], ["M6", 182.5, 120.38], ["M6", 187.5, 120.38], ["M6", 192.5, 120.38],
  ["M6", 2.5, 125.78], ["M6", 7.5, 125.78], ["M6", 12.5, 125.78], ["M6", 17.5, 125.78], ["M6", 22.5, 125.78], ["M6", 27.5, 125.78], ["M6", 32.5, 125.78], ["M6", 37.5, 125.78], ["M6", 42.5, 125.78], ["M6", 47.5, 125.78], ["M6", 52.5, 125.78], ["M6", 57.5, 125.78], ["M6", 62.5, 125.78], ["M6", 67.5, 125.78], ["M6", 72.5, 125.78], ["M6", 77.5, 125.78], ["M6", 82.5, 125.78], ["M6", 87.5, 125.78], ["M6", 92.5, 125.78], ["M6", 97.5, 125.78], ["M6", 102.5, 125.78], ["M6", 107.5, 125.78], ["M6", 112.5, 125.78], ["M6", 117.5, 125.78], ["M6", 122.5, 125.78], ["M6", 127.5, 125.78], ["M6", 132.5, 125.78], ["M6", 137.5, 125.78], ["M6", 142.5, 125.78], ["M6", 147.5, 125.78], ["M6", 152.5, 125.78], ["M6", 157.5, 125.78], ["M6", 162.5, 125.78], ["M6", 167.5, 125.78], ["M6", 172.5, 125.78], ["M6", 177.5, 125.78], ["M6", 182.5, 125.78], ["M6", 187.5, 125.78], ["M6", 192.5, 125.78],
  ["M6", 2.5, 131.18], ["M6", 7.5, 131.18], ["M6", 12.5, 131.18], ["M6", 17.5, 131.18], ["M6", 22.5, 131.18], ["M6", 27.5, 131.18], ["M6", 32.5, 131.18], ["M6", 37.5, 131.18], ["M6", 42.5, 131.18], ["M6", 47.5, 131.18], ["M6", 52.5, 131.18], ["M6", 57.5, 131.18], ["M6", 62.5, 131.18], ["M6", 67.5, 131.18], ["M6", 72.5, 131.18], ["M6", 77.5, 131.18], ["M6", 82.5, 131.18], ["M6", 87.5, 131.18], ["M6", 92.5, 131.18], ["M6", 97.5, 131.18], ["M6", 102.5, 131.18], ["M6", 107.5, 131.18], ["M6", 112.5, 131.18], ["M6", 117.5, 131.18], ["M6", 122.5, 131.18], ["M6", 127.5, 131.18], ["M6", 132.5, 131.18], ["M6", 137.5, 131.18], ["M6", 142.5, 131.18], ["M6", 147.5, 131.18], ["M6", 152.5, 131.18], ["M6", 157.5, 131.18], ["M6", 162.5, 131.18], ["M6", 167.5, 131.18], ["M6", 172.5, 131.18], ["M6", 177.5, 131.18], ["M6", 182.5, 131.18], ["M6", 187.5, 131.18], ["M6", 192.5, 131.18],
  ["M6", 2.5, 152.78], ["M6", 7.5, 152.78], ["M6", 12.5, 152.78], ["M6", 17.5, 152.78], ["M6", 22.5, 152.78], ["M6", 27.5, 152.78], ["M6", 32.5, 152.78], ["M6", 37.5, 152.78], ["M6", 42.5, 152.78], ["M6", 47.5, 152.78], ["M6", 52.5, 152.78], ["M6", 57.5, 152.78], ["M6", 62.5, 152.78], ["M6", 67.5, 152.78], ["M6", 72.5, 152.78], ["M6", 77.5, 152.78], ["M6", 82.5, 152.78], ["M6", 87.5, 152.78], ["M6", 92.5, 152.78], ["M6", 97.5, 152.78], ["M6", 102.5, 152.78], ["M6", 107.5, 152.78], ["M6", 112.5, 152.78], ["M6", 117.5, 152.78], ["M6", 122.5, 152.78], ["M6", 127.5, 152.78], ["M6", 132.5, 152.78], ["M6", 137.5, 152.78], ["M6", 142.5, 152.78], ["M6", 147.5, 152.78], ["M6", 152.5, 152.78], ["M6", 157.5, 152.78], ["M6", 162.5, 152.78], ["M6", 167.5, 152.78], ["M6", 172.5, 152.78], ["M6", 177.5, 152.78], ["M6", 182.5, 152.78], ["M6", 187.5, 152.78], ["M6", 192.5, 152.78],
  ["M6", 2.5, 158.18], ["M6", 7.5, 158.18], ["M6", 12.5, 158.18], ["M6", 17.5, 158.18], ["M6", 22.5, 158.18], ["M6", 27.5, 158.18], ["M6", 32.5, 158.18], ["M6", 37.5, 158.18], ["M6", 42.5, 158.18], ["M6", 47.5, 158.18], ["M6", 52.5, 158.18], ["M6", 57.5, 158.18], ["M6", 62.5, 158.18], ["M6", 67.5, 158.18], ["M6", 72.5, 158.18], ["M6", 77.5, 158.18], ["M6", 82.5, 158.18], ["M6", 87.5, 158.18], ["M6", 92.5, 158.18], ["M6", 97.5, 158.18], ["M6", 102.5, 158.18], ["M6", 107.5, 158.18], ["M6", 112.5, 158.18], ["M6", 117.5, 158.18], ["M6", 122.5, 158.18], ["M6", 127.5, 158.18], ["M6", 132.5, 158.18], ["M6", 137.5, 158.18], ["M6", 142.5, 158.18], ["M6", 147.5, 158.18], ["M6", 152.5, 158.18], ["M6", 157.5, 158.18], ["M6", 162.5, 158.18], ["M6", 167.5, 158.18], ["M6", 172.5, 158.18], ["M6", 177.5, 158.18], ["M6", 182.5, 158.18], ["M6", 187.5, 158.18], ["M6", 192.5, 158.18],
  ["M6", 2.5, 163.58], ["M6", 7.5, 163.58], ["M6", 12.5, 163.58], ["M6", 17.5, 163.58], ["M6", 22.5, 163.58], ["M6", 27.5, 163.58], ["M6", 32.5, 163.58], ["M6", 37.5, 163.58], ["M6", 42.5, 163.58], ["M6", 47.5, 163.58], ["M6", 52.5, 163.58], ["M6", 57.5, 163.58], ["M6", 62.5, 163.58], ["M6", 67.5, 163.58], ["M6", 72.5, 163.58], ["M6", 77.5, 163.58], ["M6", 82.5, 163.58], ["M6", 87.5, 163.58], ["M6", 92.5, 163.58], ["M6", 97.5, 163.58], ["M6", 102.5, 163.58], ["M6", 107.5, 163.58], ["M6", 112.5, 163.58], ["M6", 117.5, 163.58], ["M6", 122.5, 163.58], ["M6", 127.5, 163.58], ["M6", 132.5, 163.58], ["M6", 137.5, 163.58], ["M6", 142.5, 163.58], ["M6", 147.5, 163.58], ["M6", 152.5, 163.58], ["M6", 157.5, 163.58], ["M6", 162.5, 163.58], ["M6", 167.5, 163.58], ["M6", 172.5, 163.58], ["M6", 177.5, 163.58], ["M6", 182.5, 163.58], ["M6", 187.5, 163.58], ["M6", 192.5, 163.58],
]
