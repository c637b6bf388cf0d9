Fifth and sixth layouts of the top
==================================

The top's fifth whole run (``top_signoff_5``) left one setup miss, -7.0 ps
from ``fill_valid`` to the enable of ``u_fill.u_head_gate``, and the flat
cluster missed its port budgets because the partitions' registers saw the
clock 31 to 63 ps before the top's. Three changes followed.

RTL (commit b649d9c): no top input drives a clock gate's enable any more.
The query of the netlist (``make check-gate-enables``) found four on the
fifth layout::

    fill_valid   ENA     2  FAIL   u_fill.u_head_gate.u_icg/ENA u_fill.u_skid_gate.u_icg/ENA
    hresetn      ENA     1  FAIL   u_ahb_regs.u_request_gate.u_icg/ENA
    job_valid    ENA     1  FAIL   u_dispatch.u_in_gate.u_icg/ENA
    res_ready    ENA     1  FAIL   u_collect.u_out_gate.u_icg/ENA
    rst_n        ENA     1  test mode only u_bist.u_fail_gate.u_icg/ENA
    scan_en      SE   1057  test enable    ...
    test_mode    ENA     1  test mode only u_bist.u_fail_gate.u_icg/ENA
    gate_enables: FAIL, 4 inputs reach a clock gate's enable in functional mode

and none in functional mode on the sixth. The change and its review are
rows G1 to G6 of the design review. The bench, coverage (99.06% lines,
98.86% branches) and mutants (30 of 30, 20 of 20) pass on it, and the
synthesized netlists did not change when the review's assertions were
added.

The routed repair no longer delays the fill clock gates, since their
enables now come from registers. The hook moved to
``tools/eco_routed.tcl``.

Clock balance between the levels (commit 7589449): the partition's views
now record its mean register clock arrival from its clock port (284.6 ps
at the slow corner), and the tree hook delays each partition's clock pin
with buffers until that mean meets the top registers' mean. On the fifth
layout the partitions' pins were placed 31 to 63 ps early.

Fifth layout, aimed at the top's mean on placement estimates: one or two
buffers a pin (500.5 to 518.7 ps against 514.2). Extracted, the partitions'
means came 9.7 to 15.1 ps after the top's, and flat setup missed by 1.0 ps
on a fill input, because the flat budget then counts from a later mean::

    func   SS       -1.0        -1.0      24.3         0.0      0  FAIL
      worst setup: -1.0 ps, port fill_data[225] to top u_fill (fill_data[225] to u_fill.head[225]$_DFF_P_/D)

Sixth layout: the aim is 12 ps earlier, the gap between the estimate and
the extraction, and the last buffer of each pin takes the size that lands
nearest (497.4 to 502.3 ps against 502.2). ``signoff run --only
slack,clocks,electrical,sdc,constrained,exceptions,crossings,structure,equiv``
passed every item but the pending row of the old setup miss, which had
nothing left under it.

=========================  ===================  ===================  ==================
figure                     fifth whole run      fifth layout         sixth layout
=========================  ===================  ===================  ==================
setup, SS func (top)       -7.0 ps              +15.5 ps             +17.6 ps
hold, FF (top)             +1.9 ps              +10.1 ps             +3.7 ps
flat setup, SS func        -3.9 ps              -1.0 ps              +7.5 ps
flat hold, SS / FF         -17.6 / -15.4 ps     +24.3 / +2.4 ps      +23.5 / +2.4 ps
partitions to top, mean    -62.7 to -31.6 ps    +9.7 to +15.1 ps     +1.3 to +13.4 ps
top register skew          50.5 ps              49.6 ps              52.6 ps
power                      332.7 mW             333.2 mW             --
=========================  ===================  ===================  ==================

The flat figures come from ``make check-flat-timing`` and
``make check-clock-tree`` on each layout's extraction, the top's slack from
the sign-off command's ``--only`` runs. Flat shift passes at both corners
on both layouts. The flat hold of +2.4 ps at FF lies inside a partition
(write data into an SRAM), as in the partition's own run (+2.3 ps).

The drop analysis of the fifth layout (``--only power,ir``) gave the same
1.62% VDD and 1.17% VSS as the whole run, since the grid did not change.
``make ir-injection`` shows where it takes each partition's current (see
``doc/power_grid.rst``).
