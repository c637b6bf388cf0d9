# The ECO's target netlist: the patched RTL's synthesized netlist with the released top's scan.
# Every flop becomes the scan flop that the routed top holds under its name, on the same chain
# links, so that only the patch's logic differs from the routed database. New flops get their
# scan input in the ECO stage, once they are placed.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_verilog $::env(ECO_NETLIST)
link_design $::env(DESIGN_NAME)

set db [ord::get_db]
set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

# the routed top's chains
set flops [dict create]
set ports [dict create]
set block_pins [dict create]
set in [open $::env(ECO_SCAN)]
while {[gets $in line] >= 0} {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    flop {
      lassign $fields kind name master chain position x y leaf root gated
      dict set flops $name [dict create master $master chain $chain position $position x $x y $y \
        root $root source [lrange $fields 10 11]]
    }
    port { dict set ports [lindex $fields 1] [lrange $fields 2 3] }
    block_pin { dict set block_pins [lindex $fields 1] [lrange $fields 2 3] }
  }
}
close $in

# the net that a chain source names here, made where nothing drives it yet
proc source_net {source} {
  set block [ord::get_db_block]
  lassign $source kind name
  switch $kind {
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} { utl::error FLW 130 "Port $name is missing." }
      set net [$bterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
      }
      return $net
    }
    flop { set iterm [[$block findInst $name] findITerm QN] }
    pin {
      set inst [$block findInst [file dirname $name]]
      set iterm [$inst findITerm [file tail $name]]
    }
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[string map {/ .} $name].scan"]
    $iterm connect $net
  }
  return $net
}

# Synthesis names a flop after its register and the kind of flop it inferred ($_DFF_P_,
# $_SDFF_PP0_), and the kind can change where the patch changes the logic around a register: such a
# flop takes the routed top's name of its register here, so that the two pair, and the ECO stage
# gives it the synthesized name back.
proc register_name {name} {
  regsub {\$_[A-Z0-9]+_[A-Z0-9]*_?$} $name {} base
  return $base
}
set routed_names [dict create]
dict for {name flop} $flops {
  dict lappend routed_names [register_name $name] $name
}
set renames [open $::env(ECO_RENAMES) w]

# flops to scan flops: odb swaps no masters of other pin counts, so each is rebuilt
set added {}
set renamed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} continue
  set name [$inst getName]
  set base [register_name $name]
  if {![dict exists $flops $name] && [dict exists $routed_names $base]} {
    set routed [dict get $routed_names $base]
    if {[llength $routed] == 1 && [$block findInst [lindex $routed 0]] eq "NULL"} {
      utl::info FLW 135 "Flop $name takes the routed name [lindex $routed 0]."
      puts $renames "$name\t[lindex $routed 0]"
      set name [lindex $routed 0]
      incr renamed
    }
  }
  if {[dict exists $flops $name]} {
    set scan_master [dict get $flops $name master]
  } else {
    set scan_master SDFHx${drive}_ASAP7_75t_$vt
    lappend added $name
  }
  $inst rename $name.plain
  set scan [odb::dbInst_create $block [$db findMaster $scan_master] $name]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $scan_en
  odb::dbInst_destroy $inst
}
close $renames
set missing {}
foreach name [dict keys $flops] {
  if {[$block findInst $name] eq "NULL"} { lappend missing $name }
}
if {[llength $missing]} {
  utl::error FLW 131 "[llength $missing] flops of the routed top are not in the new netlist, such as [lindex $missing 0]."
}

# the scan_out ports leave the partitions' pins for the chains' last flops
dict for {port source} $ports {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  $bterm disconnect
  if {$net ne "NULL" && [$net getName] eq $port} { $net rename "[string map {[ . ] {}} $port].join" }
  set target [source_net $source]
  if {[llength [$target getBTerms]]} {
    utl::error FLW 132 "Port $port would share a net with another port."
  }
  $bterm connect $target
}

# the partitions' scan inputs, as routed
dict for {pin source} $block_pins {
  set iterm [[$block findInst [file dirname $pin]] findITerm [file tail $pin]]
  set net [source_net $source]
  if {[$iterm getNet] ne $net} {
    $iterm disconnect
    $iterm connect $net
  }
}

# the routed links
dict for {name flop} $flops {
  [[$block findInst $name] findITerm SI] connect [source_net [dict get $flop source]]
}

# unread scan nets of the synthesized netlist
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
}

write_verilog $::env(ECO_TARGET)
utl::info FLW 134 "Target netlist: [dict size $flops] flops as routed, [llength $added] new: [join $added {, }]."
