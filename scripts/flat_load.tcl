# the whole cluster for the timer: the top's netlist linked with the partition's in all eight
# instances, each level with its own parasitics, at the corner in $corner
set platform $::env(FLOW_HOME)/platforms/asap7
set partitions {u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7}

proc give_up {text} {
  puts "$::check: $text"
  exit 2
}

foreach name {TOP_NETLIST PART_NETLIST TOP_SPEF PART_SPEF SEQ_LIBS} {
  if {![info exists ::env($name)]} { give_up "$name is not set" }
}
foreach name {TOP_NETLIST PART_NETLIST TOP_SPEF PART_SPEF} {
  if {![file readable $::env($name)]} { give_up "$name $::env($name) is missing" }
}

# libraries of the corner, every threshold voltage. The sequential ones come from SEQ_LIBS, copies
# in which a clock gate held open by its test enable still passes the rising edge; the kit's own
# disable that arc, which would leave every gated register untimed in shift.
foreach family {INVBUF SIMPLE AO OA} {
  foreach vt {RVT LVT SLVT} {
    # the releases that the flow and sign-off read; the fast corner also ships a later SIMPLE set
    set lib [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_{211120,220122}.lib*]
    if {[llength $lib] != 1} { give_up "no single $family $vt library at $corner" }
    read_liberty $lib
  }
}
foreach vt {RVT LVT SLVT} {
  set lib $::env(SEQ_LIBS)/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  if {![file readable $lib]} { give_up "no $lib" }
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design mme_top

# parasitics of each level, the partition's once for every instance
read_spef $::env(TOP_SPEF)
foreach instance $partitions {
  if {![llength [get_cells $instance]]} { give_up "no instance $instance in the top's netlist" }
  read_spef -path $instance $::env(PART_SPEF)
}

# every driver with a load must have parasitics, or the figures are no better than estimates.
# Unused inputs and the carry outputs that nothing reads have no wire to annotate.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  puts $annotation
  give_up "report_parasitic_annotation gave no count of unannotated drivers"
}
set unannotated {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
  set driver [get_pins -quiet $name]
  if {![llength $driver]} { set driver [get_ports -quiet $name] }
  if {![llength $driver]} { give_up "unannotated driver $name is neither a pin nor a port" }
  set net [get_nets -quiet -of_objects $driver]
  if {![llength $net]} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] || [llength $outputs]} { lappend unannotated $name }
}
puts "[llength $unannotated] drivers with loads lack parasitics[expr {[llength $unannotated] ? ", such as [lrange $unannotated 0 4]" : ""}]"
