Fifth build and sign-off of both levels (release 1.4)
=====================================================

Release 1.4 is the register-control repair in the ECO patch, laid out by
the ECO stage of commit 53cbaf7 on release 1.2's routed top, with
``COUNT`` as before. Its layouts were built in one build folder
(``/var/cache/mme-build``) that started empty at 15:28 UTC on a machine
where nothing else of the project ran but the steps below and the trial
checks of ``runs/eco_2.rst``. The partition's release run shared the
machine with the ECO stage, its trial checks and the other steps up to
16:10; the top's release runs and the own checks ran alone. They were not built by one ``make signoff``: the
steps of ``scripts/signoff_all.sh`` were started one by one, so that the
partition's sign-off could run while the ECO stage was still being tried.
Each step is a ``make`` target of the committed tree, and every stage is
redone only when the content of its inputs changes:

=====  ==================================================  ==========================
UTC    step                                                tree
=====  ==================================================  ==========================
15:28  ``make eco-start``: the partition to its abstract,  7fd8ddb, with the ECO
       release 1.2's top to its routed database            stage's change (not read)
15:36  ``make LEVEL=mme_part final views``, then the       the same
       partition's release run ``release_partition_5``
       (``-j 10``)
15:37  ``make eco-synth``                                  the same
15:49  ``make eco-final``: the ECO stage and its           the same; the ECO stage
       finishing steps                                     committed unchanged as
                                                           53cbaf7
16:04  ``make LEVEL=mme_top final`` (the frozen table's    the same
       start) and ``make eco-equivalence``
16:10  ``make LEVEL=mme_top bumps`` and ``make             53cbaf7
       eco-signoff SIGNOFF_FLAGS=--release``:
       ``release_eco_2``
17:10  ``signoff run ... --only exceptions --record``      53cbaf7, then b44a7d2
17:17  ``make eco-signoff SIGNOFF_FLAGS=--release``:       b44a7d2
       ``release_eco_3``
18:10  the own checks and the hand-off views, in the       b44a7d2
       order of ``scripts/signoff_all.sh``, then ``make
       clock-insertion-table``, ``make eco-drc-windows``
       and ``make eco-picture``
=====  ==================================================  ==========================

The ECO stage's stamp (``build/eco/stamps/eco.sha``) was computed again from
the files of commit 53cbaf7 (the target netlist, release 1.2's routed top,
``flow/mme_top/eco.tcl`` and the two hooks in ``tools/``) and equals the one
that the ECO's run wrote, so the ECO'd top is what that commit builds.
Commits 53cbaf7 and b44a7d2 change nothing that the partition or release
1.2's top reads. The partition's RTL, constraints and flow are those of
release 1.3, and every figure that its record item compares equals the one
in ``runs/signoff.csv`` to every digit recorded there. The final DEF, GDS and
netlist files of both levels had the same SHA-256 sums before and after the
last three steps, which run ``make`` on the layout's targets.

The partition's run, ``release_partition_5``::

    flock /tmp/mme-signoff.lock signoff run signoff/mme_part.toml --release -j 10 --out build/signoff/mme_part
    PASS  gatesim      22 of 22 items passed, 882 s
    PASS  drc          3 of 3 items passed, 937 s
            note: the deck ran on 68 of the die's 340 windows; --seed draws others
            note: 29019 markers lie in 11 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1022 s
            note: survivor 15 (all): rtl/mme_sram.sv:31: u_eval.u_bist.address[6] inverted in
              'bist_mode ? bist_address : address', ...
    PASS  ir           2 of 2 items passed, 1165 s
    PASS  rtl          7 of 7 items passed, 1517 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... synth_cells=59616 ... power_mw=39.95 period_ns=0.943 setup_slack_ns=0.014378
      hold_slack_ns=0.00927 ...
    SIGNOFF PASS mme_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ECO'd top's first release run, ``release_eco_2``, passed every check
