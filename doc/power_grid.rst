Power grid and bumps
====================

The cluster takes its 0.7-V supply from a bump array over the whole die, on a
50-um pitch. The top's grid carries it from the bumps down to its own cells
in the spine and to the M6 straps of the eight partitions, whose grid is the
same in every placement. Figures name the run that gave them (``runs/``).

Grid of the partition
---------------------

The partition's grid is drawn by ``flow/mme_part/pdn.tcl``. It ends in M6
straps, which are the supply pins of its abstract, and the top lands on them
from M7. The banks' supply pins are M4 bars, reached from the M5 straps.

=====  =========  ===========  =========  ==============================================
layer  direction  width (um)   pitch      use
=====  =========  ===========  =========  ==============================================
M1     x          0.018        row        cell rails
M2     x          0.018        row        rails over M1
M5     y          0.12         5.4 um     straps, and the banks' M4 pins below them
M6     x          0.288        5.4 um     straps outside the M6 corridors, the
                                          partition's supply pins (21 of each net)
=====  =========  ===========  =========  ==============================================

Grid of the top
---------------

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
M7     y          0.544        5 um       whole die, each net every 5 um (VSS at 2.5 um
                                          and VDD at 5 um into each 200-um column)
M8     x          2.0          6 um       whole die, a VDD and a VSS strap in each pitch
M9     y          2.0          6 um       whole die, a VDD and a VSS strap in each pitch
=====  =========  ===========  =========  ==============================================

Because the M7 pitch divides the column pitch, every partition is fed at the
same points of its own grid: 798 VDD landings (38 on each of its 21 VDD
straps) and 819 VSS landings (39 on each VSS strap). The partition's own drop
analysis is fed at exactly these points, which ``make part-power-sources``
writes into its sign-off configuration from the top's DEF.

A third of the M6 tracks is kept free across the whole die in east-west
corridors for the encoder's buses, three in each partition row and three in
the spine, each symmetric about the middle of its row. Neither grid nor any
signal wire enters them, and both abstracts leave them open.

Bump array
----------

Bumps stand on a 50-um grid with 16-um pads. Columns are at x = 25 um + 50
um k, and rows alternate between VDD and VSS, so each net has a bump every
50 um in x and every 100 um in y. A VDD row runs along the middle of the
spine, and the rows are therefore symmetric about it.

=====  ============================  =============  =====
net    rows (y, um)                  bumps per row  bumps
=====  ============================  =============  =====
VDD    10, 110, 210, 310, 410        16             80
VSS    60, 160, 260, 360             16             64
=====  ============================  =============  =====

Every partition sees the same 16 bumps at the same places of its own grid,
because the south row is mirrored (MX). In the partition's frame they stand
at x = 25, 75, 125 and 175 um, VDD at y = 60 and 160 um and VSS at y = 10
and 110 um. The spine has its own VDD row at y = 210 um and shares the VSS
rows at 160 and 260 um with the partition rows.

M8 and M9 straps are 2 um wide, the widest that the rules allow, with the
1-um spacing that this width needs, so that two thirds of both layers carry
the supply. Every pad then covers two or three M9 straps of each net. Each
bump is modeled for the drop analysis as four points, 4 um apart, on each M9
strap of its own net under its pad. ``make bumps LEVEL=mme_top`` reads the
final DEF and writes the full table of bumps and the straps under each pad
(``build/mme_top/reports/bump_plan.txt``), and the source points that
``signoff/mme_top.toml`` gives the drop analysis (``bump_sources.toml``
beside it). It stops with an error on a pad that has no M9 strap of its net
under it.

Peak current
------------

The peak is the workload's power at TT in functional mode, as the sign-off
command measures it.

=====================  ========  ========  ===================  ===================
level                  power     current   current x 1.25       run
=====================  ========  ========  ===================  ===================
``mme_part``, each     40.58 mW  58.0 mA   72.5 mA              signoff_partition_5
top cells              8.6 mW    12.3 mA   15.4 mA              top_signoff_6
cluster                333.2 mW  476 mA    595 mA               top_signoff_6
=====================  ========  ========  ===================  ===================

Drop budget
-----------

The static drop of each rail is held to 3% of VDD at 1.25 times the peak
workload's power. The partition takes 1.25% and the top 1.75%. The sign-off
command measures the drop at the workload's own power, so the top's limit is
1.4% and the partition's 1.0%. Static drop is linear in the current, so the
drop at 1.25 times the peak is the solved drop times 1.25.

Where the analysis takes a partition's current
----------------------------------------------

