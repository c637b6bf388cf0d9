foreach name {PLATFORM_DIR PART_LEF DEF NET POWER_TABLE PART_POWER SOURCES OUT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ir_landings: FAIL $name is not set"
    exit 2
  }
}
set net_name $::env(NET)
set out_dir $::env(OUT_DIR)
set supply [expr {[info exists ::env(SUPPLY)] ? $::env(SUPPLY) : 0.7}]
file mkdir $out_dir

if {[catch {

# libraries and the top's layout
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach variant {L R SL SRAM} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${variant}_1x_220121a.lef
}
read_lef $::env(PLATFORM_DIR)/lef/fakeram_256x64.lef
read_lef $::env(PART_LEF)
read_def $::env(DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [$block findNet $net_name]
if {$net eq "NULL"} { error "the layout has no net $net_name" }

# a partition LEF cut per landing may name each piece as a pin of its own
add_global_connection -net VDD -pin_pattern {^VDD(_L[0-9]+)?$} -power
add_global_connection -net VSS -pin_pattern {^VSS(_L[0-9]+)?$} -ground
global_connect

# layer resistance
# The platform's RC script gives kilo-ohms per micron at the minimum width, which the solver takes
# per square, and it stops at M7 and V8. M8 and M9 take M7's sheet value and V9 takes V8's, as in
# the sign-off's analysis, although the extraction rules give M8 and M9 11 to 16% less.
set units [$tech getDbUnitsPerMicron]
set ohms {}
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc_file] \n] {
  if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohm_per_um]} {
    set width [expr {[[$tech findLayer $layer] getWidth] / double($units)}]
    dict set ohms $layer [expr {1000.0 * $kohm_per_um * $width}]
  } elseif {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohm]} {
    dict set ohms $layer [expr {1000.0 * $kohm}]
  }
}
close $rc_file
foreach {layer like} {M8 M7 M9 M7 V9 V8} {
  if {![dict exists $ohms $layer]} { dict set ohms $layer [dict get $ohms $like] }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9} {
  if {![dict exists $ohms $layer]} { error "no resistance for $layer" }
  [$tech findLayer $layer] setResistance [dict get $ohms $layer]
  puts [format "ir_landings: resistance %s %.4f %s" $layer [dict get $ohms $layer] \
    [expr {[string match V* $layer] ? "ohm per cut" : "ohm per square"}]]
}

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# instance power: the top's own cells from the sign-off power table, each partition its own total
set names {}
foreach inst [$block getInsts] {
  dict set names [string map {\\ {}} [$inst getName]] [$inst getName]
}
set table [open $::env(POWER_TABLE)]
gets $table header
if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] end] ne "total_w"} {
  error "$::env(POWER_TABLE) has no instance and total_w columns"
}
set top_watts 0.0
set top_cells 0
while {[gets $table line] >= 0} {
  set fields [split $line \t]
  set name [lindex $fields 0]
  set watts [lindex $fields end]
  if {![string is double -strict $watts]} { error "$::env(POWER_TABLE): no power in '$line'" }
  if {[lindex $fields 1] eq "mme_part" || $watts <= 0} { continue }
  if {![dict exists $names $name]} { error "$::env(POWER_TABLE) names $name, which the layout lacks" }
  set_pdnsim_inst_power -inst [dict get $names $name] -power $watts
  set top_watts [expr {$top_watts + $watts}]
  incr top_cells
}
close $table
set partitions 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mme_part"} {
    set_pdnsim_inst_power -inst [$inst getName] -power $::env(PART_POWER)
    incr partitions
  }
}
if {!$partitions} { error "the layout places no mme_part" }
puts [format "ir_landings: power %.4f mW in %d top cells, %d partitions at %.4f mW" \
  [expr {1e3 * $top_watts}] $top_cells $partitions [expr {1e3 * $::env(PART_POWER)}]]

# sources at the bumps
# Every pin of the net would be a source, so the DEF's full-height M9 pins are kept as stripes and a
# pin of the bump points alone takes their place.
set points {}
set toml [open $::env(SOURCES)]
set inside 0
foreach line [split [read $toml] \n] {
  if {[regexp "^sources\\.$net_name\\s*=" $line]} { set inside 1; continue }
  if {!$inside} { continue }
  if {[regexp {^\s*\]} $line]} { break }
  if {[regexp {\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $line -> layer x y]} {
    lappend points [list $layer $x $y]
  } elseif {[string trim $line] ne ""} {
    error "$::env(SOURCES): cannot read '$line'"
  }
}
close $toml
if {![llength $points]} { error "$::env(SOURCES) lists no source of $net_name" }

set stripes [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $stripes [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} { set port [odb::dbBTerm_create $net ${net_name}_bumps] }
set bumps [odb::dbBPin_create $port]
# a 2-um box around each point, the width of an M9 strap
set half $units
foreach point $points {
  lassign $point layer x y
  set x [expr {round($x * $units)}]
  set y [expr {round($y * $units)}]
  odb::dbBox_create $bumps [$tech findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
}
$bumps setPlacementStatus FIRM
puts "ir_landings: [llength $points] source points of $net_name"

analyze_power_grid -net $net_name -voltage_file $out_dir/$net_name.voltage.csv \
  -enable_em -em_outfile $out_dir/$net_name.current.csv

} message]} {
  puts "ir_landings: FAIL $message"
  exit 1
}
puts "ir_landings: done $net_name"
