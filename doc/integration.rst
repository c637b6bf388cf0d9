Chumphon-MME integration notes
==============================

The cluster is delivered as the top ``mme_top`` with eight instances of the hardened partition
``mme_part`` (``u_part0`` to ``u_part7``) in ASAP7, closed at 943 ps on ``clk``. The views and how
they are read are given in *Chumphon-MME hand-off views*, and the ports, packets and registers in
*Chumphon-MME interface*. These notes give what the encoder's side must match.

Every figure names the run that gave it. The runs are these:

=====================  ===========  ================================================
run                    level        kind
=====================  ===========  ================================================
release_partition_6    mme_part     whole sign-off run with the release bars,
                                    SIGNOFF PASS
release_eco_4          mme_top_eco  whole sign-off run of the ECO'd top with the
                                    release bars, SIGNOFF PASS
make_signoff_6         both         the project's own checks and the hand-off views
=====================  ===========  ================================================

All of them ran in one ``make signoff`` of release 1.4, from a clean
checkout of commit 1fe32af into an empty build folder
(``runs/make_signoff_6.rst``). The partition's layout is built as
in release 1.2, and the top is release 1.2's routed top with the ``COUNT``
register and the register-control repair added by an ECO (*Chumphon-MME
specification*, *Release 1.3* and *Release 1.4*).

Clocks
------

=====  ========  ====================  ========  ========  ========  ========  ==================
clock  period    sinks                 mean, SS  mean, TT  mean, FF  skew, SS  run
=====  ========  ====================  ========  ========  ========  ========  ==================
clk    943 ps    top, 7,749 registers  590.4 ps  461.9 ps  389.1 ps  82.8 ps   make_signoff_6
clk    943 ps    partitions, 8 x       577.8 to  455.6 to  386.0 to  84.5 ps   make_signoff_6
                 18,923 clock pins     602.4 ps  477.4 ps  406.0 ps
hclk   2,500 ps  top, 53 registers     96.7 ps   73.7 ps   60.8 ps   9.2 ps    make_signoff_6
=====  ========  ====================  ========  ========  ========  ========  ==================

The means are insertion delays from the cluster's ``clk`` and ``hclk`` ports to the registers'
clock pins, midway between early and late arrival, from ``make check-clock-tree``, which times the
whole cluster flat at SS, TT and FF on the sign-off runs' parasitics. The partitions' skew is that
of all their registers from the ``clk`` port. A partition alone, from its ``clk`` port driven by
the assumed BUFx4, has a mean of 246.9 ps at SS, 182.4 ps at TT and 147.1 ps at FF, with 25.4 ps
of skew (release_partition_6); driven by a tap of the top it comes some 18 ps
earlier at SS.

The ``clk`` pin stays at the east end of the spine. From it a binary tree is folded along the
spine with the same wire and the same eight buffers on every path to the four taps at the column
centres, and each tap drives its column's two partition pins and the local tree of the spine's
registers in its stretch (*Chumphon-MME specification*, *Clock distribution*). No buffer delays a
partition pin. The eight partitions' means lie -12.6 to +12.0 ps from the top's at SS, -6.4 to
+15.5 ps at TT and -3.1 to +16.9 ps at FF, and the mean over all registers of the cluster is
590.1 ps at SS (466.2 ps at TT, 395.6 ps at FF). In release 1.2 the partitions lay within 12.1 ps
of the top's mean. In release 1.3 the ECO's new wires in the spine ran beside the trunk's two
east branches and added up to 3.2 fF of coupling to them, so that the two east taps and their
partitions came 11 to 13 ps later at SS than in release 1.2, while the trunk's own wires were
unchanged (``runs/eco_1.rst``); release 1.4's ECO was not measured so. The top's skew of 82.8 ps
at SS includes the three ECO flops behind their leaf buffer (``runs/eco_2.rst``). The root buffer stands next to the pin, and the
edge that the encoder's clock driver gives there moves the insertion of the whole cluster (see
*Insertion and the clock edge*).

