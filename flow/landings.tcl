# The top's M7 supply straps run upright over the whole cluster, VSS on the offset and VDD half a
# pitch east of it. The partition's supply pins are drawn where these straps cross its M6 straps,
# so every partition column must start on a whole M7 pitch, the row mirrored about x included.
set m7_pitch 5.0
set m7_offset 2.5
set m7_width 0.544
set m7_first [dict create VSS $m7_offset VDD [expr {$m7_offset + $m7_pitch / 2.0}]]
