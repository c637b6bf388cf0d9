Top clock tree, routing and ECO
===============================

The top was taken from placement to a merged GDS on the routed partition's
views: its abstract, its Liberty at the three corners with the insertion
delay of its own tree (264 to 407 ps at the slow corner, 144 to 229 ps at
the fast one), and its GDS. Setup is repaired at the slow corner and hold at
the fast one, both loaded from the clock tree on.

Clock tree on the placed partition
----------------------------------

A first tree was built on the placed partition's view. That view has no
tree inside, so its clock pin carries the capacitance of all its flops
(1,336 fF), and the tree builder padded every other branch to match its
slew::

    [INFO CTS-0901]  Latency 878.9 - 960.5 ps, skew 81.6 ps, largest slew at a register 1142.4 ps, wire 33419 um

Repair then stood at -169.8 ps of setup and -419.1 ps of hold. The top's
tree is therefore only judged on the routed partition's view.

Scan hops across clock gates
----------------------------

The chains were first dealt out along one snake over the flops regardless
of their clock gates. The tree balances the branches behind gates against
each other only coarsely, and a scan hop from one branch into another
failed hold. These trials ran on a scratch copy of the placed partition's
Liberty, under build/ and never in the flow, whose clock pin was given 5 fF
and an insertion delay of 250 ps, because the routed views were not out
yet. The repair after the tree found 3,444 hold endpoints and inserted 4,903
buffers, and bounding the tree's skew to 30 ps made it worse (4,804
endpoints, 5,684 buffers, hold still -42 ps). With the flops taken gate by
gate the same step found 1,006 endpoints and inserted 2,606 buffers. The
tree's skew is left unbounded.

Pin access
----------

Detailed routing stopped at once on its first attempt::

    [ERROR DRT-0073] No access point for u_part1/bist_fail[0] (mme_part). 1988 pins have none (...). 1988 pins of blocks lie on no track of their layer (place_macro puts them on tracks), or fixed metal shuts them in.

The partition's M5 pins lie on its own tracks, and the 200-um column pitch
is no whole number of the 48-nm M5 pitch, so columns 1 and 2 start 32 and
16 nm off the top's grid. Moving those partitions onto the grid would take
them off the bump pitch. The floorplan now adds the partition's M5 track
pattern over each such column, and every pin has access. Detailed routing
then ended with no violation.

Hold after routing
------------------

Hold is repaired at global route on estimated wires. On the extracted
wires the SDC read afresh moves the reference pin of the port budgets, and
the fill inputs failed hold by up to 32.8 ps at the slow corner and 22.4 ps
at the fast one. The ECO step now reads the SDC after an extraction for
timing and repairs setup and hold on the routed database. With a setup
margin of 10 ps it inserted 194 hold buffers::

    [INFO RCX-0910] Routed: setup slack 13.748, total 0.000, hold slack 1.701, pins at or over limits 0.
    [INFO RCX-0911] Round 1 kept: setup slack 12.351, total 0.000, hold slack 11.000, pins at or over limits 0.

Results
-------

Figures are those of the sign-off func and shift SDCs, read after an
extraction for timing, with the slow corner for setup and the fast one for
hold, unless the row says otherwise.

=================================  ================  ===================  ===================
figure                             clock tree        routed, first ECO    routed, 10 ps margin
=================================  ================  ===================  ===================
func setup WNS / TNS (ps)          -43.3 / -75.2     -1.0 / -1.0          +10.0 / 0
func hold WNS (ps)                 +10.0             +11.0                +11.0
shift setup WNS (ps)               +5,469.6          +5,679.3             +5,679.3
shift hold WNS (ps)                +10.0             +11.0                +11.0
global route overflow              --                none                 none
router violations                  --                0                    0
hold buffers                       1,439             4,836                4,826
SLVT share of cells                --                --                   15.6%
utilization                        --                80.4%                80.4%
=================================  ================  ===================  ===================

The clock-tree column is estimated from the placement. Its worst path runs
from ``fill_valid`` to the enable of ``u_fill.u_head_gate``, whose clock
arrives 214 ps before its flops. Global routing left 374 gcell edges over
their adjusted capacity, all with free tracks, and none of the die above
100%.

At the slow corner the clk registers' clock arrives between 706 and 757 ps
(mean 740 ps), and the registers on port paths lie within 19 ps of the mean.
The hclk tree has 0.7 ps of skew.

The partition's paths are timed by its Liberty, so the slack of paths that
end or start inside a partition rests on its views.
