Sixth build and sign-off of both levels (release 1.4, one ``make signoff``)
===========================================================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit
1fe32af into an empty build folder (``/var/cache/mme-rel5``, reached through
the clone's ``build`` link). It started at 20:53 UTC and ended at 22:37 UTC
with exit status 0. Nothing else of the project ran on the machine in that
time but reads of its logs and three ``cmp`` of final DEF files, each a few
seconds long. Commit 1fe32af differs from b44a7d2, on which release 1.4's
top was signed off in ``runs/make_signoff_5.rst``, only in documents and run
records.

The run did each step of ``scripts/signoff_all.sh``:

- the partition and release 1.2's top from the RTL to GDS;
- the ECO on that top's routed database, and the equivalence of its final
  netlist with the patched RTL;
- the partition's sign-off run, with the top's layout beside it;
- the ECO'd top's sign-off run;
- the project's own checks on the ECO'd top, and the hand-off views.

Release 1.2's top is built as the ECO's start, and its own sign-off is not
run.

The summary of ``make signoff`` (``build/signoff/summary.txt``)::

    mme_part-final         pass               3 min
    mme_top-final          pass               4 min
    eco-final              pass               2 min
    eco-equivalence        pass               0 min
    mme_part-signoff       SIGNOFF PASS      26 min
    mme_top-bumps          pass               0 min
    mme_top_eco-signoff    SIGNOFF PASS      53 min
    check-scan-shift       pass               0 min
    check-reset-x          pass               0 min
    check-gate-enables     pass               0 min
    check-flat-timing      pass               3 min
    check-ir               pass               4 min
    ir-calibrate           pass               4 min
    check-floorplan-top    pass               2 min
    check-bist-gates       pass               0 min
    check-bist-gates-faults pass               3 min
    handoff                pass               3 min
    check-handoff          pass               2 min

The ECO's equivalence step ends ``EQUIVALENT``: the final netlist equals
the patched RTL in functional mode, with the eight partitions compared at
their pins.

The layouts are those of make_signoff_5
---------------------------------------

The files of this build were compared with those of make_signoff_5's build
(``/var/cache/mme-build``):

- The final DEF files are identical (``cmp``):
  - the partition's;
  - release 1.2's top, built as the ECO's start;
  - the ECO'd top's.
- The ECO'd top's final netlist is identical.
- The ECO stage's lists of added, removed and moved cells, new flops and
  clock cells are identical.
- The GDS files of the partition and the ECO'd top differ only in the
  dates of their library and cell records. A record-by-record reader showed
  this:
  - the partition: 10,660,409 records;
  - the ECO'd top: 18,596,068 records.

  The same reader reported a difference when it was given the partition's
  GDS against the top's.
- The two sign-off reports (``report.json``) differ only in paths, times
  and those two GDS sums.
- The log of every own check is equal line for line to make_signoff_5's,
  apart from paths and times. The hand-off step ran its steps in another
  order, and its lines are equal once sorted.

The partition's run, ``release_partition_6``::

    flock /tmp/mme-signoff.lock signoff run signoff/mme_part.toml --release -j 14 --out build/signoff/mme_part
    PASS  gatesim      22 of 22 items passed, 754 s
    PASS  drc          3 of 3 items passed, 765 s
            note: the deck ran on 68 of the die's 340 windows; --seed draws others
            note: 29019 markers lie in 11 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 794 s
            note: survivor 15 (all): rtl/mme_sram.sv:31: u_eval.u_bist.address[6] inverted in
              'bist_mode ? bist_address : address', ...
    PASS  ir           2 of 2 items passed, 1162 s
    PASS  rtl          7 of 7 items passed, 1540 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... synth_cells=59616 ... power_mw=39.95 period_ns=0.943 setup_slack_ns=0.014378
      hold_slack_ns=0.00927 ...
    SIGNOFF PASS mme_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ECO'd top's run, ``release_eco_4``::

    flock /tmp/mme-signoff.lock signoff run signoff/mme_top_eco.toml --release -j 14 --out build/signoff/mme_top_eco
    PASS  slack        36 of 36 items passed, 122 s
    PASS  bench        16 of 16 items passed, 126 s
    PASS  frozen       7 of 7 items passed, 153 s
            note: placement: frozen.except allows 28 changes
            note: clock_tree: frozen.except allows 44 changes
    PASS  gatesim      24 of 24 items passed, 360 s
    PASS  clocks       16 of 16 items passed, 534 s
    PASS  power        4 of 4 items passed, 563 s
    PASS  mutants      2 of 2 items passed, 788 s
            note: survivor 17 (all): .../eco/src/rtl/mme_core_regs.sv:227: u_core_regs.job_count[10]
              stuck at 0 (Yosys's $dff, pin Q, bit 10 of 16)
    PASS  lvs          7 of 7 items passed, 1217 s
    PASS  ir           2 of 2 items passed, 1374 s
      drop/VDD 0.51586 % (at most 1.4), 3.61 mV at clock_branch_west_2
      drop/VSS 0.56743 % (at most 1.4), 3.97 mV at clock_branch_west_2
    PASS  drc          3 of 3 items passed, 3171 s
            note: the deck ran on 688 of the die's 3440 windows; --seed draws others
            note: 1079625 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... cell_area_um2=5098.7 ... power_mw=328.62 period_ns=0.943 setup_slack_ns=0.021778
      hold_slack_ns=0.009061 ... excepted_endpoints=16350 ...
    SIGNOFF PASS mme_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The run's results:

- Clocks check: the result port's pulse register is the latest ``clk``
  port register at SS, 37.7 ps after the mean (limit 47.15 ps).
- The ECO's size: 593 cells added, 28 removed, none resized or moved,
  1,223 nets rerouted. The top's cell area is 5,098.7 um2.
- Cluster power is 328.62 mW.
- Coverage of the patched copy is 99.5% of lines and 99.2% of branches.
- 29 of 30 mutants and 20 of 20 control mutants are killed.
- Every figure that the record items compare equals the one in
  ``runs/signoff.csv``.

The own checks
--------------

Their figures are those of make_signoff_5, since their logs are equal:

============================  ===============================================
check                         result
============================  ===============================================
scan shift                    34 of 34 chains, 5,527 cycles; the longest 4,927
                              flops (26); chain 33 53 flops
four-state reset              no control output unknown, on the patched RTL
                              and the final netlists
gate enables                  1,058 clock gates; no input reaches an enable in
                              functional mode
flat timing                   func +3.7 ps (SS), +9.1 ps (FF); shift
                              +3,360.4 ps, +9.1 ps; ``scan_en`` into ``hclk``
                              +6,192.4 / +203.2 ps
drop per instance, 1.25 x     VDD 1.49 to 1.52%, VSS 1.48 to 1.50%, top cells
                              0.64% / 0.71%, limit 3%
drop calibration              the sign-off's worst nodes at +0.0% (VDD) and
                              +0.1% (VSS)
floorplan, clock tree         every target; partitions' means within 12.6 ps
                              (SS), 15.5 ps (TT) and 16.9 ps (FF) of the
                              top's (limit 18.9 ps)
memory test, final netlists   64 of 64 banks, 2,609 cycles; 64 of 64 faults
                              named
hand-off views                48 of 48 items, every slack figure equal to
                              sign-off within 0.1 ps
============================  ===============================================

After make signoff
------------------

Three more targets ran on the same build after ``make signoff`` had ended:

- ``make clock-insertion-table`` gives the cluster's ``clk`` mean as 590.1,
  466.2 and 395.6 ps at SS, TT and FF, and shifts of -2.8 / +8.5 ps at SS
  for 10- and 70-ps edges, as in make_signoff_5.
- ``make eco-drc-windows``: of the 592 new cells other than fill, decap and
  tap, 521 lie in the 688 windows that release_eco_4's drc check drew.
- ``make eco-picture`` drew a picture whose pixels all equal those of the
  committed ``doc/images/mme_top_eco.png`` (ImageMagick's ``compare
  -metric AE`` gives 0). Only the PNG's metadata differs, so the committed
  file was kept.
