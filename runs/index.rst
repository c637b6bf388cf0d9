Runs
====

Every run that decided something has a record of its own in this folder.
Slack is in ps, at the slow corner for setup and with the hold figure of
the stage (ideal clocks before the clock tree). Area is that of the cells,
taps and macros in um2, and utilization is that area over the core. A
commit followed by + is the working tree on that commit. In the DRC
column, yes marks markers of rules that sign-off judges; a run stopped
before its verdict says so in its record.

=====================  ========  ========  ==========  ======  =====  ======  ========  ===  =======  ===========
run                    commit    level     stage       WNS     TNS    hold    overflow  DRC  area     utilization
=====================  ========  ========  ==========  ======  =====  ======  ========  ===  =======  ===========
trial_synthesis        61e8720   mme_part  synthesis   +1      0      --      --        --   15,285   --
place_outline (trial)  a1b6bad   mme_part  placement   +18.9   0      +20.8   --        --   17,136   60.7%
place_outline          a1b6bad+  mme_part  placement   +17.9   0      +19.2   --        --   17,153   53.1%
top_place_outline 1    a1b6bad+  mme_top   placement   -87.6   -928   +29.6   --        --   269,539  80.2%
top_place_outline 2    a1b6bad+  mme_top   placement   +54.5   0      +24.1   --        --   269,551  80.2%
clock_tree (first)     a1b6bad+  mme_part  clock tree  +2.3    0      +9.3    --        --   18,099   56.0%
clock_tree (second)    a1b6bad+  mme_part  clock tree  -0.2    -0.2   +9.9    --        --   18,422   57.0%
global_route (0.5)     a1b6bad+  mme_part  global rt.  +9.2    0      +10.1   33        --   18,556   57.4%
clock_tree (third)     a1b6bad+  mme_part  clock tree  +2.5    0      +10.0   --        --   18,156   56.2%
global_route (2 um)    a1b6bad+  mme_part  global rt.  +10.3   0      +10.1   23        --   18,313   56.6%
global_route (soft)    a1b6bad+  mme_part  global rt.  +10.4   0      +10.0   5         --   18,360   56.8%
route                  a1b6bad+  mme_part  det. route  +17.1   0      +3.9    5         0    18,360   56.8%
top_route 1 (tree)     a1b6bad+  mme_top   clock tree  -43.3   -75    +10.0   --        --   --       --
top_route 1            a1b6bad+  mme_top   det. route  -1.0    -1     +11.0   0         0    270,185  80.4%
top_route 2            a1b6bad+  mme_top   det. route  +10.0   0      +11.0   0         0    270,185  80.4%
signoff_partition      a1b6bad+  mme_part  sign-off    +26.7   0      +2.3    --        0    18,360   56.8%
top_signoff            0a22523   mme_top   sign-off    met     0      met     --        --   270,185  80.4%
top_signoff (grid)     0a22523+  mme_top   det. route  -35.4   -354   -4.0    0         0    270,397  80.5%
signoff_partition_2    2b4048b   mme_part  sign-off    +26.7   0      +2.3    --        0    18,360   56.8%
signoff_partition_3    0dfebf4   mme_part  sign-off    +26.7   0      +2.3    --        0    18,360   56.8%
top_route_3 (2 gates)  cd1a730   mme_top   timing      +0.1    0      -5.7    --        --   --       --
top_route_3 (1 gate)   6349bea   mme_top   timing      -11.5   -11    -1.0    --        --   --       --
top_signoff_2          6349bea   mme_top   sign-off    -11.5   -11    -1.0    --        yes  --       --
signoff_partition_4    69f6f41   mme_part  sign-off    +26.7   0      +2.3    --        0    18,360   56.8%
top_route_4            69f6f41+  mme_top   timing      -7.0    -7     met     --        --   --       --
top_signoff_3          e5bd3b7   mme_top   sign-off    -7.0    -7     met     --        --   --       --
top_signoff_4          e5bd3b7   mme_top   sign-off    -7.0    -7     +1.9    --        0    4,886    --
top_signoff_5          c6fc1ee   mme_top   sign-off    -7.0    -7     +1.9    --        0    4,886    --
top_route_5 (fifth)    8552a65+  mme_top   timing      +15.5   0      +10.1   --        --   --       --
top_route_5 (sixth)    b649d9c   mme_top   timing      +17.6   0      +3.7    --        --   --       --
signoff_partition_5    ad1956f   mme_part  sign-off    +26.7   0      +2.3    --        0    18,360   56.8%
top_signoff_6          ad1956f   mme_top   sign-off    +17.6   0      +3.7    --        0    4,932    --
top_signoff_7          ad1956f   mme_top   sign-off    +17.6   0      +3.7    --        0    4,932    --
release_partition_1    ad1956f   mme_part  release     +26.7   0      +2.3    --        0    18,360   56.8%
capture_timing (1)     95ccfbd+  mme_part  timing      +26.7   0      -15.5   --        --   --       --
capture_timing (2)     95ccfbd+  mme_top   timing      +17.6   0      +3.7    --        --   --       --
capture_timing (3)     95ccfbd+  mme_part  timing      +25.0   0      +5.6    --        --   --       --
capture_timing (4)     95ccfbd+  mme_top   timing      -1.1    -1     +11.1   --        --   --       --
supply_pins (part_ir)  4db72cb+  mme_part  power, ir   --      --     --      --        --   --       --
supply_pins (top2)     4db72cb+  mme_top   power, ir   --      --     --      --        --   --       --
supply_pins (top_fig)  757b741+  mme_top   timing      +10.0   0      -2.3    --        --   5,300    --
supply_pins (top_m12)  757b741+  mme_top   timing      -11.1   --     -4.3    --        --   --       --
supply_pins (top_ph)   757b741+  mme_top   timing      +7.2    0      -0.7    --        --   --       --
supply_pins (top_ph2)  757b741+  mme_top   timing      +2.9    0      +0.5    --        --   --       --
signoff_partition_6    4d64632   mme_part  sign-off    +21.3   0      +5.7    --        0    12,502   --
top_signoff_8          4d64632   mme_top   release     +2.9    0      +0.5    --        0    5,301    --
release_partition_2    4d64632   mme_part  release     +21.3   0      +5.7    --        0    12,502   --
trees_gap_1_1          4d64632   mme_top   timing      +2.2    0      +8.3    --        --   --       --
power_1_1              4d64632   both      power       --      --     --      --        --   --       --
part_tree (so_tree1)   26ee35f+  mme_part  timing      +14.4   0      +9.3    --        --   --       --
part_tree (so_tree2)   26ee35f+  mme_part  timing      +18.9   0      +9.0    --        --   --       --
top_clock_1            26ee35f+  mme_top   timing      +20.3   0      +10.0   --        --   --       --
top_clock_2            26ee35f+  mme_top   timing      +19.5   0      +11.1   --        --   --       --
top_clock_3            5c1cf64   mme_top   timing      +21.5   0      +9.1    --        --   --       --
top_clock_4 (trial)    26ee35f+  mme_top   timing      +4.9    0      -0.7    --        --   --       --
release_partition_3    dfdc8b0   mme_part  release     +14.4   0      +9.3    --        0    12,400   56.1%
top_signoff_9          dfdc8b0   mme_top   release     +21.5   0      +9.1    --        0    5,037    --
make_signoff_3 (flat)  dfdc8b0   both      timing      +3.7    0      +9.1    --        --   --       --
eco_1 trial 1          385b288+  mme_top   ECO         -459    --     --      --        --   --       --
eco_1 trial 5          a67dd15+  mme_top   ECO         +21.3   0      +10.0   --        --   --       --
eco_1 trial 7          c73b99f+  mme_top   ECO         -10.0   -10.0  +10.0   --        --   --       --
so_eco2                2efee0e   mme_top   ECO         +20.6   0      +9.1    --        --   5,092    --
release_partition_4    0990763   mme_part  release     +14.4   0      +9.3    --        0    12,400   56.1%
release_eco_1          0990763   mme_top   release     +20.6   0      +9.1    --        0    5,092    --
make_signoff_4 (flat)  0990763   both      timing      +3.7    0      +9.1    --        --   --       --
eco_2_1                5848e78   mme_top   ECO         +21.8   0      +9.1    --        --   --       --
eco_2_2                7ce2356   mme_top   ECO         +22.2   0      +9.1    --        --   --       --
eco_2_3                53cbaf7   mme_top   ECO         +21.8   0      +9.1    --        --   --       --
release_partition_5    53cbaf7   mme_part  release     +14.4   0      +9.3    --        0    12,400   56.1%
release_eco_2          53cbaf7   mme_top   release     +21.8   0      +9.1    --        0    5,099    --
release_eco_3          b44a7d2   mme_top   release     +21.8   0      +9.1    --        0    5,099    --
make_signoff_5 (flat)  b44a7d2   both      timing      +3.7    0      +9.1    --        --   --       --
release_partition_6    1fe32af   mme_part  release     +14.4   0      +9.3    --        0    12,400   56.1%
release_eco_4          1fe32af   mme_top   release     +21.8   0      +9.1    --        0    5,099    --
make_signoff_6 (flat)  1fe32af   both      timing      +3.7    0      +9.1    --        --   --       --
=====================  ========  ========  ==========  ======  =====  ======  ========  ===  =======  ===========
