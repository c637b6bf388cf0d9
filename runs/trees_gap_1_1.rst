Clock trees and the input hold gap on release 1.1
==================================================

The clock trees of both levels were measured on the release 1.1 layouts
(clean build of commit 4d64632 in ``/var/cache/mme-rel/build``), and the
top's port endpoints were timed again in four readings to find why hold at
the fill inputs is thinner at sign-off than in the routed repair (design
review H3). Nothing was laid out or signed off again. The outputs are in
``/var/cache/mme-m2``.

Clock trees
-----------

The structure comes from each level's ``6_final.def`` by
``scripts/clock_structure.py``, which follows the clock net from the port
through buffers, inverters and clock gates. Stages count every such cell in
front of a register, clock gates included::

    python3 scripts/clock_structure.py $BUILD/mme_top/orfs/results/asap7/mme_top/base/6_final.def clk hclk
    python3 scripts/clock_structure.py $BUILD/mme_part/orfs/results/asap7/mme_part/base/6_final.def clk

========================  ===========================  ================  ===============
                          top clk                      top hclk          partition clk
========================  ===========================  ================  ===============
stages to a register      19 (2,183), 20 (2,075),      3 (47), 4 (5)     7 (5,712), 8
                          21 (3,456)                                     (12,190), 9
                                                                         (1,021)
stages to a partition     11, one of them a delay      --                --
clock pin                 cell
buffers                   663                          17                921
inverters                 31                           --                15
clock gates (ICGx1)       64                           1                 124
clock nets                843                          21                1,191
routed clock wire         29,764 um                    277 um            54,104 um
========================  ===========================  ================  ===============

Buffers by master (the top's clk, then the partition's): BUFx2 62 and 3,
BUFx3 106 and 8, BUFx4 10 and 14, BUFx4f 22 and 13, BUFx5 50 and 23, BUFx6f
108 and 90, BUFx8 61 and 115, BUFx10 115 and 55, BUFx12 33 and 40, BUFx12f
68 and 451, BUFx16f 20 and 85, BUFx24 8 and 24. The top's inverters are
INVx11 and INVx13 (4 each) in the trunk, CKINVDCx5p33 (7), CKINVDCx16 (1)
and 15 small ones. The top's hclk has BUFx3 6, BUFx4 4, BUFx5 3, BUFx6f 1
and BUFx8 3.

Insertion comes from the flat cluster in the router with sign-off's SPEF of
both levels and ``constraints/mme_top_func.sdc``
(``scripts/clock_report.tcl``, loaded by ``scripts/flat_load.tcl`` as
``check-clock-tree`` loads ``clock_tree.tcl``). Each figure is the rising
arrival midway between early and late, as the port budgets count it. A
partition's registers are given from the top's clk port and from their
clk pin, the latter read at the first cells inside the partition. No driver with loads
lacked parasitics at any corner.

=========================  ======  =============================  ======
registers                  corner  min / mean / max (ps)          skew
=========================  ======  =============================  ======
top clk (7,714)            SS      694.8 / 719.5 / 748.6          53.8
top clk                    TT      523.8 / 546.4 / 568.0          44.2
top clk                    FF      422.4 / 443.4 / 461.6          39.2
top hclk (52)              SS      153.3 / 154.2 / 154.7          1.4
top hclk                   TT      105.2 / 105.9 / 106.5          1.3
top hclk                   FF      77.7 / 78.5 / 79.1             1.4
partitions from clk port   SS      695.9 to 724.8 / 707.8 to      111.7
(18,923 each)                      736.8 / 807.6 to 836.5
partitions from clk port   TT      530.4 to 549.7 / 539.6 to      84.1
                                   558.9 / 614.4 to 633.8
partitions from clk port   FF      432.0 to 447.9 / 439.9 to      71.6
                                   455.8 / 503.6 to 519.5
partitions from clk pin    SS      288.2 to 294.1 / 300.1 to      111.7
                                   306.1 / 399.9 to 405.8
partitions from clk pin    TT      206.7 to 210.3 / 215.9 to      84.1
                                   219.5 / 290.8 to 294.3
partitions from clk pin    FF      160.5 to 162.4 / 168.5 to      71.6
                                   170.3 / 232.2 to 234.0
=========================  ======  =============================  ======

Each partition's mean from the port, against the top's: u_part0 -6.2,
u_part1 -11.7, u_part2 -0.1, u_part3 -9.0, u_part4 +9.1, u_part5 -6.1,
u_part6 +17.3, u_part7 -11.0 ps at SS. The partitions' own skew is set by a
small group of late registers (the mean lies 12 ps over the minimum and 100
ps under the maximum at SS), which was not traced further.

One delay cell stands in front of each partition clock pin
(``partition_clock_delay*``). Its delay, input to output:

