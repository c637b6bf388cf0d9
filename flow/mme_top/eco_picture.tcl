# run by openroad under QT_QPA_PLATFORM=offscreen: the ECO'd top around the register block, with the
# ECO's new cells in one highlight colour
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

set names {}
set in [open $::env(PICTURE_CELLS)]
while {[gets $in name] >= 0} {
  if {$name eq "" || [regexp {^(FILLER|DECAP|TAP)} $name]} continue
  lappend names $name
}
close $in

# the view: the new cells and a margin of 20 um
set x_min inf
set y_min inf
set x_max -inf
set y_max -inf
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "new cell $name is not in the layout" }
  set box [$inst getBBox]
  set x_min [expr {min($x_min, [ord::dbu_to_microns [$box xMin]])}]
  set y_min [expr {min($y_min, [ord::dbu_to_microns [$box yMin]])}]
  set x_max [expr {max($x_max, [ord::dbu_to_microns [$box xMax]])}]
  set y_max [expr {max($y_max, [ord::dbu_to_microns [$box yMax]])}]
}
set margin 20.0

gui::show {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach name $names { gui::highlight_inst $name 0 }
  save_image -width 1400 -area [list [expr {$x_min - $margin}] [expr {$y_min - $margin}] \
    [expr {$x_max + $margin}] [expr {$y_max + $margin}]] $::env(PICTURE_PNG)
} false
