Third sign-off run of the partition
===================================

The build folder was empty at the start of this run's session, so the
partition was built again from the committed files of commit 0dfebf4 with
``make LEVEL=mme_part NUM_CORES=8 final views``. The flow repeated the
layout of the earlier runs exactly: the final DEF's sum
(57e0fcf3...) and the stage figures (setup +17.1 ps and hold +3.9 ps at
route, 77,595 cells, 56.8%) are those of the ``route`` record. The GDS
differs from the earlier one only in the date that its header carries.

The whole run (``make LEVEL=mme_part signoff``, 8 threads) took 31 minutes
and ended::

    PASS  slack        36 of 36 items passed, 401 s
    PASS  clocks       10 of 10 items passed, 1067 s
    PASS  power        3 of 3 items passed, 1304 s
    PASS  gatesim      20 of 20 items passed, 1409 s
    PASS  drc          3 of 3 items passed, 1452 s
    PASS  ir           2 of 2 items passed, 1581 s
    PASS  rtl          7 of 7 items passed, 1843 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=40.581 period_ns=0.943 setup_slack_ns=0.026704
             hold_slack_ns=0.002315 timed_endpoints=77262 ...
    SIGNOFF PASS mme_part: 28 passed; not applicable: frozen, antenna,
             rebuilt, levels, goals, faults

Every other check (lock, placement, size, structure, grid, design,
crossings, LVS, macros, equivalence, electrical, parasitics, corners,
bench, coverage, routing, exceptions, constraints, SDC, mutants) passed as
well. The partition is signed off on this layout and the RTL of commit
2b4048b; the figures equal those in ``runs/signoff.csv``, so the record was
not rewritten.