=========  =========  ======  ======  ======
partition  master     SS      TT      FF
=========  =========  ======  ======  ======
u_part0    BUFx3      31.5    20.8    14.6
u_part1    BUFx2      38.3    24.8    17.2
u_part2    BUFx3      32.8    21.5    15.1
u_part3    BUFx2      41.0    26.7    18.7
u_part4    BUFx2      40.6    26.2    18.1
u_part5    BUFx2      41.1    26.4    18.2
u_part6    BUFx2      45.0    29.4    20.5
u_part7    BUFx2      38.9    25.3    17.6
=========  =========  ======  ======  ======

The input hold gap
------------------

Four readings of the top were compared at the registers captured from the
``fill_*`` and ``job_*`` ports and at the registers launching ``res_*``:

- (a) sign-off's own, per endpoint from ``timing/func/{SS,FF}/sta.tsv``;
- (b) the routed repair's: the router on ``6_final.odb`` with the flow's
  corners WC and BC (the partition's abstract views), its own extraction
  for timing after the kit's RC settings, ``constraints/mme_top_func_layout.sdc``
  with the tree built, and propagated clocks;
- (c) the same session reading sign-off's SPEF in place of its own
  extraction, both corners together, or one corner alone with sign-off's
  constraints;
- (d) (b) with the router's sign-off aim, coupling factor 1 or 2 at share 1.

All come from ``tools/routed_gap.tcl``, which prints the worst endpoint of
each group and writes every endpoint to ``gap_NAME.tsv``.

Worst slack of each group, and at sign-off's worst endpoint the repair's
slack and the clock arrival there (capture register for the inputs,
launch register for ``res_*``) in (b) and (c):

=====  =====  =======  ========  =====  ==============  ======================
check  group  repair   sign-off  diff   repair at that  clock arrival (b) to
                                        endpoint        (c), ps
=====  =====  =======  ========  =====  ==============  ======================
hold   fill   +8.34    +0.50     -7.8   +8.88           492.4 to 500.0 (+7.6)
hold   job    +13.41   +12.75    -0.7   +13.67          475.7 to 478.5 (+2.8)
hold   res    +43.63   +65.58    +22.0  +43.63          426.3 to 426.8 (+0.5)
setup  fill   +2.24    +2.92     +0.7   +5.39           656.8 to 662.2 (+5.4)
setup  job    +9.95    +13.14    +3.2   +9.95           637.2 to 636.0 (-1.2)
setup  res    +111.68  +182.38   +70.7  +111.68         818.5 to 830.1 (+11.6)
=====  =====  =======  ========  =====  ==============  ======================

Reading (b) gives setup +2.24 and hold +8.34 ps over all endpoints, where the
routed stage's log ended at +2.86 and +8.14 ps on its own last extraction
(``5_2_route.log``). The worst fill endpoints are ``u_fill.skid[209]`` for the repair and
``u_fill.head[55]`` for sign-off. Reading (c) reproduces sign-off at the
inputs: hold +0.57 ps at ``u_fill.head[55]`` at BC alone with the clock at
499.98 ps (sign-off +0.5 ps, 499.9 ps), and setup +1.70 ps at
``u_fill.head[84]`` at WC alone (sign-off +2.92 ps).

The fill hold at ``u_fill.head[55]`` at BC, taken apart (``GAP_PATH``):

=======================================  ==========  ==============  ===========
reading                                  slack       capture clock   reference
                                                     (late)          clock
                                                                     (early)
=======================================  ==========  ==============  ===========
own extraction, BC alone                 +8.52       492.42          398.51
own, with sign-off's clock nets read     +3.90       499.99          401.42
over it
sign-off's SPEF                          +0.57       499.98          401.05
=======================================  ==========  ==============  ===========

Between the first and last rows the capture clock comes 7.6 ps later, the
reference register's clock 2.5 ps later, and the data path 2.6 ps sooner
(sign-off's nets carry less capacitance), so 7.9 ps of hold are lost.

Cause
-----

The gap lies in the extraction of the clock nets. Sign-off and the router
extract the same layout with the same rules file
(``rcx_patterns.rules``), and neither varies it by corner: sign-off's
``SS.spef``, ``TT.spef`` and ``FF.spef`` are identical files. The two
extractors build different RC networks, though. Over the 599 clock nets
that both hold, sign-off has 1.9% more resistance and 9.9% less
capacitance, yet it lumps most of a net's capacitance on a few nodes. On
``clknet_2_0_0_clk`` it has 8 resistors with 8.05 of 10.61 fF on one node,
where the router's extraction has 37 resistors with about 0.4 fF at each
node. The Elmore delay from driver to the next buffer grows from 10.1 to
13.3 ps there, with 1,721 against 1,728 ohm on the way, and from 14.4 to
16.6 ps on ``clknet_10_0_0_clk`` and 12.3 to 13.8 ps on
``clknet_0__08431_``. Those nets lie on the branch to ``u_fill``'s gated
registers, which arrive latest in the tree (492 ps at FF against a mean
near 443 ps), so they take the 7 to 9 ps of late clock that H3 names.

The reference register sits near the mean on another branch. It shares only
the trunk with the fill registers, its clock moves by a third as much, and
no reconvergence credit applies to a port's reference pin in any reading.
The remaining loss at hold comes from sign-off's lower data net
capacitance.

The other candidates were ruled out on this layout:

- Corner and rules: one model is extracted at every corner on both sides.
- Coupling: the router's extraction with its couplings kept and read back
  times exactly as the one for timing (+7.98 ps at BC alone), and sign-off
  grounds its couplings. The sign-off aim with coupling factor 1 gives (b)
  to the hundredth. With factor 2 it models crosstalk that sign-off does
  not, and the fill hold falls to -48.70 ps (setup -201.74 ps).
- Cut resistances: the database holds sign-off's values (17.2 ohm on V1
  to V3), the kit's RC settings write them as 0.0172 (kohm), and the
  router's extraction times the same either way.
- The reference register: the flow's two corners pick
  ``u_dispatch.u_buffer.g_row[5].store[96]``, BC alone
  ``g_row[3].store[92]``, and sign-off ``g_row[29].store[50]``. Their
  early clocks lie between 398.5 and 401.1 ps at BC, and the choice moves
  the fill hold by 0.4 ps.

The repair margin at the fill inputs therefore needs the clock-net
difference, 8 ps at FF on the fill registers, on top of the 5 ps hold
margin, or a repair that reads sign-off's extraction of the clock nets.
Neither was tried here.

The figures 5.3 and -2.3 ps in H3 come from the ``top_fig`` layout
(``runs/supply_pins.rst``), which no longer exists. On the release layout
the same loss is 8.34 ps in the repair against +0.50 ps at sign-off.

Commands
--------

Every router session ran with 4 threads, ``$ROUTER`` standing for the
router that ``tools/README.rst`` names. The gap readings, with
``BUILD=/var/cache/mme-rel/build``::

    GAP_ODB=$BUILD/mme_top/orfs/results/asap7/mme_top/base/6_final.odb
    GAP_LIBS=$FLOW_HOME/platforms/asap7/lib/NLDM GAP_PART=$BUILD/mme_part/abstract
    GAP_CORNERS="WC BC" (or one) GAP_SETRC=1 GAP_EXTRACT=-for_timing
    GAP_SPEF= (or $BUILD/signoff/mme_top/parasitics) GAP_AIM= (or "-share 1 -coupling 1|2")
    GAP_SDC=constraints/mme_top_func_layout.sdc (mme_top_func.sdc for the single corners of (c))
    GAP_OVERLAY= (or a folder with sign-off's clock nets alone) GAP_PATH='u_fill.head[55]$_DFF_P_/D'
    GAP_OUT=/var/cache/mme-m2/gap_NAME.tsv  $ROUTER -exit tools/routed_gap.tcl

The trees, at each corner::

    CORNER=SS PARASITICS=extracted SEQ_LIBS=$BUILD/checks/liberty
    TOP_NETLIST=$BUILD/signoff/mme_top/layout/final.v PART_NETLIST=$BUILD/signoff/mme_part/layout/final.v
    TOP_SPEF=$BUILD/signoff/mme_top/parasitics/SS.spef PART_SPEF=$BUILD/signoff/mme_part/parasitics/SS.spef
    $ROUTER -exit scripts/clock_report.tcl

The build's checks folder holds no TT copies of the sequential libraries,
so TT read sign-off's copies (``signoff/mme_top/liberty``), which make the
same change. The SPEF comparisons and Elmore delays were computed by short
scripts in the output folder (``spefres.py``, ``elmore.py``,
``spefpick.py``, ``groups.py``).

Not measured
------------

- The ``res_*`` outputs disagree between the router's timer and sign-off
  even on sign-off's SPEF (hold +41.3 against +65.6 ps, setup +130.9
  against +182.4 ps at one corner). The router's timer gives these paths a
  reconvergence term (about -60 ps at hold, +49 to +83 ps at setup), which
  may account for it, but the cause was not traced. The outputs have ample
  slack either way.
- Reading (b) with the TT corner, and the top's shift mode.
- Whether the repair closes the fill inputs when it reads sign-off's
  clock-net parasitics. No layout was changed and no sign-off was run.
- The late group of partition registers that sets the partitions' 112 ps
  of skew at SS.
- No make rule runs ``scripts/clock_report.tcl``.
