Third clean build and sign-off of both levels (release 1.2)
===========================================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit
dfdc8b0 (``/work/clean``) into an empty build folder
(``/var/cache/mme-rel2``), with no other run on the machine from its start
at 11:45 UTC to its end: both levels from the RTL to GDS, the partition's
sign-off run with the top's layout beside it, the top's sign-off run, and
the project's own checks. ``SIGNOFF_FLAGS=--release`` gives both sign-off
runs the release bars, so that they are the release runs as well and no
second heavy run is needed (design review H1). The partition's and the
top's final DEF are identical to those judged in ``runs/part_tree.rst``
(so_tree1) and ``runs/top_clock.rst`` (top_clock_3), checked with ``cmp``.

The partition's run, ``release_partition_3``::

    flock /tmp/mme-signoff.lock signoff run signoff/mme_part.toml --release -j 14 --out build/signoff/mme_part
    PASS  drc          3 of 3 items passed, 1702 s
            note: the deck ran on 68 of the die's 340 windows; --seed draws others
            note: 29019 markers lie in 11 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 2424 s
    PASS  rtl          7 of 7 items passed, 3905 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mme_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's run, ``top_signoff_9``::

    flock /tmp/mme-signoff.lock signoff run signoff/mme_top.toml --release -j 14 --out build/signoff/mme_top
    PASS  power        4 of 4 items passed, 617 s
            note: each mme_part counts with the 39.95 mW of its own run
    PASS  ir           2 of 2 items passed, 1962 s
    PASS  drc          3 of 3 items passed, 8020 s
            note: the deck ran on 688 of the die's 3440 windows; --seed draws others
            note: 1079017 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... power_mw=328.57 period_ns=0.943 setup_slack_ns=0.021515 hold_slack_ns=0.009063 ...
    SIGNOFF PASS mme_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The summary of ``make signoff`` (``build/signoff/summary.txt``), ended at
15:58 UTC::

    mme_part-final         pass               6 min
    mme_top-final          pass               9 min
    mme_part-signoff       SIGNOFF PASS      70 min
    mme_top-bumps          pass               0 min
    mme_top-signoff        SIGNOFF PASS     134 min
    check-scan-shift       pass               1 min
    check-reset-x          pass               0 min
    check-gate-enables     pass               0 min
    check-flat-timing      pass               7 min
    check-ir               pass               8 min
    ir-calibrate           pass               7 min
    check-floorplan-top    pass               3 min
    check-bist-gates       pass               0 min
    check-bist-gates-faults pass               6 min
    handoff                pass               7 min
    check-handoff          pass               3 min

Every line passes. The project's own checks on this build:

==========================  ==========================================================
check                       result
==========================  ==========================================================
scan shift                  34 of 34 chains, joined chains up to 4,893 flops
four-state reset            no control output unknown, RTL and final netlists
gate enables                no top input at a clock gate's enable in functional mode
flat timing, SS func        setup +3.7 ps (inside ``u_part2``), hold +24.0 ps
flat timing, FF func        setup +223.9 ps, hold +9.1 ps (``scan_in[33]`` into
                            ``u_ahb_regs``)
flat timing, shift          setup +3,409.6 ps (SS), hold +9.1 ps (FF); scan_en into
                            clk +88.6 ps and into hclk +186.1 ps of hold at FF
clock balance, SS/TT/FF     levels -10.6 to +6.5, -4.9 to +10.3 and -1.9 to +12.1 ps
                            from the top's mean, limit 18.9 ps; taps within 14.8,
                            13.1 and 12.1 ps; port registers within 36.0, 29.9 and
                            27.1 ps of the mean, limit 47.15 ps
drop per instance, 1.25 x   VDD 1.49 to 1.52%, VSS 1.48 to 1.50%, top cells 0.65% /
                            0.71%, limit 3%; every partition terminal of the
                            sign-off analysis on a landing
drop calibration            VDD 3.61 mV (+0.1%) and VSS 3.98 mV (-0.1%) at the
                            sign-off's worst node
floorplan targets           every target at both levels, SLVT 6.1% (partition) and
                            15.4% (top), a V6 via on all 12,936 partition supply pins
memory test, netlists       64 of 64 banks pass, 2,609 cycles
memory test, faults         64 of 64 faults named at their own bank
hand-off views              24 slack figures equal sign-off's within 0.1 ps
==========================  ==========================================================

The cluster's mean ``clk`` insertion is 585.0 ps at SS, 461.8 ps at TT and
391.6 ps at FF, from the balance check's means of the top's 7,714 and the
partitions' 151,384 registers. The check's figures equal those of
top_clock_3 in ``runs/top_clock.rst`` to the last digit.

``runs/signoff.csv`` held release 1.1's 330.06 mW for the top's power,
which the record check accepts within 2% of 328.57 mW; it is brought to
this run's figure after the run. The drop maps and the routed pictures in
``doc/images`` come from this build (``make routed-pictures`` and ``make
ir-pictures IR_RUN=top_signoff_9 IR_PART_RUN=release_partition_3``).

Not run: the flat timing at TT.
