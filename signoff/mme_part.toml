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