Integration should balance the encoder's registers that face the cluster's ports to the top's
mean, 590.4 ps after the edge at the ``clk`` port at SS (461.9 ps at TT, 389.1 ps at FF), and the
AHB master's registers to 96.7 ps after the ``hclk`` port at SS (73.7 ps at TT, 60.8 ps at FF).
The registers next to the ports lie within 38.1 ps of the ``clk`` mean at SS, 30.0 ps at TT and
25.3 ps at FF (745 registers, limit 47.15 ps), and within 7.6 ps of the ``hclk`` mean (41
registers) (make_signoff_6).

``clk`` and ``hclk`` are asynchronous and need no phase relation. In functional operation
``hclk``'s period must be at least twice ``clk``'s. Values cross between them through four-phase
request and acknowledge handshakes with two-flop synchronizers. The constraints bound each crossing
to one ``clk`` period without a hold check. In shift mode both clocks run at 10 ns and stay
asynchronous, no scan chain mixes them, and a capture cycle pulses only one of them (see *Scan and
test*).

Insertion and the clock edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The means above hold for the ``BUFx4_ASAP7_75t_R`` that the constraints put on every input, which
gives a rising edge of 21.0 ps at the ``clk`` pin at SS, 14.2 ps at TT and 10.7 ps at FF. The
table gives the cluster's mean over all 159,133 ``clk`` registers and the top's mean for that edge
and for edges of 10 and 70 ps at the pin. 10 ps stands for a strong clock buffer close to the pin,
and 70 ps for a weak driver or a long wire on the encoder's side, beyond the 55-ps slew to which
the cluster's own trees are built. ``make clock-insertion-table`` measured them on the release 1.4
layouts of make_signoff_6, after that build's own checks. It times the cluster flat as ``make
check-clock-tree`` does and assigns each edge at the pin in place of the driving cell.

======  ===================  ============  ==========  ==============
corner  edge at ``clk`` pin  cluster mean  top's mean  cluster change
======  ===================  ============  ==========  ==============
SS      21.0 ps (BUFx4)      590.1 ps      590.4 ps    0.0 ps
SS      10 ps                587.4 ps      587.7 ps    -2.8 ps
SS      70 ps                598.6 ps      598.9 ps    +8.5 ps
TT      14.2 ps (BUFx4)      466.2 ps      461.9 ps    0.0 ps
TT      10 ps                465.4 ps      461.1 ps    -0.8 ps
TT      70 ps                473.3 ps      469.1 ps    +7.1 ps
FF      10.7 ps (BUFx4)      395.6 ps      389.1 ps    0.0 ps
FF      10 ps                395.5 ps      389.0 ps    -0.1 ps
FF      70 ps                401.2 ps      394.7 ps    +5.6 ps
======  ===================  ============  ==========  ==============

The top's mean moves with the cluster's to within 0.1 ps, so the edge shifts the whole cluster and
leaves the balance between the levels as it is. Integration should balance the encoder's port
registers to the top's mean for the edge that its own driver gives at the ``clk`` pin, read from
this table. Balanced to the BUFx4 figures instead, a 70-ps edge takes about 5.6 ps from the fill
inputs' hold margin at FF and a 10-ps edge about 2.8 ps from their setup margin at SS, which are
+20.7 and +21.8 ps (release_eco_4). The changes are those measured on release 1.2's layouts. ``make clock-insertion-table`` repeats the measurement on a
new layout, with the edges in ``CLOCK_TABLE_TRANSITIONS`` (ps, and ``default`` for the driving
cell).

Port timing
-----------

All ports but ``rst_n`` are budgeted as a share of their clock's period, counted from the mean clock
arrival of the top's registers. The input delay is the time the encoder's side may take before the
port, and the output delay is the time it needs after the port. Minimum delays are zero on every
port.

=================  =====================================  =====  ========  ========  =====
interface          ports                                  clock  input     output    share
=================  =====================================  =====  ========  ========  =====
job input          ``job_valid``, ``job_last``,           clk    425 ps    425 ps    45%
                   ``job_data``, ``job_ready``
reference fill     ``fill_*``, ``fill_ready``             clk    470 ps    470 ps    50%
results            ``res_valid``, ``res_last``,           clk    380 ps    380 ps    40%
                   ``res_data``, ``res_ready``
AHB-Lite slave     ``ahb_*``, ``hresetn``                 hclk   1,000 ps  1,000 ps  40%
scan, clk chains   ``scan_in``/``scan_out`` 0 to 32,      clk    282.9 ps  282.9 ps  30%
                   ``scan_en``, ``test_mode``
