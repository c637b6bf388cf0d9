Placement at the 53% outline
============================

The trial floorplan of the partition was 145 x 200 um, sized from the
plan's estimate of 30,000 cells. At the trial netlist's 59,624 cells it
placed at 60.7% utilization, against the specification's 53%. The outline
script now sizes the core from the netlist itself, with the flops counted
as the scan flops that replace them and 2% added for the taps and the setup
repair of placement, which is what the trial layout added.

The search takes the narrowest column pitch on the 50-um bump grid whose
width, less a 5-um channel, gives an outline with an aspect of at most 1.2
at 53%. A 150-um column gives 145 x 229 um (aspect 1.58), so the column
pitch is 200 um. The height is 170 um, and the next whole row pitch of
250 um leaves an 80-um spine. The floorplan log prints the derivation::

    outline: netlist 16778 um2 with scan flops, 17114 um2 expected at placement
    outline: die 195.0 x 170.0 um, aspect 1.15, core 32366 um2 at 52.9%
    outline: column pitch 200 um with a 5.0 um channel, row pitch 250 um with a 80.0 um spine

Both runs are the same netlist and settings, placed and repaired for setup
with ideal clocks, and timed in the sign-off modes with wires estimated
from the placement.

==============================  ==================  ==================
figure                          trial outline       53% outline
==============================  ==================  ==================
die (um)                        145 x 200           195 x 170
cells                           64,647              64,590
cell, tap and macro area (um2)  17,136              17,153
utilization                     60.7%               53.1%
func setup WNS / TNS (ps)       +18.9 / 0           +17.9 / 0
hold WNS, ideal clocks (ps)     +20.8               +19.2
shift setup WNS (ps)            +3,734              +3,719
SLVT share of cells             9.9%                8.5%
==============================  ==================  ==================

The floorplan check passes every target (outline and channel, aspect,
utilization, bank clusters, pins, layers, corridors and the eight chains
of at most 2,365 flops), the sign-off command's early run passes its
constraint, exception and tap checks, and the placed netlist is proved
equal to the RTL. The worst path is unchanged in kind: a chain of full
adders in the interpolator's horizontal filter (``w_taps`` to
``h_sample``, 858 ps of data against 877 ps required).

The clock tree, its hold repair and the repairs after global route then
add some 7% to the placed area, so the routed partition ends at 56.8%, still
within the floorplan check's five points of the target (see the sign-off
record). An outline sized for the routed area instead would be 195 x 182 um
with a 68-um spine.

Note that the 200-um column pitch is not a whole number of M5 tracks
(0.048 um), so partition pins on M5 fall on the top's tracks in every third
column only. The 150-um pitch of the first floorplan was chosen for that,
but no near-square outline at 53% fits it.
