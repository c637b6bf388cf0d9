Release 1.4
===========

Release 1.4 of Chumphon-MME mends the top's register control. Its layouts
and sign-off come from one ``make signoff SIGNOFF_FLAGS=--release`` of
commit 1fe32af, run from a clean checkout into an empty build folder with
nothing else of the project on the machine (``runs/make_signoff_6.rst``).
The RTL is that of commit b649d9c with ``eco/rtl.patch`` applied, and the
bench that of release 1.2 with ``eco/tb.patch`` applied; ``make`` applies
both to a copy, and ``rtl/`` and ``tb/`` are as released. Later commits
change records and documents only, nothing that a layout reads.

Changes from release 1.3
------------------------

- ``CTRL.halt`` (*Chumphon-MME interface*, *Registers*): the job port
  takes no first beat of a new packet while halt is set, a packet whose
  first beat was taken is taken whole, and every packet already taken is
  sent to its partition, so that the cluster drains to idle while the
  source still offers packets. In release 1.3 the port kept taking packets
  that halt then held in the dispatcher, and ``STATUS.idle`` never rose.
- A core-register write across a short core reset: the AHB slave abandons
  a raised request and answers ERROR only when its view of the core reset
  was sampled after the request rose, and the core's ARM state then drops
  the request without running it. In every other case the core's own
  answer decides. In release 1.3 a write answered ERROR could still be
  done when the core reset ended before the slave saw it.
- The RTL patch (``eco/rtl.patch``) changes ``mme_dispatch`` (the port's
  registered ready, halt taken out of the start condition, and an RTL
  assertion that no first beat of a packet is taken under halt) and ``mme_ahb_regs`` (the new flop
  ``request_held``, the request of the edge before, reset by ``hresetn``).
- The bench patch (``eco/tb.patch``) adds the ``halt`` test at the start
  of the ``bist`` run and the ``reset_write`` sweep at the end of
  ``reset_clk``: a three-edge core reset in 57 steps of 250 ps across
  ``CTRL``, ``BIST`` and ``COUNT`` writes, at ``hclk`` 2.5 ns and 4 ns.
  Both fail on release 1.3's patched RTL and pass on the repair.
- The ECO stage hangs a new ``hclk`` flop on the nearest ``hclk`` leaf and
  the ``hclk`` chain (33), and puts new flops that lie farther from their
  leaf's driver than the median span of the start's flop leaves behind one
  buffer fed by that leaf (``runs/eco_2.rst``).

The partition is unchanged.

Targets of the release
----------------------

(*Chumphon-MME specification*, *Release 1.4*)

=============================================  ==============  ==============  ==========================
figure                                         release 1.3     target          release 1.4 (run)
=============================================  ==============  ==============  ==========================
``CTRL.halt`` and a write answered ERROR       as found        as the          bench 16 of 16 on the
across a core reset                                            interface       patched RTL, gatesim 24
                                                               states          of 24 on the synthesized
                                                                               and final netlists, with
                                                                               the ``halt`` and
                                                                               ``reset_write`` tests
                                                                               (release_eco_4)
top ports, pins, pin order, outline            unchanged       unchanged       frozen 7 of 7
                                                                               (release_eco_4)
start cells moved                              none            none, each      0 moved; 28 removed and
                                                               exception       44 clock-tree changes,
                                                               named           every one named
partition database                             release 1.2     unchanged,      recorded figures equal;
                                                               SIGNOFF PASS    SIGNOFF PASS
                                                                               (release_partition_6)
top setup at SS, hold at FF (sign-off)         +20.6, +9.1 ps  >= +5, +3 ps    +21.8, +9.1 ps
                                                                               (release_eco_4)
flat timing, both modes                        +3.7, +9.1 ps   >= 0            +3.7, +9.1 ps
                                                                               (make_signoff_6)
clock balance at SS, TT and FF                 17.4 ps         <= 18.9 ps      16.9 ps at FF
                                                                               (make_signoff_6)
every other target of the specification        met             still met       met, SIGNOFF PASS at
                                                                               both levels
=============================================  ==============  ==============  ==========================

The ECO's size: 593 cells added, 28 removed, none resized or moved, 1,223
nets rerouted, and the top's cell area from 5,092.1 to 5,098.7 um2
(release_eco_4). Cluster power stays at 328.62 mW.

.. image:: images/mme_top_eco.png
   :width: 900
   :alt: the ECO's new cells in the spine

The spine of the ECO'd top between the partition rows, with the ECO's new
cells other than fill and decap highlighted (``make eco-picture``, on the
release layout of make_signoff_6).

What was run
------------

On the release layouts (``runs/make_signoff_6.rst``):

============================  ===============================================
run                           result
============================  ===============================================
partition, whole sign-off     SIGNOFF PASS with the release bars
                              (release_partition_6)
ECO'd top, whole sign-off     SIGNOFF PASS with the release bars
                              (release_eco_4)
ECO equivalence               the ECO's final netlist equal to the patched
                              RTL (``make eco-equivalence``)
flat timing, both modes       setup +3.7 ps (SS), hold +9.1 ps (FF)
clock balance, SS, TT, FF     levels within 16.9 ps of the top's mean
drop per instance, 1.25 x     at most 1.52% VDD and 1.50% VSS, limit 3%
scan shift                    34 of 34 chains, the longest 4,927 flops
four-state reset              pass on the patched RTL and final netlists
gate enables                  no top input at a clock gate's enable
memory test, final netlists   64 of 64 banks; 64 of 64 faults named
floorplan                     every target
hand-off views                every slack figure timed equal to sign-off
                              within 0.1 ps, 48 of 48 items
============================  ===============================================

All of these ran in that one ``make signoff``, which ended with exit
status 0. Its final DEF files of both levels are identical to those of the
earlier build in ``runs/make_signoff_5.rst``. The sign-off of release 1.2's
top, the ECO's start, is not run; its release run is top_signoff_9.

Open
----

- The power targets of release 1.2 (``signoff/pending``): 39.95 mW a
  partition against 39.0 mW, and 328.62 mW for the cluster against
  321.0 mW.
- The balance between the levels is 16.9 ps at FF against the limit of
  18.9 ps (12.1 ps in release 1.2); the ECO's coupling to the clock trunk,
  measured in release 1.3, was not measured again.
- The result port's pulse register is 37.7 ps after the ``clk`` port
  registers' mean at SS, against 47.15 ps.
- The mutant that holds ``job_count[10]`` at 0 survives the bench, and two
  terms of the ``COUNT`` clear's condition cannot be seen from the ports.
- The partition's mutant that inverts bit 6 of the memory test's address
  into bank 7 survives the bench (release_partition_6, as before); no test
  was added.
- A core reset short enough to end before the request rises, unseen on the
  ``hclk`` side, leaves the command done and answered OKAY (*Chumphon-MME
  interface*, *Registers*). The sweep of the bench patch cannot see a
  ``COUNT`` clear that ran, since the reset has already emptied ``COUNT``.
- Capture patterns must pulse one clock domain a cycle, and no testbench or
  pattern check enforces this (design review V5).
- 11,460 hold buffers in the partition (design review K6) and no spare
  cells at either level (K7).
- Of the ECO's 592 new cells other than fill and decap, 521 lie in the drc
  check's 688 windows (``make eco-drc-windows``); the other 71 were not
  checked by the deck in this run.
- The bench README's copy says the watchdog is about four times the longest
  run; it is about 2.5 times.
