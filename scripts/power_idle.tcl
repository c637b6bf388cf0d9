set run $::env(POWER_RUN)
set out $::env(POWER_OUT)
file mkdir $out

# the sign-off's power session is read, never run, because it writes into the run folder
set session [open $run/power/power.tcl]
set text [read $session]
close $session
if {![regexp {set ::so::libs \[list ([^\]]*)\]} $text -> libs]
    || ![regexp {set ::so::odb "([^"]+)"} $text -> odb]
    || ![regexp {set ::so::spef "([^"]+)"} $text -> spef]
    || ![regexp {set ::so::annotate "([^"]+)"} $text -> annotate]} {
    puts "Error: $run/power/power.tcl names no libraries, database, SPEF or activity"
    exit 1
}

# views
foreach lib $libs { read_liberty $lib }
read_db $odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc
set design [[ord::get_db_block] getName]

# clocks
create_clock -name clk -period 0.943 [get_ports clk]
if {[llength [get_ports -quiet hclk]]} {
    create_clock -name hclk -period 2.5 [get_ports hclk]
}
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {scan_en test_mode}]

# The macros' Liberty views time their outputs from clk through combinational arcs, so the
# timer would carry the clock into the logic they drive. Timing through their outputs is
# disabled to stop it there. Disabling the arcs from clk instead crashed the power update.
set macro_outputs {}
foreach cell [get_cells *] {
    if {![string match *_ASAP7_75t_* [get_property $cell ref_name]]} {
        lappend macro_outputs {*}[get_pins -of_objects $cell -filter {direction == output}]
    }
}
set_disable_timing $macro_outputs
puts "MACRO OUTPUTS [llength $macro_outputs]"

proc plain {object} { string map {\\ {}} [get_full_name $object] }

# clock cells
set clock_cells [open $out/clock_cells.txt w]
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
    if {[llength [get_property $pin clocks]]} {
        set name [plain [$pin instance]]
        if {![info exists is_clock($name)]} {
            set is_clock($name) [$pin instance]
            puts $clock_cells $name
        }
    }
}
close $clock_cells
puts "CLOCK CELLS [array size is_clock]"

# fill and job input registers
set first {}
set gate_of {}
if {$design eq "mme_top"} {
    set ports [get_ports -quiet {fill_* job_*} -filter {direction == input}]
    puts "G5 PORTS [llength $ports]: [lsort [lmap port $ports { get_full_name $port }]]"
    foreach reg [all_registers -cells] { set is_register([plain $reg]) 1 }
    set other_ends 0
    foreach pin [get_fanout -from $ports -endpoints_only -flat] {
        set inst [plain [$pin instance]]
        if {[info exists is_register($inst)] && [get_property $pin lib_pin_name] eq "D"} {
            if {![info exists seen($inst)]} { set seen($inst) [$pin instance]; lappend first $inst }
        } else {
            incr other_ends
        }
    }
    puts "G5 REGISTERS [llength $first], other endpoints $other_ends"
}

proc driver {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { return "" }
    return [get_pins -quiet -of_objects $net -filter {direction == output}]
}

proc clock_path {reg} {
    global is_clock
    set path {}
    set pin [get_pins -of_objects $reg -filter {lib_pin_name == CLK}]
    while {1} {
        set source [driver $pin]
        if {$source eq ""} break
        set cell [plain [$source instance]]
        if {![info exists is_clock($cell)]} break
        lappend path $cell
        set pin [get_pins -of_objects [$source instance] -filter {direction == input && lib_pin_name != ENA && lib_pin_name != SE}]
        if {[llength $pin] != 1} break
    }
    return $path
}

foreach name $first {
    set path [clock_path $seen($name)]
    set clock_path_of($name) $path
    foreach cell $path {
        if {[string match ICG* [get_property $is_clock($cell) ref_name]]} {
            dict set gate_of $name $cell
            break
        }
    }
}
set open_gates [lsort -unique [dict values $gate_of]]

proc write_table {file} {
    global idle
    set table [open $file w]
    puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    set total 0.0
    set scene [sta::cmd_scene]
    foreach inst [sta::network_leaf_instances] {
        set power [sta::instance_power $inst $scene]
        set idle([plain $inst]) $power
        set total [expr {$total + [lindex $power 3]}]
        puts $table [join [list [plain $inst] [get_property $inst ref_name] {*}$power] \t]
    }
    close $table
    return [expr {$total * 1e3}]
}

proc write_summary {file design total} {
    set summary [open $file w]
    puts $summary [format {{"name": "%s", "figures": {"power_mw": %.9g}}} $design $total]
    close $summary
}

# idle with every gate open
set clock_ports [lmap port [get_ports -quiet {clk hclk}] { get_full_name $port }]
set data_ports {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} { lappend data_ports $port }
}
set_power_activity -global -activity 0 -duty 0.5
set_power_activity -input_ports $data_ports -activity 0 -duty 0.5
report_power -digits 6
set total [write_table $out/idle_open_instances.tsv]
write_summary $out/idle_open.json $design $total
puts [format "IDLE OPEN %s %.4f mW" $design $total]