scan, hclk chain   ``scan_in[33]``, ``scan_out[33]``,     hclk   750 ps    750 ps    30%
                   ``scan_en``
every port, shift  all of the above, clocks at 10 ns      both   3,000 ps  3,000 ps  30%
=================  =====================================  =====  ========  ========  =====

Each input is driven by a ``BUFx4_ASAP7_75t_R`` and each output loaded with 10 fF in the
constraints, and each port meets a buffer next to its pin.

``scan_en`` is budgeted against both clocks, because it reaches the scan enables of the ``hclk``
registers (chain 33 and the AHB request gate) as well as those on ``clk``. Its paths into the
``hclk`` registers therefore keep a hold check, which the crossing constraints would otherwise
remove.

The budgets count from the clock pin of one register, the top's register whose clock arrival lies
nearest the mean. The hand-off SDC names it with ``-reference_pin``, one SDC a corner, since the
register differs from corner to corner. On the release layout the sign-off run chose these
(release_eco_4):

=====  ======  ==========================================================
clock  corner  reference pin
=====  ======  ==========================================================
clk    SS      ``u_dispatch.u_buffer.g_row[30].store[9]$_DFF_P_/CLK``
clk    TT      ``u_dispatch.u_buffer.g_row[17].store[56]$_DFF_P_/CLK``
clk    FF      ``u_dispatch.u_buffer.g_row[20].store[13]$_DFF_P_/CLK``
hclk   SS      ``u_ahb_regs.ahb_hrdata[6]$_SDFFE_PP0P_/CLK``
hclk   TT      ``u_ahb_regs.ahb_hrdata[27]$_SDFFE_PP0P_/CLK``
hclk   FF      ``u_ahb_regs.ahb_hrdata[24]$_SDFFE_PP0P_/CLK``
=====  ======  ==========================================================

A new layout can choose other registers, and the hand-off SDC of the delivered layout is the one
that counts.

For the encoder this means that a register clocked at the reference arrival must launch an input
so that it reaches the port within the input budget (425 ps for a job beat at 943 ps), and that an
output is valid at the port at most 943 ps less its budget after the reference edge (563 ps for
results), leaving the budget for the encoder's wiring and setup. Because the minima are zero, the
cluster meets hold for inputs that change at the reference edge or later, and its outputs change
no earlier than that edge. On the release layout the fill inputs' worst setup is +21.8 ps at SS
(``fill_data[195]`` into ``u_fill.head``) and their worst hold +20.7 ps at FF (``fill_data[191]``
into ``u_fill.skid``); the job inputs keep +38.4 ps (``job_valid`` into the port's registered
ready) and +29.0 ps, ``res_ready`` +38.8 ps and +37.4 ps, and the outputs at least +133.8 ps of
setup (``job_ready``) and +70.0 ps of hold (``res_data[47]``) (release_eco_4, from its timing
tables of all endpoints). Release 1.3 left the fill inputs +20.6 and +20.7 ps and the job inputs
+52.7 and +25.4 ps; release 1.2 left the fill inputs +21.5 and +20.2 ps. Release 1.1 left the fill inputs
+2.9 and +0.5 ps, with 719.4 ps of insertion at SS under 5% OCV and no reconvergence credit
between the reference register and the fill registers; the designed distribution took some 130
ps of that insertion away, and no pass on the input ports is needed any more.

Resets
------

===========  =================  ==============================================================
reset        clock              behaviour
===========  =================  ==============================================================
``rst_n``    clk, asynchronous  Asserted at any time. A two-flop synchronizer resets the core
                                logic from the third rising edge of ``clk`` with ``rst_n``
                                low, and each partition registers it again at its pin.
``hresetn``  hclk               Asserted at any time and released on ``hclk`` as AHB-Lite
                                requires. The AHB slave uses it directly as a synchronous
                                reset.
===========  =================  ==============================================================

