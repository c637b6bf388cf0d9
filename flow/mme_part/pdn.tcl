source [file join [file dirname [info script]] .. corridors.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# M6 corridors, kept as routing blockages so that the router, the grid and the abstract all leave them
set m6 [$tech findLayer M6]
foreach corridor [m6_corridors 0 [ord::dbu_to_microns [$die yMax]]] {
  lassign $corridor low high
  odb::dbObstruction_create $block $m6 [$die xMin] [ord::microns_to_dbu $low] [$die xMax] [ord::microns_to_dbu $high]
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6; the top joins the M6 straps from its M7
# Pins on M6 carry the straps to the block's edges. supply_pins.tcl then replaces the whole-strap pin
# shapes by one at each landing.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the banks' supply pins are M4 bars across their width, reached from the M5 straps above them
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
define_pdn_grid -name banks -macro -cells fakeram_256x64 -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid banks -layers {M4 M5}
