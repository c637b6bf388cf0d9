Partition clock tree and power recovery
=======================================

The partition's clock tree feeds 18,915 scan flops, 124 clock gates and
the eight banks, whose clock pins are taken off the net before the tree is
built and hung on copies of leaf buffers afterwards. Release 1.1 built it
from the platform's RVT buffers (BUFx10 family) with a skew bound of 30
ps. This record rebuilds it for a lower insertion delay and less power,
and adds a power recovery on the routed database. Synthesis, floorplan and
placement are those of release 1.1 (commit 4d64632), taken from the build
cache.

Cause
-----

The release tree was 7 to 9 levels deep, with 316 to 334 ps of latency in
the tree builder's reading and 298.2 ps of mean register arrival at SS in
sign-off (signoff_partition_6). Its hold repair inserted 10,371 buffers
after the tree and 2,117 after global routing. Tracing each scan input
back through the hold buffers of the release layout after its tree step
gives the split below.

=============================  ==========  ===========  ============
scan link                      links       buffered     hold buffers
=============================  ==========  ===========  ============
both flops on one leaf         6,478       48           48
flops on different leaves      12,200      6,547        7,050
=============================  ==========  ===========  ============

A scan link has no logic, so its only delay is the clock-to-output time of
about 36 ps at FF. Hold asks for the library's 4 to 6 ps, 8 ps of
uncertainty and the 10 ps margin, so any link whose capture leaf is more
than about 14 ps later than its launch leaf needs a buffer. The chains are
stitched after the first global placement and the leaves are formed later,
so two thirds of the links cross leaves. There the 5% derates act on the
part of the clock path that the two flops do not share, which grows with
the insertion delay. The rest of the hold buffers sit on register inputs
(3,334) and on the banks' inputs (about 510), which need some 50 ps of
hold.

The clock buffers' power is bound by the registers that run. In the
workload the clock pins of 7,194 registers and gates toggle every cycle
and 2,107 part of the time, and these pins alone take about 1.8 mW of the
clock buffers' 2.6 mW of switching power. In release 1.1, 533 of the 915
clock buffers sat behind idle clock gates and drew 0.03 mW in all.

Fix
---

The tree is built from LVT buffers (BUFx12f, BUFx16f and BUFx24, the last
at the root), and its leaves aim at a slew of 55 ps. The registers' clock
pin power changes by under 1% between 20 and 80 ps of slew in the typical
library, so the slower edge costs nothing there. LVT cells are 18% faster
than their RVT twins at typical, for 2% more internal power. The banks'
buffers copy the LVT leaf cell, so they keep the registers' latency.

After detailed routing, ``tools/recover_part.tcl`` extracts the wires,
reads the constraints again, sizes cells with slack down or moves them to
a slower threshold voltage down to 8 ps of setup slack, routes the changed
nets, and then repairs hold to 6 ps on the extracted wires. The 8 ps cover
the 6 to 11 ps by which sign-off has read setup better than this
extraction. The hold margin of the tree and global-route repairs stays at
10 ps, since a trial at 8 ps left 1,454 hold buffers for the routed stage.

From the final layout's logs::

    [INFO CTS-0102]  Path depth 6 - 8
    [INFO CTS-0901]  Latency 258.2 - 283.4 ps, skew 25.2 ps, largest slew at a register 53.7 ps, wire 46495 um
    [INFO RSZ-0032] Inserted 7523 hold buffers.
    worst slack max 29.95
    [INFO RSZ-0051] Resized 5165 instances: 261 up, 0 up match, 1688 down, 3216 VT
    [INFO RSZ-0032] Inserted 1431 hold buffers.
    worst slack max 8.17
    worst slack min 9.78

Results
-------

Sign-off figures come from ``signoff run signoff/mme_part.toml --only
slack,clocks,electrical,power`` (so_tree1 and so_tree2), and those of
release 1.1 from signoff_partition_6. All four groups passed in both runs.
so_tree2 is a second layout with SLVT buffers in place of the LVT ones,
built in a copy of the work tree.