Both resets are active low and act only while their clock runs. ``rst_n`` must stay low for at
least three rising edges of ``clk``. ``job_ready``, ``fill_ready`` and ``res_valid`` are low at
the third of those edges and stay low until some cycles after ``rst_n`` rises. ``hresetn`` must
stay low for at least two rising edges of ``hclk``. ``rst_n`` is timed by a bound of one ``clk``
period from the port to the synchronizers, with no hold check. The AHB budget of 1,000 ps on
``hresetn`` applies to its release.

The two resets may come in any order. Either alone leaves the other domain's registers unchanged,
and each domain sees the other's reset state through a synchronizer. While the core is in reset,
bit 0 of ``RESET_STATUS`` is 1, and AHB accesses to the core's registers get an ERROR response.
A core reset short enough to end before the ``hclk`` side sees it can leave a register command
done and answered OKAY, as *Registers* of the interface states.
After a core reset the next update of each partition must be a whole window. The four-state check
(``make check-reset-x``) sees no control output unknown once both resets have acted, on the patched
RTL and on the release netlists (make_signoff_6). Note that ``test_mode`` bypasses the reset
synchronizers and must be held low in functional operation.

Scan and test
-------------

The test ports are ``scan_en``, ``test_mode``, ``scan_in[33:0]`` and ``scan_out[33:0]``. All flops
are scan flops without asynchronous reset, and clock gates take ``scan_en`` as their test enable.
There are 34 chains, as ``make check-scan-shift`` traced and shifted them on the netlists of the
release layouts (make_signoff_6):

==========  ====================================================  ========  =====  =====
chains      content                                               flops     clock  pins
==========  ====================================================  ========  =====  =====
0 to 15     chain 8q + k passes chain k of ``u_part``\ q, then    4,883 to  clk    west
            chain k of ``u_part``\ q+4 across the spine, then     4,893
            about 160 top registers (q from 0 to 1)
16 to 31    the same, q from 2 to 3; chain 26 also holds the      4,882 to  clk    east
            34 new flops of ``COUNT`` and chain 23 its result      4,927
            pulse register at the port
32          the other top ``clk`` registers                       2,500     clk    east
33          the top's ``hclk`` registers                          53        hclk   east
==========  ====================================================  ========  =====  =====

Each partition chain holds 2,360 to 2,365 flops. On those netlists chains 0 to 22, 24 to 29 and
33 leave inverted and chains 23 and 30 to 32 do not. Chain 23 left inverted in release 1.2, and the
ECO's one flop on it turned that; chain 33 did not in release 1.3, and the ECO's new ``hclk`` flop
turned that. The hand-off netlist is the reference for pattern generation.

The constraints describe two modes. In the functional mode ``scan_en`` and ``test_mode`` are held
low, with ``clk`` at 943 ps and ``hclk`` at 2,500 ps. In the shift mode ``test_mode`` is held high,
``scan_en`` is left free and both clocks run at 10 ns, where the longest chain takes 48.9 us to
load. The shift mode therefore times the shift (``scan_en`` high), the capture cycle (``scan_en``
low, through the clock gates' test enables and the reset synchronizers' bypass) and the paths from
``scan_en`` into every scan enable and clock gate, with setup at SS and hold at FF. In test mode
``rst_n`` reaches the registers through the synchronizers' bypass and is timed against the mean
arrival like any port. The release layouts pass the shift mode at both levels, with setup
+3,705.6 ps (SS) and hold +9.3 ps (FF) in the partition (release_partition_6) and +3,340.7 ps
and +9.1 ps at the top (release_eco_4), and flat (+3,360.4 ps and +9.1 ps, make_signoff_6). The layouts of release 1.0, timed
so, missed hold by 15.5 ps at five scan enables of the partition (``runs/capture_timing.rst``).

``scan_en`` must change only while the clocks run at the shift period, where it has the shift
budget of every port against each clock. The layout constraints bound its paths to 7 ns, the shift
period less that budget, instead of one ``clk`` period, and give it the same minimum of zero, so
that layout repairs its hold (against both clocks at the top). Sign-off times the same paths at
10 ns with no exception.

Each capture cycle must pulse exactly one of ``clk`` and ``hclk``, and patterns must follow this
protocol. The clocks stay asynchronous in test, and their mean insertions differ by 494 ps at SS
(590.4 and 96.7 ps, make_signoff_6), so a cycle that pulsed both could take a value launched on
``hclk`` into ``clk`` registers in the same cycle. The constraints bound the crossings in shift
mode as in functional operation, with no hold check, which holds only under this protocol.

