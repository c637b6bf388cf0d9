Designed top clock distribution
===============================

Release 1.1's top took ``clk`` from its pin at the spine's east end into
the stock tree builder, which ended at the partition pins; delay stacks in
front of the pins then matched the partitions to the top's registers. The
registers of the cluster saw 719.4 ps of mean insertion at SS, and the
fill inputs' port budgets left 7.7 ps between setup and hold
(``runs/trees_gap_1_1.rst``). This record follows the layouts that replaced
it. Each was judged on sign-off's timing (``signoff run signoff/mme_top.toml
--only slack`` and, where named, ``power``, each with its own ``--out``) and
on ``make check-clock-tree`` over that run's SPEF and the partition's
(``CHECK_LOCK= SIGNOFF_OUT=... CHECKS=...``), at SS, TT and FF. The
partition under all of them is the layout of ``runs/part_tree.rst``
(so_tree1), whose own run is in ``build/signoff/mme_part``.

The distribution
----------------

``flow/mme_top/before_tree.tcl`` runs before the tree builder. It finds the
eight partition clock pins and the spine's clock sinks on the ``clk`` net,
and builds from the pin a binary tree folded along the spine: a root and
three trunk buffers 100 um apart, a fork at x = 397.5 um, a branch buffer
and a second fork on each side, and one tap at each column's centre (x =
97.5, 297.5, 497.5 and 697.5 um). Every pin-to-tap path has seven 100-um
segments and eight LVT buffers (BUFx12f, with BUFx16f at the forks), and
the trunk's 13 nets are routed on M4 and M5 with twice the width and
spacing (``tools/clock_routing.tcl``). Each tap drives its column's two
partition pins and the local root of its stretch. The tree builder then
builds the local trees of the stretches from their roots: stretch 0 has no
sink, stretch 1 holds 69 registers, stretch 2, over the dispatcher, 6,409,
and stretch 3 1,236. ``hclk`` keeps its own tree.

``flow/mme_top/after_tree.tcl`` matches each stretch to the partitions. At
the flow's two corners (WC and BC) it compares the mean arrival of the
stretch's registers with the partitions' pin arrival plus the insertion
that their views state, on placement parasitics. A stretch whose registers
come later is fed one stage further up its tap's path; buffers are then
added before its local root until the error at the worse corner stops
falling, and the last one is sized.

Layouts
-------

All four were built from the same placement (commit 26ee35f with the
working tree of this job), the top at 8 threads from the tree on; the third
was built again at 6 threads with an identical final DEF.

=====================  ==========================================================
layout                 what changed
=====================  ==========================================================
top_clock_1            chain of BUFx4 (RVT) and an RVT local root, each stretch
                       aimed at its own column's partitions, local trees of LVT
                       BUFx2 to BUFx16f
top_clock_2            chain and local root LVT, every stretch aimed at the mean
                       of all eight partitions
top_clock_3            local trees of the partition's tree cells (LVT BUFx12f,
                       BUFx16f, BUFx24, root BUFx24, 55 ps slew): commit 5c1cf64
top_clock_4 (trial)    local trees of LVT BUFx8 to BUFx24
=====================  ==========================================================

The first build of top_clock_1 had no way to move a stretch up, and was
stopped after its tree step, where the dispatcher's stretch could not be
matched. The flow's stretch matching, from ``4_1_cts.log``::

    first run    Stretch 2: 6409 registers, 0 delay buffers, offset to the partitions -59.4 ps before, -59.4 ps after.
    top_clock_1  Stretch 2: 6409 registers, 2 stages up, 2 delay buffers, offset to the partitions -59.4 ps before, 19.1 ps after.
    top_clock_2  Stretch 2: 6409 registers, 2 stages up, 2 delay buffers, offset to the partitions -65.5 ps before, -12.3 ps after (WC -12.3, BC 11.9).
    top_clock_3  [INFO CTS-0901]  Latency 251.5 - 284.5 ps, skew 32.9 ps, largest slew at a register 50.9 ps, wire 18016 um
    top_clock_3  Stretch 1: 69 registers, 0 stages up, 3 delay buffers, offset to the partitions 66.4 ps before, -6.9 ps after (WC -6.9, BC 6.0).
    top_clock_3  Stretch 2: 6409 registers, 2 stages up, 3 delay buffers, offset to the partitions -43.7 ps before, 6.9 ps after (WC -5.0, BC 6.9).
    top_clock_3  Stretch 3: 1236 registers, 0 stages up, 1 delay buffers, offset to the partitions 21.3 ps before, 5.3 ps after (WC -3.3, BC 5.3).

Sign-off's timing and the balance check:

=====================================  ================  ================  ================  ================
figure                                 top_clock_1       top_clock_2       top_clock_3       top_clock_4
=====================================  ================  ================  ================  ================
setup, func, SS (ps)                   +20.3             +19.5             +21.5             +4.9
hold, func, FF (ps)                    +10.0             +11.1             +9.1              -0.7
top's own power (mW)                   8.45              --                8.97              8.20
levels from the top's mean, SS (ps)    -19.2 to +8.8     -5.9 to +14.5     -10.6 to +6.5     --
levels from the top's mean, TT (ps)    -0.3 to +25.2     +5.5 to +24.1     -4.9 to +10.3     --
levels from the top's mean, FF (ps)    +9.4 to +33.2     +11.4 to +28.9    -1.9 to +12.1     --
taps' spread, SS / TT / FF (ps)        26.5 / 24.2 /     18.9 / 17.4 /     14.8 / 13.1 /     --
                                       --                16.3              12.1
