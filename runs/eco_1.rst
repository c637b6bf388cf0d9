COUNT as a functional ECO of the released top
=============================================

Release 1.3 adds the ``COUNT`` register as an ECO on release 1.2's routed
top. The ECO started from the routed top database of the clean build of
commit dfdc8b0 (``runs/make_signoff_3.rst``), copied into working build
folders, since ``make`` rebuilds that database unchanged from the present
commits. The patched copy of the RTL was synthesized with the project's
script, the ECO stage took its netlist into the routed top, and the result
was judged by the sign-off command and the project's own checks. No clean
``make signoff`` of release 1.3 has run yet.

The ECO stage
-------------

``make eco-final`` runs four steps on the router. The first writes the
released top's scan chains, walked back from each ``scan_out`` port
(7,766 flops on 34 chains). The second turns the patched copy's netlist
into a target with those scan flops and links under their routed names.
The third takes the target into the routed database, and the last fills
the database, writes its final report and GDS, and copies them to
``build/mme_top_eco/final``.

The netlist change of the final layout, from its log::

    [INFO ECO-0020] Of 34830 inputs of registers, blocks and output ports 132 get another signal.
      142 gates of the new netlist come, 0 signals are mended by a few gates, 14 inputs of gates move.
    [INFO ECO-0022] Registers, blocks and cells that pair by name: 36 come, 0 go, 0 change their kind, ...
    [INFO ECO-0023] Of 245877 cells 31 go and 260 come; 8 pins of cells that stay change nets; 399 nets have other pins.
    [INFO FLW-0149] Flop u_dispatch.in_valid$_SDFF_PP0_ is named u_dispatch.in_valid$_DFF_P_ again.
    [INFO FLW-0142] u_core_regs.u_count_gate.u_icg clocked from clknet_leaf_7_clknet_clock_local_2.
    [INFO FLW-0146] Chain 23: 1 new flops behind u_dispatch.in_data\[97\]$_DFF_P_, ...
    [INFO FLW-0146] Chain 26: 34 new flops behind u_dispatch.u_buffer.g_row\[2\].store\[67\]$_DFF_P_, ...

The 35 new flops are the 32 counters, the job and result pulse registers
beside them and the result pulse register at the port. The counters hang on
the new gate through four BUFx4f, eight flops each. Repair on the global
routes then added 138 buffers for slew and 113 for setup and resized 265
cells, all of them new, and 16 hold buffers. The start's cells were locked
and untouchable, and none moved.

============================================  ===========  ==============
step (the router's own timing, SS and FF)     setup        hold
============================================  ===========  ==============
new cells placed, globally routed             -397.3 ps    -8.8 ps
repaired, globally routed                     +2.4 ps      +10.3 ps
detailed route, extracted                     +21.3 ps     +10.0 ps
============================================  ===========  ==============

Trials
------

Each trial was a whole ECO stage on the same start, judged on the router's
extracted timing and a timing report of the stage's database.

=====  ===============================================  ===========  ====================================
trial  change                                           setup        what it showed
=====  ===============================================  ===========  ====================================
1      first stage; the router placed the new cells     -459 ps      counters spread along the spine and
                                                                     over 18 chains; their clock 1,030 ps
                                                                     late at launch; the pulse fed the
                                                                     incrementer's carry from the job port
2      new flops at the middle of their module's        -314 ps      the job pulse still crossed the
       flops, gates at the middle of their neighbours                spine and the 16-bit carry in one
                                                                     cycle
3      RTL patch: pulses registered again beside the    -705 ps      the netlist change chose INVxp33
       counters, which count with an enable                          cells (dont-use) for 400-ps slews
4      dont-use list set before the netlist change      -396 ps      the decode of index 7 drove 40 fF
                                                                     from an OR4x1: repair on extracted
                                                                     wires saw almost no load on nets
                                                                     with only global routes
5      repair on global-route estimates first, the      +21.3 ps     kept (hold +10.0 ps); sign-off run
       gate on the net of the nearest existing gate                  so_eco1
6      as 5, with the renamed flop named back           +21.3 ps     kept; the final layout (so_eco2)
7      as 6, the new cells' nets held on M2 and M3,     -10.0 ps     not kept: the path from the
       off the clock trunk's layers                                  collector's write pointer to the
                                                                     counters' gate enable is too slow
=====  ===============================================  ===========  ====================================

Trial 3's change to the RTL patch moved the pulse out of the incrementer:
``job_pulse`` and ``result_pulse`` take the pulses from the spine on the
ungated clock, and the counters add one when their pulse is high. The
clear also waits for these two registers.

Trial 6 exists because the equivalence checker could not relate the final netlist of trial 5
to the patched RTL (no decision after 1,400 s). Trial 5 kept the routed
name of the one flop whose kind synthesis named differently. With the
synthesized name back, the equivalence checker proved the final netlist equal to the
patched RTL in about two minutes (``make eco-equivalence``), as it does for
release 1.2's final and placed top netlists.

Sign-off
--------

so_eco2 is the sign-off command on the final layout of trial 6 in
``/var/cache/mme-build2``, built with the scripts of commit 2efee0e, with
``--record``, all checks but drc::

    PASS  frozen       7 of 7 items passed, 314 s
            note: placement: frozen.except allows 32 changes
            note: clock_tree: frozen.except allows 42 changes
    PASS  slack        36 of 36 items passed, 386 s
    PASS  equiv        6 of 6 items passed, 388 s
    PASS  rtl          6 of 6 items passed, 554 s
    PASS  bench        16 of 16 items passed, 564 s
    PASS  gatesim      24 of 24 items passed, 1688 s
    PASS  power        4 of 4 items passed, 1721 s
    PASS  mutants      2 of 2 items passed, 2435 s
            note: survivor 17 (all): ...mme_core_regs.sv:227: u_core_regs.job_count[10] stuck at 0
    PASS  goals        6 of 6 items passed, 0 s
    figures: ... power_mw=328.62 period_ns=0.943 setup_slack_ns=0.020634 hold_slack_ns=0.009063 ...
    SIGNOFF PARTIAL mme_top_eco (not signed off): 29 passed; not applicable: record; not run: antenna, drc, rebuilt, faults

so_eco1 ran the whole command on trial 5's layout, whose cells, places and
wires equal trial 6's (one flop's name aside). Its bench, coverage, mutants
and gate-level items failed because the bench patch was not yet in, its
design item on the list of runs (14 of at most 12, since then one run), and
its frozen item on fill cells listed as exceptions, which sign-off's
placement item leaves out. Its layout items passed: routing, LVS, drop
(0.55% VDD, 0.57% VSS), slack, clocks, electrical, levels, and drc::

    PASS  drc          3 of 3 items passed, 11618 s
            note: the deck ran on 688 of the die's 3440 windows; --seed draws others
            note: 1079605 markers lie in 13 rules that stock blocks break too, and are not judged
    SIGNOFF FAIL mme_top_eco (not signed off): 24 passed; failed: design, bench, coverage, mutants,
      gatesim, frozen, record; not applicable: antenna, rebuilt, faults