# clock pins at the workload
# A register's idle internal power is its clock pin's, at the full clock rate. Scaling it by the
# workload's density on that pin gives the clock pin's share of the workload figure.
set activity [open $annotate]
while {[gets $activity line] >= 0} {
    if {[regexp {^set "::so::activity\((.*)\.CLK\)" \{(\S+) (\S+)\}} $line -> owner density duty]} {
        set clock_density([string map {\\ {}} $owner]) $density
    }
}
close $activity
set pins [open $out/clock_pins.tsv w]
puts $pins "instance\tcell\tidle_internal_w\tworkload_density\tworkload_clock_pin_w"
set registers 0
set missing 0
foreach reg [all_registers -cells] {
    set name [plain $reg]
    if {![info exists clock_density($name)]} { incr missing; continue }
    set internal [lindex $idle($name) 0]
    set clock [lindex [get_property [get_pins -of_objects $reg -filter {lib_pin_name == CLK}] clocks] 0]
    set rate [expr {2.0 / ([get_property $clock period] * 1e-9)}]
    puts $pins [join [list $name [get_property $reg ref_name] $internal $clock_density($name) \
        [expr {$internal * $clock_density($name) / $rate}]] \t]
    incr registers
}
close $pins
puts "CLOCK PINS $registers registers, $missing without a workload density"
if {$missing} { puts "Error: $missing registers have no clock pin density in $annotate"; exit 1 }

# idle with the gates closed
# The enables of the gates in front of the fill and job input registers stay high, because
# they follow the inputs' registered ready, which is high while the cluster waits.
unset_power_activity -global
set_power_activity -input -activity 0 -duty 0.5
set open 0
set closed 0
foreach gate [get_cells -quiet * -filter {ref_name =~ ICG*}] {
    set enable [get_pins -of_objects $gate -filter {lib_pin_name == ENA}]
    if {[plain $gate] in $open_gates} {
        set_power_activity -pins $enable -activity 0 -duty 1
        incr open
    } else {
        set_power_activity -pins $enable -activity 0 -duty 0
        incr closed
    }
}
report_power -digits 6
set total [write_table $out/idle_instances.tsv]
write_summary $out/idle.json $design $total
puts [format "IDLE %s %.4f mW, %d gates open, %d closed" $design $total $open $closed]
set gclk_rates {}
foreach gate [get_cells -quiet * -filter {ref_name =~ ICG*}] {
    set density [lindex [get_property [get_pins -of_objects $gate -filter {lib_pin_name == GCLK}] activity] 0]
    dict incr gclk_rates [format %.3g $density]
}
puts "GATED CLOCK DENSITIES $gclk_rates"

if {$design ne "mme_top"} { puts "SCRIPT FINISHED"; exit 0 }

proc sinks {cell} {
    global sink_count is_clock
    if {[info exists sink_count($cell)]} { return $sink_count($cell) }
    set count 0
    foreach out [get_pins -of_objects $is_clock($cell) -filter {direction == output}] {
        set net [get_nets -quiet -of_objects $out]
        if {$net eq ""} continue
        foreach load [get_pins -quiet -of_objects $net -filter {direction == input}] {
            set owner [plain [$load instance]]
            if {[info exists is_clock($owner)]} {
                incr count [sinks $owner]
            } else {
                incr count
            }
        }
    }
    set sink_count($cell) $count
    return $count
}

# G5 registers
# Each clock cell's idle power is split evenly over the clock pins below it, registers and
# partitions alike, because pin loads are not weighed.
set g5 [open $out/g5_registers.tsv w]
puts $g5 "instance\tcell\tgate\tinternal_w\tswitching_w\tleakage_w\ttree_share_w"
set sums {0.0 0.0 0.0 0.0}
foreach name $first {
    set share 0.0
    foreach cell $clock_path_of($name) {
        set share [expr {$share + [lindex $idle($cell) 3] / [sinks $cell]}]
    }
    set gate [expr {[dict exists $gate_of $name] ? [dict get $gate_of $name] : ""}]
    if {$gate ne ""} { dict incr behind $gate }
    lassign $idle($name) internal switching leakage
    puts $g5 [join [list $name [get_property $seen($name) ref_name] $gate $internal $switching $leakage $share] \t]
    set sums [lmap sum $sums value [list $internal $switching $leakage $share] { expr {$sum + $value} }]
}
close $g5
lassign $sums internal switching leakage share
puts [format "G5 %d registers, %d behind a clock gate" [llength $first] [dict size $gate_of]]
if {[info exists behind]} {
    dict for {gate count} $behind { puts "G5 GATE $gate $count registers" }
}
puts [format "G5 IDLE internal %.4f switching %.4f leakage %.4f mW, registers %.4f mW, clock tree share %.4f mW, together %.4f mW" \
    [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] \
    [expr {($internal + $switching + $leakage) * 1e3}] [expr {$share * 1e3}] \
    [expr {($internal + $switching + $leakage + $share) * 1e3}]]
puts "SCRIPT FINISHED"
