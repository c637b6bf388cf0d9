Power grid and bumps
====================

The cluster takes its supply from a bump array over the whole die, on a 50-um
pitch. The top's grid carries it from the bumps down to its own cells in the
spine and to the M6 straps of the eight partitions, whose grid is the same in
every placement.

Grid
----

The top's grid is drawn by ``flow/mme_top/pdn.tcl``. The rails and the M5
and M6 straps serve the spine only, and the M7 straps run over the whole die,
where they cross the partitions' M6 straps and join them by vias. M8 and M9
carry nothing but the supply.

=====  =========  ===========  =========  ==============================================
layer  direction  width (um)   pitch      use
=====  =========  ===========  =========  ==============================================
M1     x          0.018        row        cell rails in the spine
M2     x          0.018        row        rails over M1
M5     y          0.12         5.4 um     spine straps, as in the partitions
M6     x          0.288        5.4 um     spine straps, outside the M6 corridors
M7     y          0.544        5 um       whole die; the pitch divides the column pitch
M8     x          2.0          6 um       whole die, a VDD and a VSS strap in each pitch
M9     y          2.0          6 um       whole die, a VDD and a VSS strap in each pitch
=====  =========  ===========  =========  ==============================================

A third of the M6 tracks is kept free across the whole die in east-west
corridors for the encoder's buses, three in each partition row and three in
the spine, each symmetric about the middle of its row. Neither the top's grid
nor its signal wires enter them.

Bump array
----------

Bumps stand on a 50-um grid. Columns are at x = 25 um + 50 um k, and rows
alternate between VDD and VSS, so each net has a bump every 50 um in x and
every 100 um in y. A VDD row runs along the middle of the spine, and the rows
are therefore symmetric about it. The south row of partitions is mirrored
(MX), so that it sees the same bumps, at the same places relative to its own
grid, as the north row.

M8 and M9 straps are 2 um wide, the widest that the rules allow, with the
1-um spacing that this width needs, so that two thirds of both layers carry
the supply. Every 16-um pad then covers two or three M9 straps of each net.
Each bump is modeled for the drop analysis as four points, 4 um apart, on
each M9 strap of its own net under its pad.

With the 195 x 170 um partition and the 80-um spine the die is 800 x 420 um,
and the array holds 80 VDD bumps in five rows (y = 10, 110, 210, 310 and
410 um) and 64 VSS bumps in four rows (y = 60, 160, 260 and 360 um), sixteen
to a row.

``make bumps LEVEL=mme_top`` reads the final DEF and writes the full table of
bumps and the straps under each pad (``build/mme_top/reports/bump_plan.txt``),
and the source points that ``signoff/mme_top.toml`` gives the drop analysis
(``bump_sources.toml`` beside it). It stops with an error on a pad that has no
M9 strap of its net under it.

Drop budget
-----------

The static drop of each rail is held to 3% of VDD at 1.25 times the peak
workload's power. The partition takes 1.25% and the top 1.75%. The sign-off
command measures the drop at the workload's own power, so the top's limit is
1.4% and the partition's 1.0%. The partition's run is fed where the top's M7
straps land on its M6 straps.

Measured drop
-------------

Each figure names the sign-off run that made it (``runs/``).

=====================================  ==============  ==============  =======================
layout                                 VDD             VSS             run
=====================================  ==============  ==============  =======================
M8, M9 1.6 um on 25 um; M7 on 10 um    4.29%           4.67%           top_signoff
M8, M9 2 um on 6 um; M7 on 10 um       1.30%           2.25%           top_route_3, top_signoff_2
M8, M9 2 um on 6 um; M7 on 5 um        1.62%           1.17%           top_signoff_3
partition alone                        0.89% (both rails at most)      signoff_partition
=====================================  ==============  ==============  =======================

In every layout the worst node of each rail is the point where the analysis
takes a partition's current, near the partition's middle, while the top's
own cells see at most 0.55%. The partitions' M6 straps are fed only where M7
crosses them; M7 on half the pitch brought VSS under the limit but moved VDD
from 1.30% to 1.62%, which is not yet explained. VDD stays open.