Its record item failed because ``runs/signoff.csv`` had no row for the
ECO'd top yet, which so_eco2's ``--record`` then wrote. Whether the drawn
windows cover the ECO's new cells was not checked in so_eco1; ``make
eco-drc-windows`` counts them for the release run (``runs/make_signoff_4.rst``).

========================  ============  ==============
figure                    release 1.2   ECO'd top
========================  ============  ==============
setup at SS (sign-off)    +21.5 ps      +20.6 ps
hold at FF (sign-off)     +9.1 ps       +9.1 ps
cluster power             328.57 mW     328.62 mW
top cell area             5,037.2 um2   5,092.1 um2
cells added, removed      --            525, 32
cells resized, moved      --            0, 0
nets rerouted             --            1,027
========================  ============  ==============

Own checks
----------

On the build of so_eco2, with ``TOP_RUN=mme_top_eco`` (the default), every
own check of ``make signoff`` passed:

==========================  ==========================================================
check                       result
==========================  ==========================================================
scan shift                  34 of 34 chains; chain 26 holds 4,927 flops, chain 23 4,884
four-state reset            no control output unknown, patched RTL and final netlists
gate enables                no top input at a clock gate's enable in functional mode;
                            rst_n and test_mode reach the new gate in test mode only
flat timing                 setup +3.7 ps (SS, inside ``u_part2``), hold +9.1 ps (FF)
clock balance, SS/TT/FF     levels -14.4 to +12.5, -7.8 to +16.0 and -4.4 to +17.4 ps
                            from the top's mean, limit 18.9 ps; taps within 24.5,
                            21.8 and 19.9 ps; port registers within 33.6, 27.5 and
                            24.7 ps of the mean, limit 47.15 ps
drop per instance, 1.25 x   VDD 1.49 to 1.52%, VSS 1.48 to 1.50%, top cells 0.64% /
                            0.71%, limit 3%; calibration +0.0% / +0.1%
memory test, gate level     64 of 64 banks; the fault sweep names 64 of 64
hand-off views              48 of 48 items; 24 slack figures equal to sign-off within
                            0.1 ps
equivalence (own)           proved equal, final netlist against the patched RTL
==========================  ==========================================================

The clock balance lost 5.3 ps at FF. The trunk's and branches' wires are
the same as released, byte for byte in the DEF, but the ECO's new wires
run beside the east branches in the spine: the extracted capacitance of
``clknet_clock_branch_east_1`` and ``_2`` rose by 1.8 and 3.2 fF (12 and
13%), and the east taps come 13.2 and 11.4 ps later at SS. The top's mean
moved from 586.1 to 593.4 ps at SS and the partitions' pins now spread over
26.0 ps (16.3 ps before). Holding the new nets off M4 and M5 (trial 7) cost
setup at the counters' gate enable, so the first layout was kept; the
balance still meets its limit, with 1.5 ps to spare at FF.

Not run or open
---------------

- so_eco2 left out drc, which passed in so_eco1 on the same geometry. The
  clean ``make signoff`` of release 1.3 (``runs/make_signoff_4.rst``)
  rebuilt a final DEF identical to so_eco2's and ran the whole sign-off
  command on it (release_eco_1).
- The mutant that holds ``job_count[10]`` at 0 survives: reaching that bit
  takes 1,024 jobs, about 115,000 cycles, beyond the bench's watchdog.
- Dropping only the job pulse term, or only the registered result pulse
  term, from the clear's condition cannot be seen from the ports.