Memory test
-----------

Each partition runs March C- over its eight ``fakeram_256x64`` banks, and the top starts all eight
engines and gathers the 64 fail bits. Software runs the test through the AHB registers:

1. Wait until ``STATUS`` bit 0 (``idle``) is 1. ``CTRL`` bit 0 (``halt``) can be set first, so
   that the job port takes no new packet while the packets already begun drain to the
   partitions. The source must first have sent the job of every update it has sent, since
   ``halt`` holds only the job port and an update whose job is held keeps ``idle`` at 0.
2. Write 1 to bit 0 of ``BIST`` (0x0C). An ERROR response means the cluster was busy, and
   ``STATUS`` bit 3 (``bist_refused``) is then set.
3. Poll ``STATUS`` until bit 2 (``bist_done``) is 1. Bit 1 (``bist_busy``) is 1 meanwhile, and
   ``job_ready`` and ``fill_ready`` stay low.
4. Read ``BIST_FAIL0`` (0x10) and ``BIST_FAIL1`` (0x14). Bank b of partition p fails where bit
   8p + b of the 64 is set, partitions 0 to 3 in ``BIST_FAIL0`` and 4 to 7 in ``BIST_FAIL1``.

The done, refused and fail bits stay until the next accepted start or core reset. A refused start
leaves the done and fail bits unchanged. Because the test overwrites the caches, the next update of
each partition must be a whole window.

``make check-bist-gates`` runs this sequence in the simulator on the final netlists of both levels
and passes when all 64 banks pass. On the release netlists (make_signoff_6) the
test took 2,609 ``clk`` cycles (2.46 us at 943 ps) from the start to ``bist_done``, with 40 reads of
``STATUS``. ``make check-bist-gates-faults`` gives one bank after another a stuck bit, and on the
same netlists it named each of the 64 faults at its own bank.

Physical
--------

===============  ================================================================================
item             value
===============  ================================================================================
die              800 x 420.12 um, the height rounded up to whole rows
partition        195 x 170 um, four columns on a 200-um pitch with 5-um channels
north row        ``u_part0`` to ``u_part3`` at y = 250 um, R0
south row        ``u_part4`` to ``u_part7`` at y = 0, mirrored (MX)
column           x = 200 (i mod 4) um for ``u_part``\ i
spine            y = 170 to 250 um, all of the top's logic
===============  ================================================================================

.. image:: images/mme_top_routed.png
   :width: 640
   :alt: routed top

.. image:: images/mme_part_routed.png
   :width: 400
   :alt: routed partition

The routed top, with M8 and M9 hidden, and the routed partition: its two
2x2 bank clusters in the north corners, the interpolator between them, and
its pins on the south edge, which faces the spine (``make
routed-pictures``, layouts of commit ad1956f).

All 656 signal pins are on M4 on the die's west and east edges, between y = 172.0 and 248.0 um,
which is the spine less 2 um at each side. The west edge holds the fill input with ``fill_ready``,
``rst_n`` and the pins of scan chains 0 to 15 (304 pins). The east edge holds the job and result
ports, ``clk``, ``hclk``, ``hresetn``, the AHB port, ``scan_en``, ``test_mode`` and chains 16 to
33 (352 pins). The encoder's fill source therefore sits at the west end of the spine and its job,
result and bus logic at the east end.

Partitions route on M1 to M6 and the top on M1 to M7, and no signal of the cluster lies above
M7. M8 and M9 carry the supply only, in 2-um straps with a VDD and a VSS strap in every 6 um,
and cover two thirds of both layers over the whole die. The encoder's wiring crosses the cluster
only in the M6 corridors, which neither level's grid nor signals enter. There are nine, each
running east-west across the whole die, three in each partition row and three in the spine. Each
is centred at a sixth, a half or five sixths of its row's height, which lines the mirrored row up
with the other:

===========  ========  ===================================================
row          width     corridors (y, um)
===========  ========  ===================================================
south row    18.944    18.86 to 37.81, 75.53 to 94.47, 132.19 to 151.14
spine        8.896     178.89 to 187.78, 205.55 to 214.45, 232.22 to 241.11
north row    18.944    268.86 to 287.81, 325.53 to 344.47, 382.19 to 401.14
===========  ========  ===================================================

