# stops with an error on the first fault
read_db $::env(CHECK_ODB)

set loose {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} { lappend loose "[$inst getName]/[[$iterm getMTerm] getName]" }
  }
}
if {[llength $loose]} {
  utl::error FLW 50 "[llength $loose] supply pins are not on their net, such as [lindex $loose 0]."
}

check_power_grid -net VDD
check_power_grid -net VSS
utl::info FLW 51 "Supply: every cell is on VDD and VSS, and both grids are connected."
