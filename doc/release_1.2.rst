Release 1.2
===========

Release 1.2 of Chumphon-MME is tagged ``v1.2``. Its layouts are those that
``make signoff`` built from commit dfdc8b0 into an empty build folder, with
no other run on the machine (``runs/make_signoff_3.rst``). The RTL is that of
commit b649d9c, as in releases 1.0 and 1.1, and the testbench is unchanged.
Later commits up to the tag change records, documents, the pictures and the
recorded sign-off figures, nothing that a layout reads.

Changes from release 1.1
------------------------

- The top's ``clk`` distribution is designed: from the pin at the spine's
  east end a binary tree folded along the spine, with the same seven 100-um
  segments on M4 and M5 and the same eight LVT buffers on every path to the
  four taps at the column centres. Each tap drives its column's two
  partition pins and the local tree of its stretch of the spine, matched to
  the partitions at the slow and the fast corner together. The delay stacks
  in front of the partition pins are gone (*Chumphon-MME specification*,
  *Clock distribution*; ``runs/top_clock.rst``).
- The partition's tree is built of LVT BUFx12f, BUFx16f and BUFx24 with a
  55-ps leaf slew: 6 to 8 levels instead of 7 to 9, and 246.9 ps of mean
  insertion at SS instead of 298.2 ps (``runs/part_tree.rst``).
- Both levels recover power after the routed repair. At the partition the
  recovery resizes some 5,200 cells and keeps 8 ps of setup; at the top it
  keeps 15 ps of setup, holds every cell on a port path, and was taken back
  whole by the router on this layout, since it cost slack.
- The top's input hold pass is gone: it found nothing to do on the new
  layouts.
- ``make check-clock-tree`` runs at SS, TT and FF and reports the taps'
  spread and every port register against 47.15 ps, and ``make signoff``
  runs the top's layout beside the partition's sign-off run.

Targets of the release
----------------------

=============================================  ==============  ==============  ==========================
figure                                         release 1.1     target          release 1.2 (run)
=============================================  ==============  ==============  ==========================
partition power at the workload                40.14 mW        <= 39.0 mW      39.95 mW, missed
                                                                               (release_partition_3)
cluster power at the workload (top's run)      330.06 mW       <= 321.0 mW     328.57 mW, missed
                                                                               (top_signoff_9)
partition's own ``clk`` insertion at SS        298.2 ps        <= 260 ps,      246.9 ps, skew 25.4 ps
                                                               skew <= 30 ps   (release_partition_3)
mean ``clk`` insertion of the cluster at SS    719.4 ps        <= 620 ps       585.0 ps (make_signoff_3)
clock balance between the levels               2% at SS        18.9 ps at SS,  within 12.1 ps at every
                                                               TT and FF       corner (make_signoff_3)
top setup at SS, hold at FF (sign-off)         +2.9, +0.5 ps   >= +5, +3 ps    +21.5, +9.1 ps
                                                                               (top_signoff_9)
every other target of the specification        met             met, SIGNOFF    met, SIGNOFF PASS at
                                                               PASS            both levels
=============================================  ==============  ==============  ==========================

The power targets are missed after three attempts at the partition (its
tree's cells and options, an SLVT tree, the routed power recovery;
``runs/part_tree.rst``). Of the partition's 39.95 mW the eight SRAMs take
20.36 mW and the registers 10.13 mW, and which registers are clocked is the
frozen RTL's choice; the rest would have to give up a fifth of its power
with setup at +14.4 ps. The cluster's 328.57 mW are eight partitions and
8.97 mW of the top's own cells, 0.03 mW over release 1.1's 8.94 mW: the
local trees take the partition's large tree cells so that the levels track
over the corners, and a trial with smaller cells (8.20 mW) lost its setup
and hold margins (``runs/top_clock.rst``, top_clock_4). The power bounds
are therefore not goals in ``signoff/mme_part.toml`` and
``signoff/mme_top.toml``: a missed goal fails the run.

What was run
------------

On the release layouts, all in one ``make signoff`` (``runs/make_signoff_3.rst``):

============================  ===============================================
run                           result
============================  ===============================================
partition, whole sign-off     SIGNOFF PASS with the release bars
                              (release_partition_3), 29 passed
top, whole sign-off           SIGNOFF PASS with the release bars
                              (top_signoff_9), 30 passed
timing, partition             setup +14.4 ps (SS), hold +9.3 ps (FF), shift
                              +3,705.6 ps and +9.3 ps
timing, top                   setup +21.5 ps (SS), hold +9.1 ps (FF), shift
                              +3,387.9 ps and +9.1 ps; fill inputs +21.5 ps
                              and +20.2 ps
drop, sign-off analysis       top 0.52% VDD, 0.57% VSS; partition 0.90%,
                              0.83%
flat timing, both modes       setup +3.7 ps (SS), hold +9.1 ps (FF)
clock balance, SS, TT, FF     levels within 12.1 ps of the top's mean, taps
                              within 12.1 to 14.8 ps, port registers within
                              36.0 ps
drop per instance, 1.25 x     at most 1.52% VDD and 1.50% VSS, limit 3%
scan shift                    34 of 34 chains
four-state reset              pass on RTL and final netlists
gate enables                  no top input at a clock gate's enable
memory test, final netlists   64 of 64 banks; 64 of 64 faults named
floorplan                     every target; SLVT 6.1% partition, 15.4% top
drop calibration              +0.1% and -0.1% at the sign-off's worst nodes
hand-off views                24 slack figures timed equal to sign-off within
                              0.1 ps
============================  ===============================================

The bench, coverage and mutants ran within both whole sign-off runs.

Open
----

- The power targets, above.
- Timed flat, a path inside ``u_part2`` keeps +3.7 ps of setup at SS,
  where the partition's own run reads +14.4 ps with its ``clk`` port driven
  by the assumed BUFx4; in the top a tap drives it. The difference was not
  traced further.
- How far the cluster's insertion moves with the encoder's clock driver was
  not measured (design review F4).
- Capture patterns must pulse one clock domain a cycle, and no testbench or
  pattern check enforces this (design review V5).
