# Sign-off reads the late clock at the fill input registers 8 to 9 ps later at the fast corner than
# the routed repair's extraction does, and gives a port's reference register no reconvergence
# credit, so fill inputs that met hold here by 5 ps missed by 2 to 4 ps there. A hold buffer adds
# some 12 ps there and 30 ps at the slow corner, more than most of their setup slack allows, and a
# hold margin of 12 ps on all paths took their setup to -11 ps. Cells on input paths that meet
# hold by less than the aim here therefore move to a slower threshold voltage, one step at a time,
# while their setup slack stays above the floor. The footprint stays, so no wire changes.
set hold_aim 11.0
set setup_floor 3.0
set slower {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}
set inputs [get_ports {job_* fill_* res_ready}]

set refused {}
for {set round 1} {$round <= 12} {incr round} {
  set touched {}
  set moved 0
  set ends [find_timing_paths -from $inputs -path_delay min -slack_max $hold_aim -group_path_count 2000 -endpoint_path_count 1]
  foreach end $ends {
    set best ""
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
      set cell [get_cells -of_objects $pin]
      set name [get_property $cell ref_name]
      if {[get_property $cell is_sequential] || [dict exists $touched [get_full_name $cell]] || [dict exists $refused [get_full_name $cell]]} continue
      foreach {from to} $slower {
        if {![string match *$from $name]} continue
        if {[get_property $pin slack_max] < $setup_floor} continue
        set best [list $cell $pin $name [string range $name 0 end-[string length $from]]$to]
        break
      }
      if {$best ne ""} break
    }
    if {$best eq ""} continue

    # a swap that takes the cell's setup slack under the floor is taken back
    lassign $best cell pin name master
    replace_cell $cell [lindex [get_lib_cells */$master] 0]
    if {[get_property $pin slack_max] < $setup_floor} {
      replace_cell $cell [lindex [get_lib_cells */$name] 0]
      dict set refused [get_full_name $cell] $name
      continue
    }
    dict set touched [get_full_name $cell] $master
    incr moved
  }
  utl::info FLW 84 "Port hold round $round: [llength $ends] input paths under $hold_aim ps, $moved cells to a slower threshold voltage."
  if {!$moved} break
}

# Inputs with no cell left to slow get a buffer before their register, where the setup slack can
# pay for it at the slow corner. The new cells are placed and their nets routed at once.
set buffer_setup 45.0
set loads {}
foreach end [find_timing_paths -from $inputs -path_delay min -slack_max $hold_aim -group_path_count 2000 -endpoint_path_count 1] {
  set pin [get_property $end endpoint]
  if {[get_property $pin slack_max] >= $buffer_setup} { lappend loads $pin }
}
if {[llength $loads]} {
  follow_edits
  foreach pin $loads {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name port_hold -net_name port_hold
  }
  follow_edits -detailed -extract_args [list -ext_model_file $::env(RCX_RULES) -exact]
  global_route -end_incremental
}
utl::info FLW 85 "Port hold: [llength $loads] buffers before input registers."
report_worst_slack -max
report_worst_slack -min
