Power grid and bumps
====================

The cluster takes its 0.7-V supply from a bump array over the whole die, on a
50-um pitch. The top's grid carries it from the bumps down to its own cells
in the spine and to the M6 straps of the eight partitions, whose grid is the
same in every placement. Figures name the run that gave them (``runs/``).

Grid of the partition
---------------------

The partition's grid is drawn by ``flow/mme_part/pdn.tcl``. It ends in M6
straps, on which the top lands from M7. The banks' supply pins are M4 bars,
reached from the M5 straps.

=====  =========  ===========  =========  ==============================================
layer  direction  width (um)   pitch      use
=====  =========  ===========  =========  ==============================================
M1     x          0.018        row        cell rails
M2     x          0.018        row        rails over M1
M5     y          0.12         5.4 um     straps, and the banks' M4 pins below them
M6     x          0.288        5.4 um     straps outside the M6 corridors (21 of
                                          each net), and the supply pins on them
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

Supply pins at the landings
---------------------------

The partition's supply pins are drawn where the top's current really
enters it. Each pin is one M6 rectangle, 0.544 um wide and 0.288 um high,
where a top M7 strap of the same net crosses one of the partition's M6
straps: 798 VDD pins (38 on each of the 21 VDD straps) and 819 VSS pins (39
on each VSS strap). ``flow/mme_part/supply_pins.tcl`` draws them in the
partition's own database right after its grid, from the M7 pitch, offset and
width in ``flow/landings.tcl``, which the top's grid reads too. The DEF, the
GDS labels, the LEF abstract and the partition's own drop analysis therefore
use the same points. The rest of each strap remains partition metal, inside
the abstract's M6 obstruction outside the corridors, and no metal was added
or moved at either level.

The pins hold in all eight placements only while three things stay as they
are: the M7 pitch (5 um) and offset (VSS at 2.5 um, VDD at 5 um), the
column pitch (200 um, a whole number of M7 pitches), and the mirroring of
the south row about x (MX), which keeps every landing's x. The top's
floorplan check (``make check-floorplan-top``) fails on any partition pin
without a V6 via from the top's M7. With the M7 offset moved to 3.5 um it
reported all 12,936 pins of the eight instances without a via.

The pins are drawn at the landings because the drop limit is shared out
between the levels on the assumption that their drops split there. While
each whole M6 strap was declared as a pin, the top's analysis took the
partition's current at the centre of each strap, 2.5 um of the partition's
own M6 from the nearest VDD landing, and the partition's analysis, fed at
the landings, counted the same M6 again. The top's VDD drop then read
11.3 mV (1.62%, top_signoff_7), 5.5 mV of it in that M6 alone, as the
analysis's own current file of top_signoff_5 showed.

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
``mme_part``, each     39.95 mW  57.1 mA   71.3 mA              release_partition_3
top cells              8.97 mW   12.8 mA   16.0 mA              top_signoff_9
cluster                328.6 mW  469 mA    587 mA               top_signoff_9
=====================  ========  ========  ===================  ===================

Drop budget
-----------

The static drop of each rail is held to 3% of VDD at 1.25 times the peak
workload's power. The partition takes 1.25% and the top 1.75%. The sign-off
command measures the drop at the workload's own power, so the top's limit is
1.4% and the partition's 1.0%. Static drop is linear in the current, so the
drop at 1.25 times the peak is the solved drop times 1.25.

Where the analyses take the partition's current
-----------------------------------------------

The sign-off analysis of the top joins the 798 (819) pin rectangles of a
partition's net in one node and takes the partition's current there, so the
current enters the partition through the V6 vias at its landings and
nowhere else. ``make check-ir`` shows this from the analysis's own current
file on every run: at each instance all 798 VDD and 819 VSS landings carry
current, they carry the partition's whole 57.1 mA, and no V6 current enters
the partition elsewhere (make_signoff_3, on top_signoff_9). Because the node
ties the landings together, the current crowds at the landings nearest the
bumps (up to 0.51 mA a landing, 0.072 mA on average on VDD).

The project's own analysis (``make ir-landings``) solves the same grid,
powers and bump sources with each landing made a pin of its own, so that
every landing takes an equal share, as a partition whose cells draw current
all over its area would. It reads a higher drop at the landings than the
sign-off analysis does, and the per-instance check below uses it. Run with
the abstract unchanged, the same solver reproduces the sign-off's worst
nodes of both rails (``make ir-calibrate``).

The partition's own analysis is fed at the same pins with ideal supplies,
so the two levels' drops now split at the landings, as the drop budget
assumes.

Drop of each instance
---------------------

``make check-ir`` adds the top's worst drop at a partition's landings to
the partition's own worst drop, scales the sum by 1.25 and holds it to 3%
of 0.7 V on both rails. The top's own cells are held to the same 3%.

=============  =======  =======  =========  =======  =======  =========
\              VDD                          VSS
-------------  ---------------------------  ---------------------------
instance       top mV   own mV   sum 1.25x  top mV   own mV   sum 1.25x
=============  =======  =======  =========  =======  =======  =========
``u_part0``       2.13     6.28      1.50%     2.49     5.83      1.48%
``u_part1``       2.11     6.28      1.50%     2.47     5.83      1.48%
``u_part2``       2.11     6.28      1.50%     2.46     5.83      1.48%
``u_part3``       2.07     6.28      1.49%     2.47     5.83      1.48%
``u_part4``       2.22     6.28      1.52%     2.55     5.83      1.50%
``u_part5``       2.19     6.28      1.51%     2.54     5.83      1.49%
``u_part6``       2.19     6.28      1.51%     2.54     5.83      1.49%
``u_part7``       2.15     6.28      1.50%     2.55     5.83      1.50%
top cells         3.61     0.00      0.65%     3.98     0.00      0.71%
=============  =======  =======  =========  =======  =======  =========

The top's figures come from the project's own analysis with a pin for each
landing (``make ir-landings``) on the release layout and the power of
top_signoff_9, and the partition's own from release_partition_3, all in
make_signoff_3. The sign-off analysis itself reads 0.62 to 0.80 mV at the
node that joins each partition's landings and 0.52% (VDD) and 0.57% (VSS)
at its worst node, ``clock_branch_west_2`` of the clock trunk
(top_signoff_9). For the
top's cells the table gives the sign-off analysis's worst cell, with
nothing of a partition's own.

Drop maps
---------

``make ir-pictures`` draws the maps below from the solvers' voltage files
at 1.25 times the peak, each to full scale at its level's share of the
budget (1.75% for the top, 1.25% for the partition). In the top's maps
every partition is coloured by the top's drop at its own landings, and the
spine by the sign-off analysis's drop at its cells (top_signoff_9). The
partition's maps come from its own run (release_partition_3).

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
M7 on 5 um, pins at the landings       0.54%     0.60%     top_signoff_8
partition, fed at its landing pins     0.857%    0.866%    signoff_partition_6
release 1.2: designed clock, top       0.516%    0.568%    top_signoff_9
release 1.2: partition's new tree      0.897%    0.832%    release_partition_3
=====================================  ========  ========  ============================
