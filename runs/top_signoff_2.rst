Second whole sign-off run of the top
====================================

The run took the top's layout of commit 6349bea (``top_route_3``) with the
views and GDS of the partition's third run, which had ended SIGNOFF PASS,
on 14 threads with ``--record``. ``signoff/pending`` listed the three
timing misses, the reset crossing and the VSS drop, which ``--only`` runs
had shown on the same layout. Every check but DRC ended::

    PASS  size, structure, placement, design, equiv, bench, coverage, rtl,
          parasitics, electrical, corners, gatesim (20 of 20), grid,
          clocks (16 of 16), exceptions, constrained, sdc, power, macros,
          mutants, routing, lvs
    OPEN  crossings    6 of 7 items passed
          fail reset/rst_n: rst_n reaches u_bist.u_fail_gate.u_icg.ENA,
          which is no flip-flop, rst_n reaches u_part0.rst_n, ... and 321 more
    OPEN  slack        33 of 36 items passed
          fail setup/func/SS: -0.011462 ns, fill_valid to
          u_fill.u_head_gate.u_icg/ENA; 1 of 18864 endpoints miss
          fail hold/func/FF: -0.001 ns, fill_data[107] to
          u_fill.skid[107]$_DFF_P_/D; 5 of 18854 endpoints miss
          fail hold/shift/FF: the same
    OPEN  ir           1 of 2 items passed
          fail drop/VSS: 2.2529 % (at most 1.4), 15.8 mV at u_part1
          (297.497, 331.294)

The port-buffer item that failed in the first run passes, and so does
the structure check with the unread AHB inputs listed.

DRC
---

The deck runs on 688 of the die's 3,440 windows of 10 um. After 307
windows the windows' own reports held markers of rules that stock blocks do
not break, and the run was taken to end SIGNOFF FAIL, since the pending list
is read when a run starts. The run was stopped there to free the machine for the
next layout. Markers in those 307 windows (stock rules are those that the
sign-off command notes and does not judge)::

    judged (no rule name)  10743
    judged GCUT.AUX.1        423   first at (480.600, 171.293)
    judged M4.W.5             74   first at (369.377, 196.992)
    judged M2.A.1             19   first at (580.589, 183.168)
    judged V1.M2.EN.2         13   first at (120.600, 218.196)
    judged M6.W.5              4   first at (409.371, 171.520)
    judged M3.A.1              2   first at (540.324, 225.310)
    judged M2.S.2, M2.S.6      1   first at (709.375, 227.466)
    stock  V7.M8.AUX.2    197029   (the grid's via arrays under 2-um M8)
    stock  V4.M5.AUX.2, V5.M6.AUX.2, V2.M3.AUX.2, V6.M7.AUX.2, LIG.S.4-5,
           M4.S.3/4/5, M5.S.5, GATE.S.1, V0.S.1

The counts were read from the windows' reports by a short script, not by
the sign-off command, which judges at the end of the check. They overstate
the failures: the sign-off command keeps only markers that touch their own
window, while each window's GDS holds a margin around it, so shapes cut at
the margin's edge (gate cuts without their gate, narrow wire ends) show as
markers in the raw reports. The fourth whole run judged no rule at all on
the fourth layout (``top_signoff_4``). The partition's
own DRC passes, so these markers come from the top's own cells, routing and
grid. ``levels``, ``record``, ``goals`` and ``faults`` were not reached.

The crossing check's finding called for an RTL change (commit 69f6f41), so
both levels were run again (``signoff_partition_4``, ``top_signoff_3``).
