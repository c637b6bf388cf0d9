# run by openroad under QT_QPA_PLATFORM=offscreen
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width 1400 $::env(PICTURE_PNG)
} false
