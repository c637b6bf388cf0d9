Third whole sign-off run of the top
===================================

The run took the top's fourth layout (commit e5bd3b7; RTL of commit
69f6f41, M7 on a 5-um pitch) with the partition's fourth run, which had
ended SIGNOFF PASS on the same RTL and GDS, on 14 threads with
``--record``. Every check before DRC ended::

    PASS  size, structure, design, placement, equiv, bench, rtl, parasitics,
          electrical, coverage, corners, gatesim (20 of 20), grid,
          clocks (16 of 16), exceptions, constrained, sdc, power, macros,
          mutants, routing, lvs
    PASS  crossings    7 of 7 items passed
    OPEN  slack        35 of 36 items passed
          fail setup/func/SS: -0.006968 ns (at least 0), fill_valid to
          u_fill.u_head_gate.u_icg/ENA; 1 of 18863 endpoints miss
    FAIL  ir           1 of 2 items passed, 1592 s
          fail drop/VDD: 1.6201 % (at most 1.4), 11.3 mV at u_part6
          (497.497, 88.321)

The crossing check passes with the kept reset bypass gate, and hold is met
at every corner in both modes. The VSS drop reads 1.17%. The VDD drop of
1.62% had no pending row, since the ``--only ir`` run of ``top_route_4``
had given the partitions no power, so the run could only have ended
SIGNOFF FAIL. It was stopped in DRC after 136 of 688 windows, the row was
added (commit 25c2a3f), and the same layout went to ``top_signoff_4``.
From the rails' analysis, the worst node of each rail is where the
analysis takes a partition's current; the top's own cells see at most
3.8 mV (0.55%).
