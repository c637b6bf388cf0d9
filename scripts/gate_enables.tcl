# Which top inputs reach a clock gate's enable (ENA) or test enable (SE) through logic alone, on the
# netlists of the whole cluster. Every such path is listed; one that remains in functional mode,
# with scan enable and test mode held low, fails the check.
set check gate_enables
set platform $::env(FLOW_HOME)/platforms/asap7

proc give_up {text} {
  puts "$::check: $text"
  exit 2
}

foreach name {TOP_NETLIST PART_NETLIST} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} { give_up "no netlist in $name" }
}

# the slow corner's libraries, every threshold voltage
foreach family {INVBUF SIMPLE AO OA SEQ} {
  foreach vt {RVT LVT SLVT} {
    set lib [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_{211120,220122,220123}.lib*]
    if {[llength $lib] != 1} { give_up "no single $family $vt library at SS" }
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design mme_top

set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates] < 8} { give_up "found [llength $gates] clock gates, fewer than one a partition" }
puts "$check: [llength $gates] clock gates, [llength [all_inputs]] inputs"

proc reached_gates {trace} {
  set found {}
  foreach port [all_inputs] {
    foreach pin [get_fanout -from $port -flat -endpoints_only -trace_arcs $trace] {
      if {[get_property $pin is_port]} continue
      if {![string match ICG* [get_property [get_property $pin instance] ref_name]]} continue
      set role [get_property [get_property $pin liberty_port] name]
      if {$role ni {ENA SE}} continue
      dict lappend found [list [get_full_name $port] $role] [get_full_name $pin]
    }
  }
  return $found
}

# every arc, constants and disabled arcs included, for the list
set any [reached_gates all]

# functional mode, which holds scan enable and test mode low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set functional [reached_gates timing]

set failures 0
foreach key [lsort [dict keys $any]] {
  lassign $key name role
  set pins [lsort -unique [dict get $any $key]]
  if {[dict exists $functional $key]} {
    set verdict FAIL
    incr failures
  } elseif {$name eq "scan_en" && $role eq "SE"} {
    set verdict "test enable"
  } else {
    set verdict "test mode only"
  }
  puts [format "%-12s %-3s %5d  %-14s %s%s" $name $role [llength $pins] $verdict \
    [join [lrange $pins 0 1] " "] [expr {[llength $pins] > 2 ? " ..." : ""}]]
}
foreach key [dict keys $functional] {
  if {![dict exists $any $key]} { give_up "functional trace found [join $key] that the full trace missed" }
}

if {$failures} {
  puts "$check: FAIL, $failures inputs reach a clock gate's enable in functional mode"
  exit 1
}
puts "$check: pass, no input reaches a clock gate's enable in functional mode"
