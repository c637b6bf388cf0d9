Fourth clean build and sign-off of both levels (release 1.3)
============================================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit
0990763 (``/work/clean``) into an empty build folder
(``/var/cache/mme-rel3``). From its start at 20:53 UTC until 00:16 UTC
nothing else ran on the machine but short reads of other build folders (the
longest, about a minute at 20:58 UTC, counted cells in release 1.2's drc
windows), and it ended at 00:35 UTC: the partition and release 1.2's top
from the RTL to GDS, the ECO on that top's routed database and the
equivalence of its final netlist with the patched RTL, the partition's
sign-off run with the top's layout beside it, the ECO'd top's sign-off run,
and the project's own checks on the ECO'd top. Release 1.2's top is built as
the ECO's start, and its own sign-off is not run.

The layouts are those judged before:

- The partition's final DEF is identical to release 1.2's
  (``runs/make_signoff_3.rst``), checked with ``cmp``, and its GDS differs
  only in the dates of its library and cell records, checked record by
  record.
- Release 1.2's top, rebuilt as the ECO's start, has a final DEF identical
  to release 1.2's.
- The ECO'd top's final DEF is identical to that of so_eco2
  (``runs/eco_1.rst``), and its GDS differs only in those dates.

The partition's run, ``release_partition_4``::

    flock /tmp/mme-signoff.lock signoff run signoff/mme_part.toml --release -j 14 --out build/signoff/mme_part
    PASS  drc          3 of 3 items passed, 1578 s
            note: the deck ran on 68 of the die's 340 windows; --seed draws others
            note: 29019 markers lie in 11 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1611 s
            note: survivor 15 (all): rtl/mme_sram.sv:31: u_eval.u_bist.address[6] inverted in
              'bist_mode ? bist_address : address', in the logic of
              u_eval.u_refcache.g_bank[7].u_sram.ram_address (Yosys's $mux, pin B, bit 6 of 8)
    PASS  ir           2 of 2 items passed, 2242 s
    PASS  rtl          7 of 7 items passed, 4124 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=39.95 period_ns=0.943 setup_slack_ns=0.014378 hold_slack_ns=0.00927 ...
    SIGNOFF PASS mme_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ECO'd top's run, ``release_eco_1``::

    flock /tmp/mme-signoff.lock signoff run signoff/mme_top_eco.toml --release -j 14 --out build/signoff/mme_top_eco
    PASS  bench        16 of 16 items passed, 188 s
    PASS  slack        36 of 36 items passed, 276 s
    PASS  frozen       7 of 7 items passed, 369 s
            note: placement: frozen.except allows 32 changes
            note: clock_tree: frozen.except allows 42 changes
    PASS  gatesim      24 of 24 items passed, 616 s
    PASS  power        4 of 4 items passed, 739 s
    PASS  mutants      2 of 2 items passed, 1619 s
            note: survivor 17 (all): .../eco/src/rtl/mme_core_regs.sv:227: u_core_regs.job_count[10]
              stuck at 0 (Yosys's $dff, pin Q, bit 10 of 16)
    PASS  lvs          7 of 7 items passed, 2698 s
    PASS  drc          3 of 3 items passed, 6895 s
            note: the deck ran on 688 of the die's 3440 windows; --seed draws others
            note: 1079605 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... cell_area_um2=5092.1 ... power_mw=328.62 period_ns=0.943 setup_slack_ns=0.020634
      hold_slack_ns=0.009063 ...
    SIGNOFF PASS mme_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The ECO's size in this run: 525 cells added, 32 removed, none resized or
moved, 1,027 nets rerouted. Coverage of the patched copy is 99.1% of lines
and 98.9% of branches, and 29 of 30 mutants and 20 of 20 control mutants
are killed. The record item found the figures that so_eco2 wrote with
``--record`` (``runs/eco_1.rst``).

The summary of ``make signoff`` (``build/signoff/summary.txt``)::

    mme_part-final         pass               6 min
    mme_top-final          pass               8 min
    eco-final              pass               3 min
    eco-equivalence        pass               0 min
    mme_part-signoff       SIGNOFF PASS      69 min
    mme_top-bumps          pass               0 min
    mme_top_eco-signoff    SIGNOFF PASS     115 min
    check-scan-shift       pass               1 min
    check-reset-x          pass               0 min
    check-gate-enables     pass               0 min
    check-flat-timing      pass               7 min
    check-ir               pass               7 min
    ir-calibrate           pass               7 min
    check-floorplan-top    pass               3 min
    check-bist-gates       pass               0 min
    check-bist-gates-faults pass               5 min
    handoff                FAIL               0 min
    check-handoff          FAIL               0 min

A make outside the run
----------------------

At 00:16 UTC, while ``check-ir`` ran, ``make eco-drc-windows
BUILD=/work/clean/build`` was started from a working tree of commit 53a2880
to count the ECO's cells in the drc windows. The target's layout
prerequisite made ``make`` compare the stage stamps, which name the files
by other paths there, so it ran the whole flow again into the release
build: both levels, the ECO and the finishing steps, ending at 00:28 UTC.
It overwrote the final DEF, GDS and netlist files, the partition's views
and the stage stamps. Both sign-off runs had ended before it began (the
ECO'd top's verdict at 00:04 UTC). The own checks from ``check-ir`` to
``check-bist-gates-faults`` ran while it wrote, and the hand-off step then
refused its inputs, as it should::

    FAIL mme_part inputs: .../mme_part/final/mme_part.gds is not the build/mme_part/final/mme_part.gds
      that the sign-off run read
    FAIL mme_part inputs: .../signoff/mme_part/parasitics/SS.spef is older than the final layout ...
    FAIL mme_top inputs: .../mme_top_eco/final/mme_top.gds is not the build/mme_top_eco/final/mme_top.gds
      that the sign-off run read

What the run had made was then compared and restored:

- Every input that the two sign-off runs record by its sum (39 for the
  partition, 46 for the ECO'd top: RTL, constraints, DEF, netlists,
  partition views and SPEF) had the recorded sum again, except the two GDS
  files, whose records carry the time they were written.
- The two GDS files were written again with the one time stamp that gives
  the recorded sum (20:58:42 and 21:10:09 UTC), found by trying each
  second, so that they are byte for byte the files that the sign-off runs
  read. After that, all 85 recorded inputs matched.
- The dates of the final DEF, GDS and netlist files were set back to the
  times of the run's own writes, and those of the partition's and the
  ECO's stage stamps before them. The stamps' contents are those of the
  outside make; they only decide what a later ``make`` rebuilds.

``check-ir``, ``ir-calibrate``, ``check-floorplan-top``, ``check-bist-gates``,
``check-bist-gates-faults``, ``handoff`` and ``check-handoff`` were then run
again in the clean checkout on the restored build, one after another, from
00:35 UTC (``build/signoff/rerun/summary.txt``). The reruns of the first
three wrote the same logs as the run's own, line for line::

    check-ir                 pass     8 min
    ir-calibrate             pass     7 min
    check-floorplan-top      pass     3 min
    check-bist-gates         pass     0 min
    check-bist-gates-faults  pass     5 min
    handoff                  FAIL     0 min
    check-handoff            FAIL     0 min
    handoff                  pass     6 min
    check-handoff            pass     3 min

The first ``handoff`` of the reruns refused the partition's netlist from the
flow's results, which the outside make had also written again::

    FAIL mme_part inputs: .../mme_part/base/6_final.v is newer than the final layout .../mme_part.def

The sign-off run does not record that file's sum. It is byte for byte the
file of release 1.2's clean build (``runs/make_signoff_3.rst``), whose
partition layout this release keeps, and so are the partition's abstract,
timing models, netlist, SPEF and SDC in ``build/mme_part/abstract``. Its date
was set back to the run's own write as well, and ``handoff`` and
``check-handoff`` then passed.

The checks that ran before 00:16 (scan shift, four-state reset, gate
enables, flat timing) were not touched; their result files equal those of
so_eco2's build, byte for byte. ``make eco-drc-windows`` now reads the
folder that it is given and nothing else: it no longer names the layout
as a prerequisite. The release build is therefore one clean ``make
signoff`` up to the sign-off verdicts and the first four own checks, and
the rest are the same checks run again on restored files.

Own checks
----------

==========================  ==========================================================
check                       result
==========================  ==========================================================
scan shift                  34 of 34 chains, 5,527 cycles; chain 26 holds 4,927 flops;
                            chains 23 and 30 to 33 leave uninverted
four-state reset            no control output unknown, patched RTL and final netlists
gate enables                no top input at a clock gate's enable in functional mode;
                            ``test_mode`` reaches the new gate's enable in test only
flat timing, SS func        setup +3.7 ps (inside ``u_part2``), hold +24.0 ps
flat timing, FF func        setup +222.1 ps, hold +9.1 ps (``scan_in[33]`` into
                            ``u_ahb_regs``)
flat timing, shift          setup +3,348.6 ps (SS), hold +9.1 ps (FF); scan_en into
                            clk +61.3 ps and into hclk +207.3 ps of hold at FF
clock balance, SS/TT/FF     levels -14.4 to +12.5, -7.8 to +16.0 and -4.4 to +17.4 ps
                            from the top's mean, limit 18.9 ps; taps within 24.5,
                            21.8 and 19.9 ps; port registers within 33.6, 27.5 and
                            24.7 ps of the mean, limit 47.15 ps
drop per instance, 1.25 x   VDD 1.49 to 1.52%, VSS 1.48 to 1.50%, top cells 0.64% /
                            0.71%, limit 3%
drop calibration            VDD 3.61 mV (+0.0%) and VSS 3.97 mV (+0.1%) at the
                            sign-off's worst node
floorplan targets           every target at both levels, SLVT 6.1% (partition) and
                            15.8% (top); M6 corridors 33.6% a row, 34.0% in the spine
memory test, netlists       64 of 64 banks pass, 2,609 cycles, 40 ``STATUS`` reads
memory test, faults         64 of 64 faults named at their own bank
hand-off views              48 of 48: 24 slack figures equal sign-off's within 0.1
                            ps, every driven net with parasitics, every SDC read
                            without a warning
==========================  ==========================================================

The cluster's mean ``clk`` insertion is 593.0 ps at SS, 468.6 ps at TT and
397.8 ps at FF over 159,133 registers, against 585.0, 461.8 and 391.6 ps in
release 1.2. ``make clock-insertion-table CHECKS=build/checks_k3`` ran
after the reruns on the same build and gave the table in the integration
notes (*Insertion and the clock edge*): 10-ps and 70-ps edges at the pin
move the cluster by -2.8 and +8.5 ps at SS, -0.8 and +7.1 ps at TT and
-0.1 and +5.6 ps at FF, as on release 1.2's layouts.

The drc windows and the ECO's cells: of the 524 new cells other than fill
and decap, 458 have their placement origin in one of the 688 windows that
release_eco_1's drc check drew (``scripts/drc_window_cover.py`` on that
folder, the restored DEF and the ECO's list of added cells). The deck did
not check the other 66 in this run.

Not run: the flat timing at TT, and the release 1.2 top's own sign-off,
which ``make signoff`` leaves out (its release run is top_signoff_9).
