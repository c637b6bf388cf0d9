Release 1.3
===========

Release 1.3 of Chumphon-MME is tagged ``v1.3``. It adds the ``COUNT``
register as a functional ECO of release 1.2's routed top. Its layouts are
those that ``make signoff`` built from commit 0990763 into an empty build
folder, with no other run on the machine until both sign-off runs and the
first four own checks had ended (``runs/make_signoff_4.rst``). The
RTL is that of commit b649d9c with ``eco/rtl.patch`` applied, and the bench
that of release 1.2 with ``eco/tb.patch`` applied; ``make`` applies both to
a copy, and ``rtl/`` and ``tb/`` are as released. Later commits up to the
tag change records, documents and the drc window count (``make
eco-drc-windows``), nothing that a layout reads.

Changes from release 1.2
------------------------

- ``COUNT`` (0x1C, *Chumphon-MME interface*): the job packets taken and the
  result packets sent, 16 bits each, read together as they stood in one
  ``clk`` cycle, cleared by a write of bit 0 while the cluster is idle and
  by the core reset, and kept by the fabric reset and the memory test.
- The RTL patch (``eco/rtl.patch``) changes ``mme_core_regs``,
  ``mme_ahb_regs``, ``mme_dispatch`` and ``mme_top``. The 32 counter flops
  sit behind a clock gate of their own, opened by a counted beat, a clear
  or the core reset. The counted beats come as one-cycle pulses from the
  job port's input stage and from a new register at the result port, and
  are registered again beside the counters on the ungated clock. The patch
  adds RTL assertions for the one-cycle rule, the wrap and a clear that
  never meets a pulse.
- The bench patch (``eco/tb.patch``) checks ``COUNT`` at the end of the
  sustained workload and adds the ``count`` run: clears while idle, busy,
  in the memory test and next to a counted beat, a core reset and a fabric
  reset in mid-traffic, and an access in the first cycle after each reset.
- The ECO stage (``eco/eco.mk``, ``flow/mme_top/eco*.tcl``) takes the
  patched copy's synthesized netlist into release 1.2's routed top
  database: the changed cones come in with the released scan chains kept,
  the cells left without a load go, the new cells are placed with every start
  cell locked, the 35 new flops join chains 23 and 26 and the local tree of
  their stretch, the counters hang on the new gate through four BUFx4f, and
  the changed nets are repaired on global-route estimates, then on
  extracted wires, and routed incrementally. Fill and decap are restored
  under their own names (``runs/eco_1.rst``).
- ``signoff/mme_top_eco.toml`` includes the top's locked limits unchanged
  and adds a ``[frozen]`` table with every exception named, written by
  ``make eco-frozen``, and the ECO's targets as goals.
- ``make signoff`` builds release 1.2's top as the ECO's start without
  running its sign-off, applies the ECO, proves the ECO's final netlist
  equal to the patched RTL (``make eco-equivalence``), and signs off the
  partition and the ECO'd top. The own checks and the hand-off views read
  the ECO'd top.
- CI runs the lock, design, bench, coverage and mutation checks of the
  ECO's configuration on the patched copy beside the present ones.

The partition is unchanged: its final DEF is that of release 1.2, and its
GDS differs only in the dates of its records.

.. image:: images/mme_top_eco.png
   :width: 900
   :alt: the ECO's new cells in the spine

The spine of the ECO'd top between the partition rows, with the ECO's new
cells other than fill and decap highlighted (``make eco-picture``, on the
final layout of so_eco2, whose DEF the release layout equals). The counters
and their gate stand beside the register block in the east half; the cells
in the west are repair buffers on the changed nets.

Targets of the release
----------------------

(*Chumphon-MME specification*, *Release 1.3*)

=============================================  ==============  ==============  ==========================
figure                                         release 1.2     target          release 1.3 (run)
=============================================  ==============  ==============  ==========================
``COUNT``                                      none            as the          bench 16 of 16 on the
                                                               interface       patched RTL, gatesim 24
                                                               states          of 24 on the synthesized
                                                                               and final netlists; wrap
                                                                               and one-cycle rule by RTL
                                                                               assertions (release_eco_1)