===================================  ===================  =============  =============
figure                               signoff_partition_6  so_tree1       so_tree2
===================================  ===================  =============  =============
tree cells                           RVT, BUFx10 family   LVT            SLVT
clock buffers (leaves)               915 (746)            939 (796)      910 (777)
levels                               7 to 9               6 to 8         5 to 7
tree latency, CTS (ps)               316 - 334            258 - 283      231 - 251
clock wire, CTS (um)                 46,524               46,495         46,323
mean register arrival, SS (ps)       298.2                246.9          218.2
mean register arrival, WC view (ps)  288.2                221.2          193.7
skew, sign-off (ps)                  29.5                 25.4           26.3
hold buffers (tree, global route)    10,371, 2,117        7,523, 2,532   9,009, 3,297
hold buffers, final                  12,469               11,460         13,656
setup func SS (ps)                   +21.3                +14.4          +18.9
hold func FF (ps)                    +5.7                 +9.3           +9.0
setup / hold shift (ps)              +3,733 / +5.7        +3,706 / +9.3  +3,727 / +9.0
power at the workload (mW)           40.14                39.95          40.04
clock buffers (mW)                   4.09                 4.07           4.15
hold buffers (mW)                    0.51                 0.42           0.40
combinational (mW)                   4.69                 4.61           4.62
SLVT share                           8.0%                 6.1%           7.2%
===================================  ===================  =============  =============

so_tree1 is the layout in ``build/mme_part`` and meets the insertion, skew
and margin targets. It misses the power target of 39.0 mW by 0.95 mW, and
its clock wire is only 0.1% shorter. The SLVT tree of so_tree2 clocks the
registers 29 ps earlier, but its buffers draw 0.08 mW more, most of it
leakage, and its routed layout started with too little slack for the
recovery, so the LVT tree is kept.

Trials of the tree
------------------

Each trial below was judged from its tree step's log alone. None changed
the leaf count much: the builder kept about 24 registers a leaf whatever
cluster size, diameter or slew it was given, and that count decides the
internal power of the running leaves.

=====================================  =======  ======  ===========  =====  ======  ============
options beyond the final tree          buffers  leaves  latency      skew   wire    hold buffers
=====================================  =======  ======  ===========  =====  ======  ============
clusters of 48, 60 um                  912      779     250 - 274    23.4   46,682  10,659
slew 70 ps, clusters of 64, 100 um     944      784     302 - 321    18.9   46,874  9,673
skew bound 20 ps                       1,122    914     257 - 275    17.9   48,543  7,955
BUFx8 to BUFx16f, BUFx16f root         1,297    1,093   274 - 287    13.6   49,344  7,835
BUFx12f and BUFx16f only               1,117    893     274 - 289    14.7   48,690  7,990
BUFx16f leaves, clusters of 48         1,112    889     269 - 288    19.8   48,778  11,501
BUFx24 leaves, clusters of 64          775      651     242 - 284    41.3   45,538  8,207
the same, skew bound 20 ps             797      655     297 - 321    23.5   46,407  8,393
=====================================  =======  ======  ===========  =====  ======  ============

BUFx24 leaves cut the leaf count by a fifth, but a BUFx24 takes twice the
internal energy of a BUFx12f, and the tree either broke the 30-ps skew
bound or came out 40 ps later.

The power target
----------------

The target of 39.0 mW is missed; the best layout is so_tree1 at 39.95 mW.
Three different attempts were made on it:

1. the tree rebuilt from LVT cells with a 55-ps leaf slew, and eight
   variants of the builder's options (cluster size and diameter, slew,
   skew bound, buffer lists, BUFx24 leaves), judged at the tree step;
2. an SLVT tree (so_tree2), 40.04 mW;
3. the routed power recovery of ``tools/recover_part.tcl``, which resized
   5,165 cells on so_tree1 (1,688 down, 3,216 to a slower Vt).

Of so_tree1's 39.95 mW, the eight SRAMs take 20.36 mW and the registers
10.13 mW (the power run's ``sequential_power_mw``), and the clock buffers
4.13 mW (``clock_power_mw``). Which registers are clocked in a cycle is
decided by the RTL, which is frozen for this release. The rest of the logic
would have to give up 0.95 mW, a fifth of its combinational and buffer
power, with setup already at +14.4 ps.

Open and not run
----------------

- The power target is missed. The registers' own clock pins set most of
  the clock power. Fewer BUFx12f leaves for the running registers remain
  the lever, and the builder's options did not reach it.
- The recovery depends on the setup slack that the routed layout starts
  with. A trial layout with a hold margin of 8 ps started at 13.0 ps, and
  the recovery kept every cell there, also with no margin, with slack
  spending enabled, and after its worst paths were first brought to
  24 ps. so_tree2 (12.8 ps) got no recovery either.
- The whole sign-off runs of so_tree1's layout, with the top on its views,
  are those of ``make signoff`` in ``runs/make_signoff_3.rst``.
