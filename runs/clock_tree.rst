Clock tree and its timing repair
================================

The tree is built with a skew bound of 30 ps and clock wires estimated on
M5. The banks' clock pins are taken off the clock net before the tree is
built and joined to the register tree afterwards, and timing is then
repaired at the slow corner for setup and at the fast corner for hold, with
a hold margin of 10 ps, after the constraints are read again so that the
port budgets count from the registers' mean clock arrival. Three runs
decided how the banks are clocked and how scan enable is constrained in
layout.

In the first run the layout constraints gave scan enable the same 55%
input budget as the data ports. Once the tree was built, the clock gates
sat 187 ps earlier in the tree than the last registers, and every clock
gate's test enable missed setup::

    [WARNING CTS-0927] clk reaches a clock gate or divider 187.0 ps before its last register.
        0 | ... | -222.931 | -3530.6 | 147 | u_merge.g_list\[4\].g_entry\[1\].u_gate.u_icg/SE

Repair spent 2,550 buffers on these paths, which neither sign-off mode
times, since both hold scan enable constant. Scan enable and test mode now
get no input budget in the layout constraints. They stay free, so the scan
paths behind them are still repaired for hold, and the fanout rules still
give scan enable a buffer tree. In the same run each bank's clock pin
joined the leaf of the flop nearest to it, and those leaves turned out to
be clock gates' outputs, which would have stopped the banks' clock.

In the second run the banks joined the nearest leaves that reach the clock
port through buffers alone. Those lay 24 to 76 um away, so the banks were
clocked late and their inputs missed hold by up to 192 ps before repair.
In the third run each cluster of four banks gets a copy of the leaf buffer
nearest to its channel, driven from the same net and placed between the
clock pins, so the banks see about the latency of the flops::

    [INFO FLW-0061] Banks of list 0 clocked by a copy of clkbuf_leaf_63_clk from clknet_6_3__f_clk.
    [INFO FLW-0061] Banks of list 1 clocked by a copy of clkbuf_leaf_88_clk from clknet_6_6__f_clk.
    [INFO CTS-0901]  Latency 334.4 - 350.3 ps, skew 15.9 ps, largest slew at a register 37.6 ps

The figures below are after the tree's repair, with wires estimated from
the placement, in the sign-off func mode (scan enable low). The last
column is the run with the soft blockages of the global-route record.

===============================  ==========  ==========  ==========  ==========
figure                           first       second      third       fourth
===============================  ==========  ==========  ==========  ==========
scan enable budget               55%         none        none        none
banks clocked from               gated leaf  far leaf    own buffer  own buffer
insertion delay (ps)             359 - 375   353 - 366   358 - 375   334 - 350
tree skew (ps)                   15.5        13.9        16.6        15.9
worst bank hold before repair    --          -192        -124        -74
setup WNS, slow (ps)             +2.3 [1]_   -0.2        +2.5        +17.1
hold WNS, fast (ps)              +9.3 [1]_   +9.9        +10.0       +9.9
cells                            --          78,314      75,923      75,475
area (um2)                       18,099      18,422      18,156      18,191
utilization                      56.0%       57.0%       56.2%       56.3%
===============================  ==========  ==========  ==========  ==========

.. [1] The flow's own figure with scan enable free; the mode reports of that
   run were not kept.

Hold repair is the main cost of the stage: about 8,000 endpoints, most of
them scan inputs fed straight from the previous flop of the chain, took
4 to 5% of area. The shift mode's setup slack is over 3.6 ns at every
stage.