top ports, pins, pin order, outline            --              unchanged       frozen 7 of 7
                                                                               (release_eco_1)
start cells moved                              --              none, each      0 moved; 32 removed and
                                                               exception       42 clock-tree changes,
                                                               named           every one named
partition database                             release 1.2     unchanged,      unchanged, SIGNOFF PASS
                                                               SIGNOFF PASS    (release_partition_4)
top setup at SS, hold at FF (sign-off)         +21.5, +9.1 ps  >= +5, +3 ps    +20.6, +9.1 ps
                                                                               (release_eco_1)
flat timing, both modes                        +3.7, +9.1 ps   >= 0            +3.7, +9.1 ps
                                                                               (make_signoff_4)
clock balance at SS, TT and FF                 12.1 ps         <= 18.9 ps      17.4 ps at FF
                                                                               (make_signoff_4)
every other target of the specification        met             still met       met, SIGNOFF PASS at
                                                                               both levels
=============================================  ==============  ==============  ==========================

The ECO's size: 525 cells added, 32 removed, none resized or moved, 1,027
nets rerouted, and the top's cell area from 5,037.2 to 5,092.1 um2
(release_eco_1). Cluster power rose from 328.57 to 328.62 mW.

What was run
------------

On the release layouts, in one ``make signoff``; the drop per instance, the
floorplan and clock balance, the memory test and the hand-off views were run
again on the restored build after a make outside the run had rewritten its
files (``runs/make_signoff_4.rst``):

============================  ===============================================
run                           result
============================  ===============================================
partition, whole sign-off     SIGNOFF PASS with the release bars
                              (release_partition_4)
ECO'd top, whole sign-off     SIGNOFF PASS with the release bars
                              (release_eco_1)
ECO equivalence               the ECO's final netlist equal to the patched
                              RTL (``make eco-equivalence``)
flat timing, both modes       setup +3.7 ps (SS), hold +9.1 ps (FF)
clock balance, SS, TT, FF     levels within 17.4 ps of the top's mean
drop per instance, 1.25 x     at most 1.52% VDD and 1.50% VSS, limit 3%
scan shift                    34 of 34 chains, the longest 4,927 flops
four-state reset              pass on the patched RTL and final netlists
gate enables                  no top input at a clock gate's enable
memory test, final netlists   64 of 64 banks; 64 of 64 faults named
floorplan                     every target
hand-off views                24 slack figures timed equal to sign-off
                              within 0.1 ps, 48 of 48 items
============================  ===============================================

The sign-off of release 1.2's top, the ECO's start, is not run in ``make
signoff``; its release run is top_signoff_9.

Open
----

- The power targets of release 1.2 (``signoff/pending``): 39.95 mW a
  partition against 39.0 mW, and 328.62 mW for the cluster against
  321.0 mW.
- The ECO's new wires run beside the clock trunk's east branches and add up
  to 3.2 fF of coupling there. The east taps come 11 to 13 ps later at SS,
  and the balance between the levels is 17.4 ps at FF against the limit of
  18.9 ps (12.1 ps in release 1.2).
- The mutant that holds ``job_count[10]`` at 0 survives the bench, since
  the bit needs 1,024 jobs, beyond the bench's watchdog. Dropping only the
  job pulse term, or only the registered result pulse term, from the
  clear's condition cannot be seen from the ports.
- The partition's mutant that inverts bit 6 of the memory test's address
  into bank 7's address multiplexer survives the bench (release_partition_4,
  and release_partition_3 before it). The test writes and reads through the
  same changed address, so by reasoning no port shows it; no test was
  added.
- Capture patterns must pulse one clock domain a cycle, and no testbench or
  pattern check enforces this (design review V5).
- 11,460 hold buffers in the partition (design review K6) and no spare
  cells at either level (K7).
- The drc check draws 688 of the top's 3,440 windows. Of the ECO's 524 new
  cells other than fill and decap, 458 lie in the windows of release_eco_1
  by their placement origin (``make eco-drc-windows``); the other 66 were
  not checked by the deck in this run.
- The hand-off views and five own checks were made again after an
  unrelated make had rewritten the release build's layout files with the
  same content (``runs/make_signoff_4.rst``).
