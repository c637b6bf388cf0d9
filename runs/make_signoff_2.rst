Second clean build and sign-off of both levels
==============================================

``make signoff`` ran on a fresh clone of commit 4d64632 into an empty
build folder: both levels from the RTL to GDS, with the supply pins at the
landings, the scan enable budgets of the layout constraints and the top's
input hold pass, then the sign-off command on the partition and on the top,
and the project's own checks. The partition's final DEF and abstract and
the top's final DEF are identical (sha256) to those of the working builds
judged in ``supply_pins`` (``top_ph2``), so the layouts repeat exactly.

The partition's layout took 4 minutes and its whole run 54 minutes
(``signoff_partition_6``, SIGNOFF PASS, 29 passed). The top's layout took
3 minutes.

The top's whole run of ``make signoff`` was killed by the kernel's
out-of-memory killer five minutes in, because the release runs of both
levels had been started beside it on the same machine::

    mme_top-signoff        FAIL               5 min  build/signoff/mme_top-signoff.log
    make[1]: *** [Makefile:206: signoff-level] Error 137
    Out of memory: Killed process 6240 (python3) total-vm:13191720kB, anon-rss:8455784kB

The top's release run was killed with it, and the partition's release run
was stopped by hand to free memory. The top was then run once more, with
the release bars, into ``build/signoff/mme_top`` (``top_signoff_8``). That
run serves as the top's whole run, since the release bars only add to a
whole run's, and the project's own checks that ``make signoff`` had not yet
reached waited for it on the build's lock and read it. The partition's
release run was started again afterwards (``release_partition_2``).

The top's run with the release bars, ``top_signoff_8``::

    PASS  ir           2 of 2 items passed
          drop/VDD 0.53714 % (at most 1.4), 3.76 mV at clkbuf_leaf_5__08431_
          drop/VSS 0.59586 % (at most 1.4), 4.17 mV at clkbuf_leaf_5__08431_
    PASS  drc          3 of 3 items passed
          note: the deck ran on 688 of the die's 3440 windows
    PASS  levels       1 of 1 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS mme_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition's run with the release bars, ``release_partition_2``, ends
SIGNOFF PASS with 29 passed, with the same figures as
``signoff_partition_6``.

==========================  ===================  ===================
figure                      mme_part             mme_top
==========================  ===================  ===================
setup, func, SS             +21.3 ps             +2.9 ps
hold, func, FF              +5.7 ps              +0.5 ps
setup, shift, SS            +3,733 ps            +3,499 ps
hold, shift, FF             +5.7 ps              +0.5 ps
drop VDD / VSS              0.857% / 0.866%      0.537% / 0.596%
power                       40.14 mW             330.06 mW
cell area                   12,502 um2           5,300.6 um2
wire length                 490,730 um           777,250 um
DRC, LVS, routing           clean                clean
==========================  ===================  ===================

The summary of ``make signoff`` (``build/signoff/summary.txt``)::

    mme_part-final         pass               4 min
    mme_part-signoff       SIGNOFF PASS      54 min
    mme_top-final          pass               5 min
    mme_top-bumps          pass               0 min
    mme_top-signoff        FAIL               5 min
    check-scan-shift       pass               1 min
    check-reset-x          pass               0 min
    check-gate-enables     pass               0 min
    check-flat-timing      pass              88 min
    check-ir               pass               6 min
    ir-calibrate           FAIL               5 min
    check-floorplan-top    pass               2 min
    check-bist-gates       pass               0 min
    check-bist-gates-faults pass               4 min
    handoff                pass               4 min
    check-handoff          pass               3 min

The project's own checks on this build:

==========================  ==========================================================
check                       result
==========================  ==========================================================
scan shift                  34 of 34 chains, joined chains 4,882 to 4,893 flops
four-state reset            no control output unknown, RTL and final netlists
gate enables                no top input at a clock gate's enable in functional mode
flat timing, SS func        setup +2.2 ps, hold +23.5 ps
flat timing, FF func        setup +173.9 ps, hold +1.7 ps (fill input)
flat timing, shift          setup +3,516.1 ps (SS), hold +1.7 ps (FF); scan_en into
                            clk +64.1 ps and into hclk +20.5 ps of hold at FF
clock balance               partitions' means -11.7 to +17.2 ps from the top's,
                            limit 18.9 ps; top skew 53.8 ps
drop per instance, 1.25 x   VDD 1.44 to 1.47%, VSS 1.52 to 1.54%, top cells 0.67% /
                            0.74%, limit 3%; every partition terminal of the
                            sign-off analysis on a landing
drop calibration            VDD 3.76 mV and VSS 4.17 mV at the sign-off's worst node,
                            +0.0% (after the fix below)
floorplan targets           every target at both levels, a V6 via on all 12,936
                            partition supply pins
memory test, netlists       64 of 64 banks pass, 2,609 cycles
memory test, faults         64 of 64 faults named at their own bank
hand-off views              48 figures equal sign-off's within 0.1 ps
==========================  ==========================================================

The two FAIL lines of the summary have these causes:

- ``mme_top-signoff``: the out-of-memory kill described above. The top's
  run with the release bars, started by hand into the same folder, is its
  whole run (``top_signoff_8``, SIGNOFF PASS).
- ``ir-calibrate``: the check required the worst cell of its own run to be
  the sign-off's, and on this layout two cells share the worst VSS node
  (``clkbuf_leaf_5__08431_`` and ``u_fill.head[220]``, both 4.17 mV)::

      ir_landings: calibration VSS: 4.17 mV at u_fill.head[220]$_DFF_P_,
                   sign-off 4.17 mV at clkbuf_leaf_5__08431_, +0.0% FAIL

  The check now accepts any cell within 1 uV of the worst node (commit
  after 4d64632), and on this build's files it passes on both rails. It
  fails when the sign-off's cell is moved 0.5 mV off that node.

The per-instance check was seen to fail again on bad inputs: with
``u_part3``'s VDD landing drop set to 15 mV (3.75%, FAIL) and with
``u_part5``'s VSS landings carrying current at 400 of 819 (FAIL).

The top's stage reports of this layout, judged before the whole run,
read setup -17.4 ps and hold +3.6 ps at the clock tree, -32.9 and -25.4 ps
at global route (before the routed repair), 948 tracks over the adjusted
capacity on 922 gcell edges with none short of tracks, and +2.9 and +0.5 ps
at sign-off after the routed repair and the input hold pass. The drop maps
in ``doc/images`` come from this build (``make ir-pictures
IR_RUN=top_signoff_8 IR_PART_RUN=signoff_partition_6``).

Not run: the flat timing at TT, and a second ``make signoff`` that runs to
its end undisturbed.

