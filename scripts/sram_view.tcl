#!/usr/bin/env tclsh
# usage: tclsh scripts/sram_view.tcl IN.lib OUT.lib
#
# Power and IR count each SRAM at 2.5 mW, reading every cycle, through the
# sign-off setting power.macro_mw. The kit's view also charges 1.345 pJ on
# each clock edge and its own leakage, which would be counted on top, so this
# copy drops every internal_power group and zeroes the leakage. Timing is
# left as it is.

lassign $argv source_path target_path
if {$source_path eq "" || $target_path eq ""} {
  puts stderr "usage: sram_view.tcl IN.lib OUT.lib"
  exit 2
}

set handle [open $source_path r]
set text [read $handle]
close $handle

# drop internal_power groups
set kept ""
set position 0
set removed 0
while {[regexp -indices -start $position {internal_power\s*\(\s*\)\s*\{} $text match]} {
  lassign $match first last
  append kept [string range $text $position [expr {$first - 1}]]
  set depth 1
  set cursor [expr {$last + 1}]
  while {$depth > 0} {
    if {$cursor >= [string length $text]} {
      puts stderr "sram_view: unbalanced braces in $source_path"
      exit 1
    }
    set character [string index $text $cursor]
    if {$character eq "\{"} {
      incr depth
    } elseif {$character eq "\}"} {
      incr depth -1
    }
    incr cursor
  }
  set position $cursor
  incr removed
}
append kept [string range $text $position end]

# zero the leakage
set leakage_lines [regsub -all {(?n)^\s*cell_leakage_power\s*:\s*[0-9.eE+-]+\s*;} $kept {    cell_leakage_power : 0 ;} kept]

# checks
if {$removed == 0 || $leakage_lines != 1} {
  puts stderr "sram_view: expected internal_power groups and one leakage figure in $source_path, found $removed and $leakage_lines"
  exit 1
}
if {[regexp {internal_power|rise_power|fall_power} $kept]} {
  puts stderr "sram_view: power tables left in $target_path"
  exit 1
}
set timing_before [regexp -all {timing\s*\(\s*\)} $text]
set timing_after [regexp -all {timing\s*\(\s*\)} $kept]
if {$timing_before != $timing_after || $timing_after == 0} {
  puts stderr "sram_view: timing groups changed ($timing_before to $timing_after)"
  exit 1
}

file mkdir [file dirname $target_path]
set handle [open $target_path w]
puts -nonewline $handle $kept
close $handle
puts "sram_view: $removed power groups removed, $timing_after timing groups kept"
