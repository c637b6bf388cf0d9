Fifth sign-off run of the partition
===================================

The partition's RTL, layout and constraints are those of the fourth run:
the clean build of commit ad1956f (``make signoff`` into an empty build
folder, see ``runs/make_signoff_1.rst``) gave the same synthesized netlist
and the same final DEF (sum 57e0fcf3...) at the pinned six layout threads.
One input of the run changed. The drop analysis is now fed where the top's
M7 straps land on the partition's M6 straps since the top's M7 went to a
5-um pitch: 798 VDD and 819 VSS points, written by
``make part-power-sources`` from the top's DEF, in place of the 399 and 420
points of the 10-um pitch.

The whole run (14 threads, 43 minutes)::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  drc          3 of 3 items passed
          note: the deck ran on 68 of the die's 340 windows
          note: 28811 markers lie in 12 rules that stock blocks break too,
                and are not judged
    PASS  ir           2 of 2 items passed
          note: static, with ideal supplies: VDD at the 798 points of
                power.sources; VSS at the 819 points of power.sources
    PASS  record       17 of 17 items passed
    SIGNOFF PASS mme_part: 28 passed; not applicable: lock, frozen,
          antenna, rebuilt, levels, faults

``lock`` reads N/A here because the clean clone has no reference copy of
the locked limits beside it. In the working tree ``signoff lock`` passes.

=====================  =====================  =====================
figure                 fourth run             fifth run
=====================  =====================  =====================
setup, SS              +26.7 ps               +26.7 ps
hold, FF               +2.3 ps                +2.3 ps
drop, VDD / VSS        0.89% / 0.89%          0.852% / 0.853%
power                  40.58 mW               40.58 mW
=====================  =====================  =====================
