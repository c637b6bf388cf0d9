source [file join [file dirname [info script]] .. corridors.tcl]
source [file join [file dirname [info script]] geometry.tcl]
source [file join [file dirname [info script]] .. landings.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# M6 corridors across the whole cluster: those of both partition rows, which the channels continue,
# and the spine's own
set m6 [$tech findLayer M6]
set bands [concat \
  [m6_corridors 0 $height] \
  [m6_corridors $height [expr {$height + $spine}]] \
  [m6_corridors [expr {$height + $spine}] [expr {2 * $height + $spine}]]]
foreach corridor $bands {
  lassign $corridor low high
  odb::dbObstruction_create $block $m6 [$die xMin] [ord::microns_to_dbu $low] [$die xMax] [ord::microns_to_dbu $high]
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# the spine: rails on M1 and M2 and straps on M5 and M6, as in the partitions; M7 straps run over
# the whole cluster on a pitch that divides the column pitch, and M8 and M9 carry the
# supply from the bumps
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5
# M7 stands on a 5-um pitch: on 10 um the VSS drop read 2.25% at the node where the partitions'
# current is taken (the M6 straps of the partitions are fed only where M7 crosses them)
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset $m7_offset
# M8 and M9 are the widest straps the rules allow (2 um) at their spacing, in VDD and VSS pairs on a
# 6-um pitch, so that two thirds of both layers carry the supply. Straps 1.6 um wide on a 25-um
# pitch dropped over 4% of the supply on each rail. Every 16-um bump pad then covers at least two
# M9 straps of each net.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's V6 and V8 arrays stand closer than the rules allow at the default cut pitch
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# the partitions' grids end in M6 straps, which the M7 straps cross
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
define_pdn_grid -name partitions -macro -cells mme_part -halo [list 0 $halo_y 0 $halo_y]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
