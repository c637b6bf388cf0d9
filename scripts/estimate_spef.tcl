# wire estimates of a placed level, for flat timing before extraction
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_RVT_SS_*.lib* $platform/lib/NLDM/asap7sc7p5t_SEQ_*VT_SS_*.lib] { read_liberty $lib }
foreach lib $::env(MACRO_LIBS) { read_liberty $lib }
read_def $::env(DEF)

source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $::env(SPEF)
write_verilog $::env(NETLIST)
