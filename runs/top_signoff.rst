First sign-off run of the top
=============================

The whole sign-off run took the routed top of the ``top_route 2`` record
(the layout of commit 0a22523, before the RTL change of commit 2b4048b
reached it) with the routed partition's views and GDS. Timing, the clock
tree, placement, routing, the grid, power, equivalence with the RTL and LVS
passed. Setup and hold are met at both corners and in both modes::

    PASS  slack        36 of 36 items passed, 254 s
            note: timed by the project's Liberty views as given, not flat: mme_part
    PASS  clocks       16 of 16 items passed, 1268 s
    PASS  routing      6 of 6 items passed, 1574 s
    PASS  power        4 of 4 items passed, 1467 s
            note: each mme_part counts with the 40.58 mW of its own run
    PASS  lvs          7 of 7 items passed, 2438 s

Static drop
-----------

The drop was three times the specification's limit on both rails, worst at
the middle of the north partitions::

    FAIL  ir           0 of 2 items passed, 2167 s
            fail drop/VDD: 4.2861 % (at most 1.4), 30 mV at u_part1 (297.497, 331.678)
            fail drop/VSS: 4.6747 % (at most 1.4), 32.7 mV at u_part2 (497.497, 331.294)

Each partition draws about 58 mA from six to eight bumps of each net. A
bump fed one M9 strap 1.6 um wide, at 0.4 ohm a square about 0.25 ohm per
um, and the straps stood 25 um apart, so the current ran tens of microns
through a few ohms before it reached M8. M8 and M9 are now 2 um wide, the
widest that the rules allow, on a 6-um pitch, which puts two thirds of both
layers on the supply and two or three straps of each net under every pad.
That layout is routed with no router violation, but its drop is not yet
measured by sign-off, and its timing fell back (see below).

Other failures
--------------

- ``structure``: 65 inputs that the RTL reads nowhere (address bits outside
  the register index, write data above bit 0, ``ahb_hburst`` and
  ``ahb_hprot``), with no ``[[allow]]`` entry.
- ``electrical``: ``job_valid`` meets logic with no buffer, because the
  placement's repair removed its port buffer.
- ``crossings``: the register handshake, the reset synchronizers and the
  data they qualify have no ``[[crossing]]`` entries yet (446 crossings).
- ``gatesim``: all 20 runs stop at time 0 on the assertion at line 370 of
  the partition's RTL, on the synthesized and the final netlist alike,
  before any reset. The RTL change of commit 2b4048b addresses this and is
  not in the layout that was run.

Crossing entries for the handshake, the reset synchronizers and the held
data were added to the configuration after the run, and are not judged yet.

The run was stopped in ``drc``, which it had reached after 40 minutes. The
die of 800 x 420 um is checked on 688 windows of 10 um, and eight windows
took about two minutes, so the check would have held the machine's sign-off
lock for about three hours. ``drc``, ``levels``, ``goals`` and ``record`` are
therefore not judged. The partition's own run ended FAIL, so ``levels``
would have stayed open in any case.

Layout after the grid change
----------------------------

The grid change was routed together with the changed RTL. Timing at the
routed stage, from the flow's reports, is worse than that of the run above,
and it has not been through sign-off:

=================================  ==================  ==================
figure                             signed-off layout   wide M8 and M9
=================================  ==================  ==================
func setup WNS / TNS (ps)          +10.0 / 0           -35.4 / -353.8
func hold WNS (ps)                 +11.0               -4.0
global route edges over capacity   374                 917
router violations                  0                   0
SLVT share of cells                15.6%               16.2%
=================================  ==================  ==================

The worst paths are again the fill inputs and the enable of
``u_fill.u_head_gate``, whose clock arrives early, and two paths into
``u_part6``. Which of the two changes costs the slack is not separated.