port registers, worst from the mean    22.7 ps (SS)      32.6 ps (FF)      36.0 ps (SS)      --
balance check                          FAIL at all       FAIL at TT,       pass at all       not run
                                       three             FF                three
=====================================  ================  ================  ================  ================

The top's own power is the sign-off power run's ``power_mw`` with the
partitions counted at zero, since a partition's power enters the top's run
only from a whole run of the partition; release 1.1's was 8.94 mW (330.06
mW less eight partitions at 40.14 mW). The bound of the port registers is
47.15 ps, 5% of the period.

Causes and fixes
----------------

- top_clock_1: with the partition 67 ps faster at WC than release 1.1's,
  the dispatcher's stretch (a local tree 7 to 9 levels deep, 261 to 281 ps)
  came 59 ps after the partitions, and a chain in front of its root can only
  add delay. Its root was moved up to the input of the tap, and then of the
  branch fork, which the fold places at the same x (``FLW-0087``). Each
  stretch still aimed at its own column, so the dispatcher's stretch, 83% of
  the top's registers, followed the latest column, and the RVT chain and
  root scaled otherwise than the LVT tree over the corners: the top's mean
  lay 6 ps after the partitions' at SS and 20 ps before it at FF.
- top_clock_2: LVT chain and root, and every stretch aimed at the mean of
  all eight partitions, since the budgets and the balance count from the
  mean over all registers. SS passed; the top's registers still came 16 ps
  (TT) and 21 ps (FF) before the partitions' mean. The remaining
  difference is the local trees' small LVT buffers (BUFx2 to BUFx5 at the
  leaves), whose delay falls faster from SS to FF than that of the large
  cells of the partition's tree.
- top_clock_3: the local trees take the partition's cells and slew aim.
  The levels lie within 12.1 ps of the top's mean at every corner, against
  18.9 ps, and the taps within 12.1 to 14.8 ps. The stretch tree is less
  even (skew 32.9 ps in the builder), which adds hold buffers at the scan
  links (5,104 against 4,039 in top_clock_1) and 0.5 mW.
- top_clock_4 (trial): BUFx8 and BUFx10 allowed in the local trees. The
  builder's skew fell to 16.1 ps, 1,000 fewer hold buffers were needed, and
  the routed power recovery, taken back on the other layouts, resized 6,400
  cells, so the top's own power fell to 8.20 mW. Sign-off read setup +4.9 ps
  at SS and hold -0.7 ps at FF from ``scan_in[2]`` to ``u_part0/scan_in[2]``,
  so the layout was not taken; its balance was not checked.

top_clock_3 is the layout of commit 5c1cf64 and the one that ``make signoff``
builds. No script before the tree step changed in this job. Its global route ended with 754 tracks of overflow on 739 gcell
edges against the adjusted capacity, all with free tracks and none of the
die above 100% (``5_1_grt.log``)::

    [INFO GRT-9010] 739 gcell edges exceed the adjusted capacity by 754 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (549.5, 173.3) (551.8, 175.6) um: 105% of what detailed routing can fill; 0.0% of the die is above 100%.

and detailed routing left no marker in sign-off's ``routing`` check. The input hold pass (``tools/port_hold.tcl``) found no input path
under its 11-ps aim on any of these layouts, changed no cell, and was taken
out of the flow; sign-off reads the fill inputs' hold at +17.1 ps at FF on
top_clock_1.

The balance check on a bad input
--------------------------------

The check was run at SS on top_clock_3 with one resistor of the top's SPEF,
the wire into ``u_part6/clk`` (``*16393:26 *278035:clk``), made 400 times
larger (28.7 to 11,466.7 ohm), and fails on that partition::

    clk    u_part6    18923     673.8     685.5     758.3      84.5      99.4  FAIL
      u_part6/clk                  431.1
    partition clock pins: spread 84.3 ps over 8
    clock_tree SS: FAIL, 1 levels more than 2% of the period from the top's mean, 0 port registers more than 5% of the period from their clock's mean

Earlier trials with release 1.1's partition
--------------------------------------------

Before the partition's new tree was taken, the distribution was tried with
release 1.1's partition views, on the machine that this job started on.
Their run folders were not kept; the figures are those read from their
``--only slack`` runs at the time.

==============  ======================================  =========  ========
layout          what changed                            setup, SS  hold, FF
==============  ======================================  =========  ========
top_tree_5      first folded tree, stacks removed       +24.7 ps   +6.0 ps
top_tree_6      local chains matched at WC and BC       +54.6 ps   +11.2 ps
top_tree_7      trunk on M4 and M5 with the wide rule   +36.7 ps   +10.7 ps
==============  ======================================  =========  ========

On top_tree_6 the balance check passed at all three corners (partitions
-9.3 to +9.2 ps from the top's mean at SS), and the top's mean was 631 ps at
SS. The wide rule of top_tree_7 took the taps' spread at SS from 17.1 to
13.2 ps; the segment over the dispatcher's stretch stayed some 5 ps slower
than its twins.
