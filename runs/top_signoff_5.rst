Fifth whole sign-off run of the top
===================================

The same layout as the fourth run (commit e5bd3b7, RTL of commit 69f6f41),
with the DRC pending row removed (commit c6fc1ee), on 14 threads. The run
ended in 70 minutes::

    PASS  lock, size, structure, design, placement, crossings, rtl, equiv,
          electrical, parasitics, corners, bench, coverage, gatesim (20 of
          20), grid, clocks, exceptions, constrained, sdc, power, macros,
          mutants, routing, lvs, levels, goals, record (20 of 20)
    OPEN  slack        35 of 36 items passed
          fail setup/func/SS: -0.006968 ns (at least 0), fill_valid to
          u_fill.u_head_gate.u_icg/ENA; 1 of 18863 endpoints miss
    OPEN  ir           1 of 2 items passed
          fail drop/VDD: 1.6201 % (at most 1.4), 11.3 mV at u_part6
          (497.497, 88.321)
    PASS  drc          3 of 3 items passed, 3990 s
          note: the deck ran on 688 of the die's 3440 windows
          note: 1075244 markers lie in 13 rules that stock blocks break
                too, and are not judged
    figures: synth_cells=14975 power_mw=332.67 period_ns=0.943
             setup_slack_ns=-0.006968 hold_slack_ns=0.001895 ...
    SIGNOFF OPEN mme_top (not signed off): 28 passed; open: ir, slack;
             not applicable: frozen, antenna, rebuilt, faults

Every failure is on the pending list. The area column of the run table
gives the top's own cell area (4,886 um2, partitions aside).

The project's own per-instance drop check (``make check-ir``) on this run's
drop reports and the partition's, scaled to 1.25 times the peak power::

    instance     rail   top mV   own mV  peak mV  peak %  result
    u_part6      VDD     11.34     6.20    21.93    3.13  FAIL
    u_part0      VDD     10.55     6.20    20.95    2.99  ok
    u_part1      VSS      8.22     6.19    18.01    2.57  ok
    top          VDD      3.53     0.00     4.41    0.63  ok
    top          VSS      3.82     0.00     4.78    0.68  ok
    ir_instances: over 3.0%: u_part1 VDD 3.08%, u_part2 VDD 3.09%,
    u_part4 VDD 3.03%, u_part5 VDD 3.12%, u_part6 VDD 3.13%, u_part7 VDD 3.03%