but one::

    flock /tmp/mme-signoff.lock signoff run signoff/mme_top_eco.toml --release -j 14 --out build/signoff/mme_top_eco
    PASS  bench        16 of 16 items passed, 106 s
    PASS  frozen       7 of 7 items passed, 142 s
    PASS  gatesim      24 of 24 items passed, 423 s
    PASS  clocks       16 of 16 items passed, 600 s
    PASS  mutants      2 of 2 items passed, 863 s
    PASS  drc          3 of 3 items passed, 3028 s
    FAIL  record       19 of 20 items passed, 0 s
      excepted_endpoints: 16350, recorded as 16348 (within 0.02)
    SIGNOFF FAIL mme_top_eco (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

The two more excepted endpoints come with the new ``hclk`` flop
``u_ahb_regs.request_held``, whose D and SI pins the run's exceptions audit
lists; the constraints and their 15 exceptions did not change. A run of the
exceptions check with ``--record`` wrote the new count into
``runs/signoff.csv`` (commit b44a7d2), and the whole release run was made
again.

The ECO'd top's second release run, ``release_eco_3``::

    flock /tmp/mme-signoff.lock signoff run signoff/mme_top_eco.toml --release -j 14 --out build/signoff/mme_top_eco
    PASS  bench        16 of 16 items passed, 126 s
    PASS  slack        36 of 36 items passed, 131 s
    PASS  frozen       7 of 7 items passed, 155 s
            note: placement: frozen.except allows 28 changes
            note: clock_tree: frozen.except allows 44 changes
    PASS  gatesim      24 of 24 items passed, 476 s
    PASS  clocks       16 of 16 items passed, 588 s
    PASS  power        4 of 4 items passed, 593 s
    PASS  mutants      2 of 2 items passed, 848 s
            note: survivor 17 (all): .../eco/src/rtl/mme_core_regs.sv:227: u_core_regs.job_count[10]
              stuck at 0 (Yosys's $dff, pin Q, bit 10 of 16)
    PASS  lvs          7 of 7 items passed, 1160 s
    PASS  ir           2 of 2 items passed, 1233 s
      drop/VDD 0.51586 % (at most 1.4), 3.61 mV at clock_branch_west_2
      drop/VSS 0.56743 % (at most 1.4), 3.97 mV at clock_branch_west_2
    PASS  drc          3 of 3 items passed, 2908 s
            note: the deck ran on 688 of the die's 3440 windows; --seed draws others
            note: 1079625 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... cell_area_um2=5098.71 ... power_mw=328.62 period_ns=0.943 setup_slack_ns=0.021778
      hold_slack_ns=0.009061 ... excepted_endpoints=16350 ...
    SIGNOFF PASS mme_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Its clocks check: the result port's pulse register, behind the ECO's leaf
buffer, is the latest ``clk`` port register at SS, 37.7 ps after the mean
(limit 47.15 ps); the clock slew is at most 33.8 ps at TT. The bench's new
tests (``halt`` in the ``bist`` run, ``reset_write`` in ``reset_clk``) pass
in the bench on the patched RTL and in gatesim on the synthesized and final
netlists.

The ECO's size in this run: 593 cells added, 28 removed, none resized or
moved, 1,223 nets rerouted, and the top's cell area 5,098.7 um2 (5,092.1 in
release 1.3). Cluster power is 328.62 mW, as in release 1.3. Coverage of the patched copy is 99.5% of
lines and 99.2% of branches; 29 of 30 mutants and 20 of 20 control mutants
are killed, and the survivor is release 1.3's ``job_count[10]``.

The own checks
--------------

Run from 18:10 UTC on the build of the release runs, alone on the machine,
by a loop over the targets that ``scripts/signoff_all.sh`` names, in its
order::

    check-scan-shift         pass       0 min
    check-reset-x            pass       0 min
    check-gate-enables       pass       0 min
    check-flat-timing        pass       3 min
    check-ir                 pass       4 min
    ir-calibrate             pass       3 min
    check-floorplan-top      pass       2 min
    check-bist-gates         pass       0 min
    check-bist-gates-faults  pass       3 min
    handoff                  pass       3 min
    check-handoff            pass       2 min

============================  ===============================================
check                         result
============================  ===============================================
scan shift                    34 of 34 chains, 5,527 cycles; the longest 4,927
                              flops (26); chain 33 53 flops, now leaving
                              inverted
four-state reset              no control output unknown, on the patched RTL
                              and the final netlists
gate enables                  1,058 clock gates; no input reaches an enable in
                              functional mode
flat timing                   func +3.7 ps (SS, inside ``u_part2``), +9.1 ps
                              (FF); shift +3,360.4 ps, +9.1 ps; ``scan_en``
                              into ``hclk`` +6,192.4 / +203.2 ps
drop per instance, 1.25 x     VDD 1.49 to 1.52%, VSS 1.48 to 1.50%, top cells
                              0.64% / 0.71%, limit 3%
drop calibration              the sign-off's worst nodes at +0.0% (VDD) and
                              +0.1% (VSS)
floorplan, clock tree         every target; SLVT 6.1% (partition), 15.8%
                              (top); M6 corridors 33.6% a row, 34.0% in the
                              spine; partitions' means within 12.6 ps (SS),
                              15.5 ps (TT) and 16.9 ps (FF) of the top's
                              (limit 18.9 ps); ``clk`` port registers within
                              38.1 / 30.0 / 25.3 ps of the mean
memory test, final netlists   64 of 64 banks, 2,609 cycles, 40 ``STATUS``
                              reads; 64 of 64 faults named
hand-off views                48 of 48 items, every slack figure equal to
                              sign-off within 0.1 ps
============================  ===============================================

``make clock-insertion-table`` (*Chumphon-MME integration notes*,
*Insertion and the clock edge*) gives the cluster's ``clk`` mean as 590.1,
466.2 and 395.6 ps at SS, TT and FF for the BUFx4 edge, and the same shifts
for 10- and 70-ps edges as in release 1.3 (-2.8 / +8.5 ps at SS).

``make eco-drc-windows``: of the 592 new cells other than fill, decap and
tap, 521 lie in the 688 windows that release_eco_3's drc check drew; the
deck did not check the other 71. ``make eco-picture`` drew
``doc/images/mme_top_eco.png`` from the final layout.
