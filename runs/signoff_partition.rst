Sign-off of the routed partition
================================

The routed partition (195 x 170 um, 77,595 placed cells, 56.8%
utilization) went through one whole sign-off run. Timing, clocks,
electrical rules, routing, DRC, LVS, power and IR drop pass. The run ends
in SIGNOFF FAIL on four checks, none of them in the layout::

    PASS  slack        36 of 36 items passed, 511 s
    PASS  clocks       10 of 10 items passed, 1725 s
    PASS  routing      6 of 6 items passed, 1432 s
    PASS  drc          3 of 3 items passed, 2263 s
    PASS  ir           2 of 2 items passed, 2488 s
    FAIL  structure    5 of 6 items passed, 94 s
            fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
    FAIL  gatesim      0 of 20 items passed, 2000 s
    FAIL  rtl          5 of 6 items passed, 3331 s
            fail registers: 47 of 14483 registers' next states differ from the RTL: u_eval.u_interp.pred[0], ...
    SIGNOFF FAIL mme_part (not signed off): 24 passed; failed: gatesim, rtl, structure, record

======================================  ============  ============  ============
figure                                  slow (SS)     typical (TT)  fast (FF)
======================================  ============  ============  ============
func setup slack (ps)                   +26.7         +185.7        +224.7
func hold slack (ps)                    +24.4         +15.5         +2.3
shift setup slack (ps)                  +3,733.9      +3,808.5      +3,847.5
shift hold slack (ps)                   +24.4         +15.5         +2.3
mean clock arrival (ps)                 311.2         220.2         169.1
======================================  ============  ============  ============

Clock skew is 21.5 ps, port register skew 9.9 ps and the worst clock slew
at a register 26.1 ps. The workload's power is 40.6 mW, 20.4 mW of it in
the eight banks at 2.5 mW each (an estimate, since the SRAM's power is the
specification's figure), and the static IR drop is 6.2 mV (0.89%) against
the specification's limit of 1.0%, fed at the 399 VDD and 420 VSS points
where the top's M7 straps cross the partition's M6 straps. The router's
checker finds no violation, and the DRC deck finds no marker beyond those
of stock blocks. Hold at the fast corner is 2.3 ps, below the 10-ps margin
that the flow repaired to on estimated wires, so the flat timing of the
cluster, where hold inside a block can come out a few picoseconds worse,
may miss it.

The four failures and what followed:

- ``structure``: the partition reads ``test_mode`` nowhere, since its reset
  is synchronous and registered at the pin. The port is listed under
  ``[[allow]]`` with that reason.
- ``rtl``: synthesis names 4,432 registers of the interpolator's line
  buffers and the SATD residuals by their storage, so they pair with none
  of the RTL's, and the 47 registers behind them are judged unequal. The
  equivalence check of the same run proves the netlist equal to the RTL,
  and both modules are listed under ``[[retimed]]``.
- ``gatesim``: every run stops at time 0 on the top collector's assertion,
  from random and all-ones starts, on the synthesized and the final
  netlist alike. The assertion fires before the first reset, which is a
  fault of the top's RTL or its testbench and not of the partition's
  netlist.
- ``record``: the run was made without ``--record``.

The configuration entries for ``structure`` and ``rtl`` were added after
the run and are not yet confirmed by one. All four stand in the pending
list.