The sign-off analysis of the top places each partition's whole current at
one node on each of its 21 M6 pin rectangles of a net, the rectangle's
centre (x = 97.497 um in the partition's frame). The VDD node lies midway
between two VDD landings, 2.5 um of 0.288-um M6 from each, while the VSS
node lies 3 nm from a VSS landing. ``make ir-injection`` reads the
analysis's own current and voltage files (top_signoff_5):

====  ==============  ========================  ======================  ===========
rail  worst node      M6 segments to landings   current into the node   landings
====  ==============  ========================  ======================  ===========
VDD   11.34 mV        5.47 and 5.37 mV          1.66 and 1.63 mA        5.87 mV
      (``u_part6``)   (2.5 um, 3.3 ohm each)    (two segments)
VSS   8.22 mV         on a landing              2.52 mA up one V6 via   8.22 mV
      (``u_part1``)
====  ==============  ========================  ======================  ===========

This explains why halving the M7 pitch moved VDD from 1.30% to 1.62% and
VSS from 2.25% to 1.17%. On the 10-um pitch the VDD node stood on a landing
(9.1 mV) and the VSS node 5 um from its landings, with 10.6 mV of its 15.8
mV in the M6. On the 5-um pitch the two rails swapped. The rail whose
landing lies under the pin's centre reads low, and the other pays for the M6
between them. No metal has been added at that point, since a real partition
draws its current from its cells all over its area and takes it through
every landing.

The project's own analysis (``make ir-landings``) therefore solves the same
grid, powers and bump sources with the partition's abstract cut into one pin
for each landing, so that every landing takes an equal share. With the
abstract unchanged, the same analysis first reproduces the sign-off figures
(11.33 mV and 8.22 mV, ``make ir-calibrate``). With the current at the
landings, the top's drop at the partitions is 2.06 to 2.21 mV on VDD and
2.45 to 2.54 mV on VSS (layouts of top_signoff_5 and top_signoff_6, whose
grids and powers are the same but for the top's own cells). The sign-off item for the top's VDD drop stays in
``signoff/pending`` with a reason that starts with ``tool:``, and the
per-instance check below stands in for it.

Drop of each instance
---------------------

``make check-ir`` adds the top's worst drop at a partition's landings to
the partition's own worst drop, scales the sum by 1.25 and holds it to 3%
of 0.7 V on both rails. The top's own cells are held to the same 3%.

=============  ================  ================  ====================================
instance       VDD at 1.25 x     VSS at 1.25 x     run
=============  ================  ================  ====================================
``u_part0``    1.44%             1.51%             make_signoff_1
``u_part1``    1.44%             1.50%             make_signoff_1
``u_part2``    1.44%             1.50%             make_signoff_1
``u_part3``    1.43%             1.50%             make_signoff_1
``u_part4``    1.46%             1.52%             make_signoff_1
``u_part5``    1.46%             1.52%             make_signoff_1
``u_part6``    1.46%             1.52%             make_signoff_1
``u_part7``    1.45%             1.52%             make_signoff_1
top cells      0.75%             0.82%             make_signoff_1
=============  ================  ================  ====================================

Each partition figure is the top's drop at its landings (2.06 to 2.21 mV
on VDD, 2.45 to 2.54 mV on VSS) plus the partition's own (5.96 and 5.97
mV, ``signoff_partition_5``), times 1.25.

Drop maps
---------

``make ir-pictures`` draws the maps below from the solvers' voltage files
at 1.25 times the peak, each to full scale at its level's share of the
budget (1.75% for the top, 1.25% for the partition). In the top's maps
every partition is coloured by the top's drop at its own landings, and the
spine by the sign-off analysis's drop at its cells (top_signoff_6). The
partition's maps come from its own run (signoff_partition_5).

.. image:: images/ir_mme_top_VDD.png
   :width: 420
   :alt: top, VDD drop

.. image:: images/ir_mme_top_VSS.png
   :width: 420
   :alt: top, VSS drop

.. image:: images/ir_mme_part_VDD.png
   :width: 320
   :alt: partition, VDD drop

.. image:: images/ir_mme_part_VSS.png
   :width: 320
   :alt: partition, VSS drop

Measured drop
-------------

=====================================  ========  ========  ============================
layout                                 VDD       VSS       run
=====================================  ========  ========  ============================
M8, M9 1.6 um on 25 um; M7 on 10 um    4.29%     4.67%     top_signoff
M8, M9 2 um on 6 um; M7 on 10 um       1.30%     2.25%     top_route_3, top_signoff_2
M8, M9 2 um on 6 um; M7 on 5 um        1.62%     1.17%     top_signoff_3 to _7
partition, fed at the 10-um landings   0.89%     0.89%     signoff_partition_4
partition, fed at the 5-um landings    0.852%    0.853%    signoff_partition_5
=====================================  ========  ========  ============================
