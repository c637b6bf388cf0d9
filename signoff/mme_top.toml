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
