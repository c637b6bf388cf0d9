Release 1.1
===========

Release 1.1 of Chumphon-MME is tagged ``v1.1``. Its layouts are those that
``make signoff`` built from commit 4d64632 into an empty build folder
(``runs/make_signoff_2.rst``). The RTL is that of commit b649d9c, as in
release 1.0. Later commits up to the tag change records, documents and the
calibration check's handling of cells that share a node, nothing that a
layout reads.

Changes from release 1.0
------------------------

- The partition's supply pins are M6 rectangles at the landings of the
  top's M7 straps (798 VDD, 819 VSS), drawn in its own database, and both
  levels' drop analyses take the partition's current there
  (*Chumphon-MME power grid and bumps*, *Supply pins at the landings*). The
  strap metal of both levels is unchanged. The top's floorplan check fails
  on a partition pin without a V6 via from M7.
- The shift mode of both levels leaves ``scan_en`` free with its 30% port
  budget, against ``clk`` and ``hclk`` at the top, and holds ``test_mode``
  high, so the capture cycle and the paths of ``scan_en`` are timed. Each
  capture cycle must pulse one clock domain only (*Chumphon-MME integration
  notes*, *Scan and test*). Both levels' layout constraints budget
  ``scan_en``, so its hold is repaired.
- The top's routed stage ends with a hold pass on the input ports, which
  moves cells to a slower threshold voltage or adds a buffer where setup
  allows (``runs/supply_pins.rst``).
- The bench has a directed run, ``reset_request``, for a fabric reset on
  the request edge of a register write (design review G4 and V7).
- ``make signoff`` also runs the drop calibration and the memory test's
  fault sweep on the final netlists.

What was run
------------

On the release layouts (``runs/make_signoff_2.rst``):

============================  ===============================================
run                           result
============================  ===============================================
partition, whole sign-off     SIGNOFF PASS (signoff_partition_6), and with
                              the release bars (release_partition_2)
top, whole sign-off           SIGNOFF PASS with the release bars
                              (top_signoff_8)
timing, top                   setup +2.9 ps (SS), hold +0.5 ps (FF), shift
                              +3,499 ps and +0.5 ps
drop, sign-off analysis       top 0.54% VDD, 0.60% VSS; partition 0.86%,
                              0.87%
flat timing, both modes       setup +2.2 ps (SS), hold +1.7 ps (FF)
drop per instance, 1.25 x     at most 1.47% VDD and 1.54% VSS, limit 3%
scan shift                    34 of 34 chains
four-state reset              pass on RTL and final netlists
gate enables                  no top input at a clock gate's enable
memory test, final netlists   64 of 64 banks; 64 of 64 faults named at their
                              own bank
floorplan and clock balance   every target, a V6 via on all 12,936 supply
                              pins; levels within 17.2 ps of the top
drop calibration              +0.0% on both rails at the sign-off's worst
                              node, after the fix of a tie
hand-off views                timed equal to sign-off within 0.1 ps (48
                              figures)
============================  ===============================================

The bench, with ``reset_request``, coverage (99.1% lines, 98.9% branches)
and mutants (30 of 30, 20 of 20) ran within the whole sign-off runs and in
CI.

Open
----

- The fill inputs' setup and hold are the thinnest margins of the cluster
  (+2.9 and +0.5 ps at sign-off), held by the layout's own hold pass on the
  input ports. Any change to the top's layout must be judged at sign-off
  for them.
- Capture patterns must pulse one clock domain a cycle, and no testbench or
  pattern check enforces this (design review V5).
- The idle clock power of the fill and job input registers (design review
  G5) is accepted, not measured.
- ``make signoff`` did not run to its end undisturbed: its top run was
  killed for memory while release runs shared the machine, the top was run
  once more with the release bars, and the calibration, which failed on a
  tie between two cells of one node, was run again with the fixed check
  (``runs/make_signoff_2.rst``).
