# The scan chains of the routed top, as the ECO's target netlist must repeat them: each chain is
# walked back from its scan_out port through the flops' scan inputs, across hold buffers, to a
# partition's scan_out pin or a scan_in port. Each clk flop also gets the leaf net of its clock and
# whether a clock gate sits above it.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]

# the cell, pin or port that a net carries, seen through buffers
proc scan_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set driver NULL
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq "NULL"} {
      utl::error FLW 120 "Net [$net getName] on a scan path has no driver."
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} { return [list flop [$inst getName]] }
    if {[[$inst getMaster] isBlock]} { return [list pin "[$inst getName]/[[$driver getMTerm] getName]"] }
    if {![regexp {^(BUF|HB)} $master]} {
      utl::error FLW 121 "Cell [$inst getName] ($master) on a scan path is no buffer."
    }
    set net [[$inst findITerm A] getNet]
  }
  utl::error FLW 122 "A scan path is deeper than 64 buffers."
}

# the clock port behind a leaf, and whether a gate is on the way
proc clock_gated {net} {
  set gated 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { return [list [$bterm getName] $gated] }
    set driver NULL
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq "NULL"} { return [list none $gated] }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input ne "NULL"} { set gated 1 } else { set input [$inst findITerm A] }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return [list none $gated] }
    set net [$input getNet]
  }
  return [list none $gated]
}

set out [open $::env(ECO_SCAN) w]
set walked 0
for {set chain 0} {$chain < 34} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set source [scan_source [$port getNet]]
  puts $out [join [list port "scan_out\[$chain\]" {*}$source] \t]
  set position 0
  while {[lindex $source 0] eq "flop"} {
    set inst [$block findInst [lindex $source 1]]
    set previous [scan_source [[$inst findITerm SI] getNet]]
    lassign [$inst getLocation] x y
    set leaf [[$inst findITerm CLK] getNet]
    lassign [clock_gated $leaf] root gated
    puts $out [join [list flop [$inst getName] [[$inst getMaster] getName] $chain $position \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$leaf getName] $root $gated {*}$previous] \t]
    set source $previous
    incr position
    incr walked
  }
}

# the partitions' scan inputs
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match scan_in* $pin]} continue
    puts $out [join [list block_pin "[$inst getName]/$pin" {*}[scan_source [$iterm getNet]]] \t]
  }
}
close $out

set flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr flops }
}
if {$walked != $flops} {
  utl::error FLW 123 "The chains hold $walked of the top's $flops scan flops."
}
utl::info FLW 124 "Scan: $walked flops on 34 chains written to $::env(ECO_SCAN)."