The widths are a ninth of the row height rounded up to whole M6 tracks (0.064 um). On the release
layout the floorplan check found 33.6% of the M6 tracks free in each partition row and 34.0% in
the spine (``make check-floorplan-top``, make_signoff_6).

The supply enters from a bump array over the whole die, with 16-um pads on a 50-um pitch, columns
at x = 25 to 775 um and VDD and VSS on alternate rows. A VDD row runs along the middle of the
spine, and each partition, mirrored or not, sees the same 16 bumps (8 of each net). Each pad
covers two or three M9 straps of its net. ``make bumps LEVEL=mme_top`` writes the full table
(make_signoff_6):

=====  ============================  =============  =====
net    rows (y, um)                  bumps per row  bumps
=====  ============================  =============  =====
VDD    10, 110, 210, 310, 410        16             80
VSS    60, 160, 260, 360             16             64
=====  ============================  =============  =====

The supply is 0.7 V. Power is that of the peak workload at TT in the functional mode:

=====================  ========  ========  =================================
level                  power     current   run
=====================  ========  ========  =================================
``mme_part``, each     39.95 mW  57.1 mA   release_partition_6
cluster                328.6 mW  469 mA    release_eco_4
top cells alone        9.02 mW   13 mA     release_eco_4
=====================  ========  ========  =================================

The grid is sized for a static drop of 3% of VDD at 1.25 times the peak,
410.8 mW for the cluster, of which 1.25% is the partition's and 1.75% the
top's. The partition's supply pins are M6 rectangles at the landings of the
top's M7 straps (798 VDD, 819 VSS), and both levels' analyses take its
current there. They hold only while the M7 pitch and offset, the column
pitch and the mirroring of the south row stay as they are
(*Chumphon-MME power grid and bumps*, *Supply pins at the landings*). The
partition's drop is 0.90% on VDD and 0.83% on VSS (6.28 and 5.83 mV,
release_partition_6), and the top's reads 0.52% on VDD and 0.57% on VSS in
the sign-off analysis (release_eco_4). Every partition instance in its top
context stays at or under 1.52% on VDD and 1.50% on VSS at 1.25 times the peak
(``make check-ir``, make_signoff_6).

Estimates
---------

The SRAM ``fakeram_256x64`` has a typical timing view only. The constraints derate its arcs by 10%
either way in place of corners, and its 218-ps read is timed as up to 240 ps. Paths into or out
of the banks are therefore estimates. Power counts each bank at 2.5 mW, reading in every
cycle, which makes the power and drop figures estimates as well. The SRAM's GDS cell is empty,
since the kit has no layout for it.

The top's sign-off times each partition by its abstract and timing models. Its slack, its port
budgets and reference registers, the arrival at the partitions' clock pins, its power (each
partition counted at the 39.95 mW of release_partition_6) and its drop rest on those models. The
flat checks of the release layouts time the full netlists and parasitics of both levels instead
(setup +3.7 ps at SS, inside ``u_part2``, and hold +9.1 ps at FF, make_signoff_6). Activity for
power comes from a simulation without cell delays and leaves glitch power out.

The flat checks time the cluster in the router's timer, which adds a delay at a gate whose inputs
it takes to switch together, a term that sign-off's timer does not have. Which gates get it depends
on the instance's name as well as on timing, so the eight identical partitions read differently.
The adder path into ``u_eval.u_satd.block_satd[13]`` reads +3.7 ps at SS in ``u_part2`` and
``u_part4``, +15.7 to +15.9 ps in ``u_part0``, ``u_part6`` and ``u_part7`` and +25.2 ps in the
others, where the partition's sign-off reads +25.1 ps. The partition's constraints miss nothing
at the clock pin that moves it: with the top's edge and latency at ``clk`` the partition alone
reads the same. The flat setup figure is therefore a pessimistic bound, and each level's sign-off
figures are the ones that count (runs/flat_path_k1.rst).

Open items
----------

- The fill and job input registers are clocked in every idle cycle with
  their port ready, an estimated 0.55 to 0.8 mW (design review G5).
