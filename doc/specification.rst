Chumphon-MME specification
==========================

Chumphon-MME is the merge/skip decision cluster of an HEVC encoder. For each
16x16 merge region it builds the merge candidate lists of the region's 16x16
CU and its four 8x8 CUs, predicts every distinct candidate from a local
reference cache, and returns the best candidate and its cost for each CU.
Eight copies of one hardened partition, ``mme_part`` (``u_part0`` to
``u_part7``), evaluate regions, and a shared top, ``mme_top``, dispatches
jobs, streams reference pixels and collects results in job order. The target
is ASAP7 at 1.06 GHz (``clk``, 943 ps). The ports, packets and registers are
given in the interface specification.

The derivation at a parallel merge level follows *Reconfigurable
Hardware-Friendly CU-Group Based Merge/Skip Mode for High Efficient Video
Coding* (Dai et al., MMSP 2013), sections II and III, in the form that the
standard adopted (the H0082 scheme). Its unified single-list scheme (UMCL,
section III) is not built.

Function
--------

CUs of a region
~~~~~~~~~~~~~~~

A region at (x0, y0) holds five CUs: CU 0 is the 16x16 CU, and CU 1 to 4 are
the 8x8 CUs at offsets (0,0), (8,0), (0,8) and (8,8). Each CU has a merge
list of five candidates (MaxNumMergeCand 5).

A candidate's motion is the prediction flags, reference indices and quarter
pixel vectors of list 0 and list 1 (``motion_t``). The fields of an unused
list are zero, so two motions are equal exactly when their packed bits are.

Merge lists
~~~~~~~~~~~

Each list is built as the standard builds it at Log2ParMrgLevel 4. Every
neighbor inside the region is unavailable, so each list depends only on the
job packet and the five lists are built before evaluation starts.

Spatial candidates are taken in the order A1, B1, B0, A0, B2 from the records
that the interface specification assigns to each CU (CU 4 has none, and CU 2
and CU 3 have three each). A record with ``avail`` clear is not available. An
available candidate is dropped where its motion equals that of an available:

- A1, for B1;
- B1, for B0;
- A1, for A0;
- A1 or B1, for B2.

B2 is not considered at all when A1, B1, B0 and A0 have all entered the
list, that is, were available and not dropped.

The temporal candidate follows when ``tmvp`` is set and the list holds fewer
than five. The bottom-right collocated record is tried first, then the
centre, which is C for every CU:

=====  =============
CU     bottom-right
=====  =============
0      BR
1      C
2      R
3      B
4      BR
=====  =============

The first of the two records with ``avail`` set gives the collocated motion.
For each target list X (list 0 only in a P slice) the reference index is 0
and the vector is derived as follows. If the record uses list 0 only, its
list 0 motion is taken; if list 1 only, its list 1 motion. If it uses both,
the list X motion is taken when ``low_delay`` is set, otherwise the motion of
list N, where N is ``col_from_l0``. With td the record's ``col_delta`` of the
chosen list and tb = ``poc_delta_lX[0]``, the vector is used unchanged when
td equals tb, and otherwise scaled as the standard scales it:

.. code-block:: text

   tx    = (16384 + (|td| >> 1)) / td              (division toward zero)
   scale = clip(-4096, 4095, (tb * tx + 32) >> 6)
   mv    = clip(-32768, 32767, sign(scale * mvc) * ((|scale * mvc| + 127) >> 8))

Both components are scaled alike. The candidate uses list X when the record
was available, and is added when it uses at least one list. In a B slice it
can be bi-predicted. A ``col_delta`` of zero is never sent.

Combined bi-predictive candidates follow in a B slice when the list holds more
than one and fewer than five candidates. With n the number of candidates so
far, the first n * (n - 1) of the pairs (l0, l1) (0,1), (1,0), (0,2), (2,0),
(1,2), (2,1), (0,3), (3,0), (1,3), (3,1), (2,3), (3,2) are tried in this
order, until the list is full. A pair gives list 0 motion of candidate l0 and list 1 motion of
candidate l1. It is added when candidate l0 uses list 0, candidate l1 uses
list 1, and either ``poc_delta_l0[ref_l0]`` differs from
``poc_delta_l1[ref_l1]`` or the two vectors differ.

Zero candidates fill the rest. With R the active reference count of list 0
in a P slice, or the smaller of the two lists' in a B slice, the k-th zero
candidate (k from 0) has reference index k if k is below R, otherwise 0, on
list 0 (P) or on both lists (B), with zero vectors.

Distinct motions
~~~~~~~~~~~~~~~~

The 25 candidates of the five lists are merged into a set of distinct
motions. Each distinct motion records, for every CU whose list holds it, the
lowest merge index at which it stands. A candidate is evaluated only when its
reference index equals ``cache_ref`` of every list that it uses. The others
are never read and keep the maximum cost.

Window test
~~~~~~~~~~~

A CU of size S (16 or 8) at offset (ox, oy) in the region, with the integer
part (ix, iy) = (mv_x >> 2, mv_y >> 2) of a list's vector, reads the
reference block from (ox + ix - 3, oy + iy - 3) to (ox + ix + S + 3,
oy + iy + S + 3), relative to the region origin. The block lies in the window
when

.. code-block:: text

   ox + ix - 3 >= -48    ox + ix + S + 3 <= 63
   oy + iy - 3 >= -24    oy + iy + S + 3 <= 39

for every list that the candidate uses. The test is made for each CU on its
own block. A distinct motion used by CU 0 is read as one 16x16 block when
CU 0's block passes, and the 8x8 CUs that use it take their costs from the
matching quarter of that prediction. When CU 0's block fails, the motion is
read as an 8x8 block for each 8x8 CU that uses it and whose own block passes.
A CU whose block fails gets the maximum cost for that candidate.

Interpolation
~~~~~~~~~~~~~

Luma samples are predicted with the standard's 8-tap filters at 8-bit depth.
The block of a list is read from the cache as S + 7 rows of S + 7 pixels. The
filter coefficients for fractions 1 to 3, on taps -3 to +4, are:

==========  ==========================================
fraction    taps
==========  ==========================================
1/4         -1, 4, -10, 58, 17, -5, 1, 0
1/2         -1, 4, -11, 40, 40, -11, 4, -1
3/4         0, 1, -5, 17, 58, -10, 4, -1
==========  ==========================================

With fx = mv_x & 3 and fy = mv_y & 3, each list gives a 14-bit intermediate
sample p:

- fx = 0 and fy = 0: p = ref << 6;
- fy = 0: p = horizontal filter of ref;
- fx = 0: p = vertical filter of ref;
- otherwise: p = (vertical filter of the horizontal results) >> 6.

A uni-predicted sample is clip(0, 255, (p + 32) >> 6). A bi-predicted sample
is clip(0, 255, (p0 + p1 + 64) >> 7). All shifts are arithmetic.

SATD and cost
~~~~~~~~~~~~~

The residual is source minus prediction. Each 4x4 block of it is transformed
by the 4x4 Hadamard transform in both directions, and its SATD is
(sum of absolute coefficients + 1) >> 1. A CU's SATD is the sum of the SATDs
of the 4x4 blocks that it covers (16 for CU 0, 4 for an 8x8 CU). The 4x4
blocks are those of the CU grid, aligned to the region.

The cost of a candidate at merge index i is SATD + ``lambda`` * bins(i), with
bins 1, 2, 3, 4 and 4 for indices 0 to 4. Costs are 24 bits and the largest
one reached is below 2^20. A candidate that is not evaluated costs 2^24 - 1.

The best candidate of a CU has the lowest cost, and of equal costs the lowest
merge index. Its index, its motion from the CU's list and its cost make the
CU's part of the result.

Partition
---------

Units
~~~~~

A job flows through the partition's units in this order:

==================  ==========================================================
unit                function
==================  ==========================================================
job receiver        takes the 30-beat packet and holds the running job's and
                    the next job's header, records and source rows
merge list unit     builds the next job's five lists while the current job
                    evaluates
motion set          merges the lists into distinct motions, applies the cached
                    reference rule and the window test, and issues evaluations
                    (16x16 motions first, then the 8x8-only ones)
sequencer           turns each evaluation into row reads of the cache
reference cache     eight ``fakeram_256x64`` banks behind an SRAM wrapper with
                    a BIST collar, with the fill write path
interpolator        ``LANES`` 8-tap filters, horizontal then vertical with a
                    line buffer
SATD unit           4x4 Hadamard trees on the residual
cost unit           five CU accumulators and the best candidate of each CU
result sender       the 11-beat result packet
BIST engine         March C- test of the eight banks
==================  ==========================================================

Reference cache
~~~~~~~~~~~~~~~

Each list's cache is a ring of 64 rows by 16 column groups of 8 pixels
(128x64). Group g of row r is held in bank (g + 2 (r mod 2)) mod 4 of its list
at word 4r + g/4, and banks 0 to 3 hold list 0, banks 4 to 7 list 1. Picture
position (x, y) maps to group (x/8) mod 16 and row y mod 64. Any four
consecutive groups of one row then lie in four different banks, so an
unaligned 23-pixel row is one read of the list's four banks, rotated and
shifted by x mod 8 into the row register. A fill beat, two groups of two
rows, also hits the four banks of its list at distinct words, so it is
written in one cycle.

The window of a job is 112x64 pixels, 48 pixels left to 63 right and 24
above to 39 below the region origin. It covers all 64 rows and seven of the
eight column pairs, and the eighth takes the next job's strip while the job
runs. The hazards of the cache and the rules of the top that keep a running
window intact are given in the interface specification. A fill write has
priority over a row read of the same list, which is taken a cycle later. The
sequencer reads one row ahead of the filters, so a write costs at most one
cycle of a job.

Pipeline and cycle budget
~~~~~~~~~~~~~~~~~~~~~~~~~

Bi-prediction gives each list ``LANES``/2 lanes, and both lists are filtered
at once. A 16x16 evaluation filters 23 x 16 horizontal samples a list and an
8x8 evaluation 15 x 8. The lanes take a sample stream that continues across
row ends and from one evaluation to the next, fed from two row registers, so
no lane idles at the end of a 16 or 8 pixel row.

The worst case is five bi-predicted 16x16 evaluations and fifteen
bi-predicted 8x8-only evaluations. The requirements assumed twelve 8x8-only
evaluations, but the reference model reaches fifteen with legal neighbor
records (A1, B2, the four 8x8 records and the C and BR collocated records
available, B1 and B0 intra, A0 not yet coded): the 8x8 CUs' combined
candidates are motions of their own. That gives

.. code-block:: text

   cycles = (5 x 23 x 16 + 15 x 15 x 8) / (LANES / 2) = 7280 / LANES

=======  ==================  ==========  ============  =====================
LANES    worst case, stream  limit       margin        with whole-row cycles
=======  ==================  ==========  ============  =====================
4        1820                2048        228           1820
6        1214                1365        151           1365
8        910                 1024        114           910
10       728                 819         91            910 (misses)
12       607                 682         75            795 (misses)
=======  ==================  ==========  ============  =====================

The limit is 8,192 / ``LANES`` cycles a region. The margin pays for the
pipeline's fill and drain at each job and a cycle at each evaluation, and
for fill writes that take a read slot (at most the 64 beats of a strip).
List derivation, the next packet and the previous result overlap the running
job. The last column shows why whole cycles per row are not used. At 12
lanes the margin of 75 cycles cannot cover a whole strip of colliding fill
writes, so 12 lanes would need the writes to avoid the read slots.

The SRAM read (218 ps, 240 ps with the derate of its typical-only view), the
bank rotation and the 0 to 7 pixel row shift end in one register beside the
banks, about 530 ps of the 943 ps period. Each CU accumulator adds one 4x4
SATD and compares with the best in one cycle.

Top
---

The dispatcher takes job packets at the top's job port and sends each to the
partition named in its header, over a pipelined 128-bit broadcast bus with a
valid per partition. It writes the partition number into the order FIFO (32
entries, more than the jobs that can be in flight), and the collector takes
results from the partitions in that order through a mux chain along the
spine into a 64-bit output register. A job waits for its partition, and the
jobs behind it wait too. The source chooses the partition so that a
partition's consecutive jobs are mostly right neighbours, which need only a
16-column strip of reference pixels. Assigning region row modulo eight to
the partitions, or the rows of each CTU to four partitions with two CTU rows
in flight, serves both raster and z-scan order.

The fill spine is a skid-buffered 256-bit input stage with its sideband, the
window rules of the interface specification, and one pipeline stage along the
spine. A beat takes 5 cycles from the top's input register to the SRAM write,
of the 6 allowed. A second spine stage would make 6 and is kept in reserve
for the layout.

The registers are an AHB-Lite slave on ``hclk``. Values cross to ``clk`` by
four-phase request/acknowledge handshakes with two-flop synchronizers. The
memory test sequencer on ``clk`` starts the partitions' engines and gathers
their results.

``COUNT`` counts the job packets taken and the result packets sent, 16 bits
each, so that firmware sees the jobs in the cluster without halting the
dispatcher. The job port's input stage gives a one-cycle pulse for each last
beat taken, and a register at the result port's output stage one for each
last beat that ``res_ready`` takes. Both pulses run along the spine to the
register block, where they are registered once more on the ungated clock
before they reach the counters. Only the 32 counter flops sit behind their own
clock gate, whose enable is a pulse, a clear or the core reset, since the
counters reset synchronously. A clear is taken only while the cluster is idle
and no pulse is on its way. ``COUNT`` came with release 1.3 as a functional
ECO of the released top (*Release 1.3*).

Rates
~~~~~

A region costs a partition at most 8,192 / ``LANES`` cycles, so eight
partitions give a region every 1,024 / ``LANES`` cycles, 8.3 M regions/s at
8 lanes and 943 ps, enough for one 8Kp60 stream (7680 x 4320 / 256 x 60 =
7.8 M regions/s). In steady state a strip is 64 fill beats a region, half of
the fill port's 128 cycles at 8 lanes. A job packet takes 30 cycles (23%) and
a result 21 (16%), since a partition sends a result beat every other cycle.

A whole-window update takes 448 fill beats and needs its partition idle. If
all eight partitions started a picture row together, 3,584 beats would queue
on the one port, about 1,088 cycles a region over the next 64 jobs. The
source therefore staggers the partitions' row starts by at least 448 cycles.
The rates above are for steady state, and a row start costs its partition
448 cycles of the fill port.

Floorplan
---------

The requirements estimate 30,000 cells a partition. The trial netlist has
59,624 at 8 lanes, and 51,159 at 4 lanes, because the region's line buffers
and the reference cache, not the lane count, set the size
(``runs/trial_synthesis.rst``). The planned size is therefore 60,000 cells a
partition, with a ceiling of 120,000, and both outlines below are fixed from
the RTL freeze.

The outline follows from the trial netlist. A partition holds about 11,500
um2 of cells once its flops are scan flops, and 5,618 um2 of SRAM (eight
banks of 16.72 x 42 um). At 53% utilization, cells, taps and macros over the
core, the core must be about 32,300 um2. Partition origins lie on the 50-um
bump pitch, so a partition's width plus its channel (at most 10 um) and its
height plus the spine (at least 50 um) are whole multiples of 50 um. A
150-um column would need a 229-um height (aspect 1.58), so the column pitch
is 200 um:

===================  ==============================================
item                 size
===================  ==============================================
partition outline    195 x 170 um (aspect 1.15), 53.1% utilization
column pitch         200 um, 5-um channels
row pitch            250 um, 80-um spine
top die              800 x 420.12 um (whole rows)
===================  ==============================================

The north row (``u_part0`` to ``u_part3``, R0) and the south row
(``u_part4`` to ``u_part7``, MX) face the spine, which holds all top logic.
The fill input enters at the west end of the spine, and the job, result and
AHB ports at the east end.

In each partition the two 2x2 bank clusters sit in the north-west (list 0)
and north-east (list 1) corners. In each cluster two banks face east (MY)
and two west (R0) across a 15-um channel. The channel is kept for the
banks' pin wiring by soft blockages, and the row registers and the fill write
register sit at its mouths, next to the banks' pins. The interpolator lies
between the clusters, and the SATD, cost, job, merge list and result units in
the southern band next to the pins. All pins are on the south edge on M5.

Partitions route on M1 to M6 and the top on M1 to M7. M8 and M9 carry power
only. One third of the M6 tracks of every partition and of the spine are
kept free of partition and top metal, in east-west corridors across the
whole cluster for the encoder's reconstructed-pixel buses. The corridors are
symmetric about a partition's mid-height, so the mirrored row lines up with
the other. The partition grid is M1 and M2 rails with M5 and M6 straps
outside the corridors, the same in all eight placements. The top adds M7
straps down onto the partitions' M6 straps, and M8 and M9 straps fed from the
bump array.

The partition's supply pins are M6 rectangles, one at each place where a
top M7 strap of the same net crosses one of its M6 straps (798 VDD and 819
VSS pins). The top's M7 straps are 0.544 um wide on a 5-um pitch, VSS at
2.5 um and VDD at 5 um from the die's west edge. The pins are therefore
valid only while the column pitch is a whole number of M7 pitches, the M7
offset and width stay as they are, and the south row is mirrored about x
(MX), which keeps every landing's x. ``flow/landings.tcl`` holds these
figures for both levels, and the top's floorplan check fails on any
partition pin without a via from M7.

Note that 200 um is not a whole number of M5 tracks (0.048 um), so the
partition pins on M5 fall on the top's tracks in every third column only.

Power grid
~~~~~~~~~~

Supply enters from one bump array on a 50-um pitch, VDD and VSS on
alternate rows, so each rail has bumps every 50 um in x and every 100 um in
y. The array's offset is chosen so that every partition, mirrored or not,
sees the same bumps. Static IR drop is held to 3% of VDD for each rail at
1.25 times the peak workload's power. The partition has 1.25% and the top
1.75%, since their drops add, and the sign-off command measures at the
workload's own power, so its limits are 1.0% for ``mme_part`` and 1.4% for
``mme_top``. Each SRAM counts 2.5 mW, reading every cycle. The kit's view of
the SRAM also charges 1.345 pJ on each clock edge (2.85 mW at 943 ps) and its
own leakage, so power and IR read a run-time copy of the view without them,
made by ``scripts/sram_view.tcl``.

Clocks, resets and test
-----------------------

=============  ==========  ==========================================================
clock          period      use
=============  ==========  ==========================================================
``clk``        943 ps      the partitions and all top logic but the AHB slave
``hclk``       2.5 ns      AHB-Lite slave and the ``hclk`` side of the handshakes
=============  ==========  ==========================================================

The clocks are asynchronous. Every crossing goes through a two-flop
synchronizer and is bounded by one ``clk`` period in the constraints, without
a hold check. In shift mode both clocks run at 10 ns with ``test_mode`` held
high and ``scan_en`` free, so that shift and capture are both timed, and each
capture cycle pulses one of the two clocks only. Setup is closed at SS
(0.63 V, 100 C) and hold at SS and FF, with 28 ps of setup and 8 ps of hold
uncertainty, 5% OCV and 10% on the SRAM's typical-only view.

Clock distribution
~~~~~~~~~~~~~~~~~~

``clk`` enters at the east end of the spine (x = 800 um), and its pin does
not move: a pin in the middle channel would have no rows for 170 um, so its
first buffer would sit in the spine and the cluster's insertion would move
with the encoder's clock driver. From the pin a binary tree is folded along
the spine: a root buffer beside the pin, a trunk of three buffers 100 um
apart to a fork at x = 400 um, on each side a branch buffer and a second
fork (x = 200 and 600 um), and one tap at the centre of each column (x =
100, 300, 500 and 700 um). Every pin-to-tap path has seven 100-um segments
on M4 and M5 with twice the minimum width and spacing, and eight LVT
buffers (BUFx12f, BUFx16f at the forks), so the taps match at every corner
without padding. Each tap drives the ``clk`` pins of its column's two
partitions, which face the spine, and the local tree of the spine's
registers in its 200-um stretch. A local tree is built of the partition's
tree cells (LVT BUFx12f, BUFx16f and BUFx24), and a chain of LVT buffers in
front of its root, or a feed from one stage further up the tap's path,
matches its registers to the partitions' mean arrival at the slow and the
fast corner together. ``hclk`` (53 registers) keeps a local tree. Shift
mode uses the same distribution.

The derivation, with the figures measured on the layouts of commit 5c1cf64
(``runs/top_clock.rst``, top_clock_3, and ``runs/part_tree.rst``, so_tree1),
as means over the taps, pins and registers:

==========================================  ==========  ==========  ==========
part of the path                            SS          TT          FF
==========================================  ==========  ==========  ==========
pin to tap output, 700 um and 8 buffers     341.8 ps    276.3 ps    238.6 ps
the same per um                             0.49 ps     0.39 ps     0.34 ps
tap output to partition pin (stub)          14.0 ps     13.9 ps     13.9 ps
partition pin to its registers, in place    229.2 ps    171.7 ps    139.4 ps
partitions' registers from the ``clk`` pin  585.0 ps    461.9 ps    391.9 ps
top's registers from the ``clk`` pin        586.1 ps    458.4 ps    386.0 ps
cluster's mean insertion                    585.0 ps    461.8 ps    391.6 ps
==========================================  ==========  ==========  ==========

A partition alone, from its ``clk`` port with the port's assumed BUFx4
driver, has 246.9 ps at SS (so_tree1); driven by a tap, its
root buffer sees a sharper edge and the same registers come 17.7 ps
earlier. The plan's estimate was 700 um at about 0.48 ps/um, about 25 ps of
tap and stub, and the partition's tree, under 620 ps at SS. The levels'
means lie within 12.1 ps of each other at each corner, and the taps within
12.1 to 14.8 ps.

Targets of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 changes the layouts and not the RTL. Its targets stand beside
the specification's own limits, which do not change; a missed target is
listed with its best figure and what limits it (``doc/release_1.2.rst``).

=============================================  ==============  ====================  ======================
figure                                         release 1.1     target of 1.2         specification's limit
=============================================  ==============  ====================  ======================
partition power at the workload                40.14 mW        at most 39.0 mW       --
cluster power at the workload (top's run)      330.06 mW       at most 321.0 mW      --
partition's own ``clk`` insertion at SS        298.2 ps        at most 260 ps, skew  --
                                                               at most 30 ps
mean ``clk`` insertion of the cluster at SS    719.4 ps        at most 620 ps        --
clock balance between the levels               2% at SS        2% (18.9 ps) at SS,   2% of the period
                                                               TT and FF
top setup at SS, hold at FF (sign-off)         +2.9, +0.5 ps   at least +5, +3 ps    at least 0
every other limit of the specification         met             met, SIGNOFF PASS     as in ``signoff/``
                                                               at both levels
=============================================  ==============  ====================  ======================

The power targets are goals in the project's own sign-off configurations
only once a layout meets them, since a goal that is missed fails the run.

Release 1.3
~~~~~~~~~~~

Release 1.3 adds ``COUNT`` as a functional ECO on release 1.2's routed top.
``rtl/`` and ``tb/`` stay as released, so that ``make`` builds release 1.2's
layouts again, and ``eco/`` holds the RTL patch and the bench patch, which
``make`` applies to a copy. The patched copy is synthesized with the
project's synthesis script. A scripted stage then takes that netlist into the
routed top: the changed registers' cones come in, cells left without a load
go, the new cells are placed with every start cell locked, the new flops join
a joined scan chain and the local tree of their stretch, the counters through
their gate and four buffers under it, and the changed nets are repaired and
routed. The partitions do not change.

=============================================  ==============  ======================
figure                                         release 1.2     target of 1.3
=============================================  ==============  ======================
``COUNT``                                      none            as the interface
                                                               states, tested from the
                                                               ports on the patched
                                                               RTL and the ECO's final
                                                               netlist; wrap and
                                                               one-cycle rule by RTL
                                                               assertions
top ports, pins, pin order, outline            --              unchanged (``[frozen]``)
start cells moved                              --              none, every exception
                                                               named
partition database                             release 1.2     unchanged, SIGNOFF PASS
top setup at SS, hold at FF (sign-off)         +21.5, +9.1 ps  at least +5, +3 ps
flat timing, both modes                        +3.7, +9.1 ps   at least 0
clock balance at SS, TT and FF                 12.1 ps         at most 18.9 ps
every other target of the specification        met             still met
=============================================  ==============  ======================

The ECO's configuration, ``signoff/mme_top_eco.toml``, includes the top's
locked limits unchanged, holds the ``[frozen]`` table and has the ECO's own
targets as goals.

Release 1.4
~~~~~~~~~~~

Release 1.4 mends the register control in the same RTL patch: ``CTRL.halt``
closes the job port ahead of a packet's first beat and lets the packets
already taken drain, and the AHB slave abandons a raised request only on a
view of the core reset taken after the request rose (*Chumphon-MME
interface*, *Registers*). The ECO stage runs again on release 1.2's routed
top with the whole patch, ``COUNT`` included, and adds one ``hclk`` flop to
the ``hclk`` chain. A new flop farther from its leaf's driver than the
median span of the start's flop leaves hangs on a buffer fed by that leaf.

=============================================  ==============  ======================
figure                                         release 1.3     target of 1.4
=============================================  ==============  ======================
``CTRL.halt`` and a write answered ERROR       as found        as the interface
across a core reset                                            states, tested from the
                                                               ports on the patched
                                                               RTL and the ECO's final
                                                               netlist
top ports, pins, pin order, outline            unchanged       unchanged (``[frozen]``)
start cells moved                              none            none, every exception
                                                               named
partition database                             release 1.2     unchanged, SIGNOFF PASS
top setup at SS, hold at FF (sign-off)         +20.6, +9.1 ps  at least +5, +3 ps
flat timing, both modes                        +3.7, +9.1 ps   at least 0
clock balance at SS, TT and FF                 17.4 ps         at most 18.9 ps
every other target of the specification        met             still met
=============================================  ==============  ======================

``rst_n`` enters ``clk`` through a reset synchronizer and is registered again
at each partition's pin, where it is a synchronous reset. ``hresetn`` is
released on ``hclk`` by AHB-Lite and is used directly as a synchronous reset.
Each domain also sees the other's reset state through a synchronizer. The
reset synchronizer is bypassed by ``test_mode``: the raw reset passes an AND
gate with ``test_mode`` that synthesis and layout keep as it is, so that
with ``test_mode`` low its output is constant and the raw reset reaches only
the synchronizers' first stages.

Every flop is a scan flop and no flop has an asynchronous reset. A partition
has 8 chains of at most 2,365 flops, each on ``clk``. The top joins a chain of
a north partition with the same chain of the partition facing it across the
spine and about 160 of its own ``clk`` registers, which gives 32 chains of at
most 4,893 flops, and adds one chain for the rest of its ``clk`` registers
(2,500) and one for its ``hclk`` registers. The ECO puts its 35 new ``clk``
flops on joined chains, which keeps every chain under 5,000 flops, and its
one new ``hclk`` flop on the ``hclk`` chain. Clock gates are ICG
cells behind a wrapper module with their test enable on ``scan_en``.

No top input reaches a clock gate's enable through logic alone, because a
port's budget counts from the registers' mean clock arrival while a gate's
clock pin sees the clock earlier. The fill input's head and skid registers
and the job input register are clocked in every cycle in which their port's
registered ready is high, idle cycles included, and a register loaded without
a valid beat keeps its valid bit low. The result output register is clocked
while the result FIFO is not empty, and ``res_ready`` selects the load. The
AHB request fields load on registered state alone, so the first edge of a
fabric reset may load them while ``request`` stays low, and the core never
reads them then. ``make check-gate-enables`` lists every input that reaches
a gate's enable or test enable on the final netlists, and fails on one that
remains in functional mode.
``clk``, ``scan_en`` and ``test_mode`` are not registered at the partition's
pins, because a registered scan enable would itself be a scan flop.

Memory test
~~~~~~~~~~~

Each partition's BIST engine runs March C- (10 operations a word, about
2,600 cycles) over its eight banks at once, through a collar in each SRAM
wrapper, and reports one fail bit a bank. The top's sequencer starts all
eight engines and assembles the 64 fail bits for the registers.

Model checking of the window protocol
-------------------------------------

The reference window protocol between the top and the partitions is checked
with two Murphi models in ``model/murphi``, using rumur 2025.02.02 (Debian's
package ``rumur``). ``window_protocol.m`` takes each handshake and each pulse
as one atomic step, so it covers every order of events. ``window_pipeline.m``
advances the same system one edge of ``clk`` at a time, with the registers
that lie between a decision of the top and the write or the pulse it depends
on. ``sh model/murphi/run.sh`` builds every configuration listed below with
rumur and ``cc -O2 -mcx16``, runs it, and fails unless the rules of this
specification pass and every flawed rule stops on the error it is expected to
cause. It uses at most two threads and takes about three minutes.

Both models check these properties:

==========  ==================================================================
property    check
==========  ==================================================================
ownership   No fill write lands in a column pair of a job's window between the
            job's start and its last cache read.
data        At every cache read, each column pair of the job's window holds the
            pixels of the job's own update where that update wrote it, and the
            pixels of an earlier update elsewhere. Pixels of a later update, or
            none, are an error.
order       Results leave the result port in job order.
deadlock    Every run can finish.
messages    A pulse or beat that its receiver does not expect in its present
            state is an error (see below).
coverage    Every run of an intended configuration reaches the collisions
            listed below.
==========  ==================================================================

The top expects ``fill_start`` of a partition only with a pending update and
no window held, and ``fill_free`` only with a window held. A partition
expects no beat of a new update while a written update still waits for its
job. The pipeline model also rejects a ``fill_start`` and a ``fill_free`` of
one partition that reach the top in the same cycle. Apart from idle clock
edges, every step of either model moves a job, a beat, a pulse or a result
forward, and a finished run starts again from reset. A run that cannot
finish therefore ends in a state that no step changes, which the checker
reports as a deadlock.

The collisions that each intended run must reach are a first beat waiting for
a pending update, a beat waiting for the running window, a beat written
beside a job that still reads, an update written before its packet arrives,
a packet waiting for a full partition and a finished result waiting for an
earlier job. The pipeline model also requires a first beat waiting while
``fill_start`` is on its way to the top, and a beat waiting while
``fill_free`` is on its way.

Modeled system
~~~~~~~~~~~~~~

========================  ====================  ==============================
item                      cluster               models
========================  ====================  ==============================
partitions                8                     2
column pairs in the ring  8                     3, and 4 in one run of each
window                    7 column pairs        all column pairs but one
reference lists           2                     1
row pairs                 32                    not modeled
jobs in a run             unbounded             5 (protocol), 4 (pipeline)
cache reads of a job      any number            0 or 1
packets in a partition    running job and one   running job and one
order FIFO                32 entries            unbounded
fill input stage          1, skid-buffered      1
result output register    1                     1
========================  ====================  ==============================

The source is nondeterministic. For each job it chooses the partition, the
number of cache reads and an update that the interface allows: a whole
window at any position, a strip when the partition's previous job is the
region to the left, or a single beat when the previous job had the same
window. The first job of a partition is a whole window. A whole window is
one beat for each column pair of the window, in column order from its first
column pair. A strip is one beat in the column pair outside the previous
window, and a single-beat update is one beat in the first column pair of the
window. Job packets, fill beats and results interleave freely, and the
result port can stall at any point. A column pair carries the number of the
update that last wrote it, which the data check compares. The partitions and
the ring positions are symmetric, so the first job goes to partition 0 and
each partition's columns are counted from its latest window.

In the pipeline model a beat leaves the input stage, passes the spine
register, the partition input register and the write register, and is
written three edges after the edge at which it leaves the input stage, five
cycles after it entered the input register if it did not wait.
``fill_start`` and ``fill_free`` are registered at the partition pins and
once more at the top, which acts on a pulse at the second edge after the
partition raised it. The
decision for the beat in the input stage reads the pending count and the held
window of the same cycle. The input stage is the only place a beat can
stall, and there is no bypass, so a first beat that is blocked in the cycle
in which ``fill_start`` arrives leaves one cycle later. The input stage
takes a new beat in the cycle its beat leaves. A partition starts a job at
the earliest at the edge after the last beat of the update is written, and
reads at the earliest at the edge after the start. A read in the cycle of a
write of the same partition sees the write. Reads and the ``fill_free`` of a
job without reads come after any number of cycles. A job with reads raises
``fill_free`` in the cycle of its last read, which is the earliest time the
rule allows. One run has two spine registers and three registers on the path
of the pulses.

Rules fixed by the models
~~~~~~~~~~~~~~~~~~~~~~~~~

The models pass only with the following rules, which the RTL must keep:

1. The n-th update on the fill port belongs to the n-th job on the job port,
   counted over all partitions.
2. Every job consumes exactly one update, also a job on its partition's
   previous window, which gets a single beat.
3. The top raises a partition's pending count when an update's first beat
   leaves the input stage, and lowers it when the partition's ``fill_start``
   reaches the top. A first beat leaves only while the count is 0.
4. The top keeps, for each partition, the windows of the jobs dispatched to it
   and not yet started. When ``fill_start`` arrives, the oldest of them
   becomes the held window, and ``fill_free`` releases it. A beat in a column
   pair of the held window waits in the input stage, and a beat in the
   column pair outside it goes on.
5. ``fill_free`` is exactly one pulse for each job, after its
   ``fill_start``, once the job has no cache read left, and also for a job
   that reads nothing. It comes one or more cycles after ``fill_start``,
   before the job's result leaves the partition, and it never waits for the
   result port.
6. ``fill_start`` and ``fill_free`` pass through the same number of registers
   on their way to the top, so the top sees them in the order the partition
   raised them and never in the same cycle.
7. A partition starts a job when it holds the job's packet, the update's
   ``fill_last`` beat has been written and the previous job's costs are in.
   The models take the stricter form in which the previous result has also
   left the partition. The RTL lets one finished result wait in the result
   sender while the next job runs, which the models do not cover.
8. The input stage decides on the registered pending count and held window,
   with no bypass from pulses that arrive in the same cycle.
9. Fill beats past the input stage never stall and stay in order.
10. The collector takes results one at a time in the order of the order FIFO,
    and a finished result of a later job waits in its partition.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The models leave out the row pairs and the second list, the pixel values,
the ``job_ready`` timing of the job port (the dispatcher sees a free slot at
once, and a packet is one transfer), the lengths of packets and results, the
depth of the order FIFO, the memory test, the resets, ``halt`` and the
registers. The beats of a whole window go in one order only. A job reads at
most once, which is enough because any fill write into its window between
its start and its last read is already an error. A ``fill_free`` raised
before the last read is not checked. The pipeline model is run with four
jobs, since each further job multiplies its states by about 20, so the
deadlock of case 2 below, which needs five jobs, is shown by the protocol
model only. Its cause is the order of updates, not their timing.

Counterexamples and fixes
~~~~~~~~~~~~~~~~~~~~~~~~~

Case 1 (``FLAW`` 1). If ``fill_free`` is raised only at a job's last cache
read, a job that reads nothing never releases its window. The protocol model
finds a trace with three jobs on partition 0, each with a whole window,
the first without any cache read (a B slice whose candidates are all
skipped, the last of its row). The first job starts, returns its result and
leaves its window held at the top. The first beat of the second job's update
lies in that window and waits in the input stage, so ``fill_ready`` stays low
and no partition receives another beat. Partition 0 holds the second and
third packets, neither of which can start, so a further packet for it would
stop the job port too. The pipeline model finds the same deadlock cycle
by cycle. With rule 5 both models pass.

Case 2 (``FLAW`` 2). If updates keep job order only within each partition,
the protocol model finds a deadlock with five jobs: A, B and C to partition
0, then D and E to partition 1, with the updates in the order D, E, A. D's
update is written, so partition 1 has a pending update. E's first beat waits
in the shared input stage until D starts, and A's update cannot pass it.
Partition 0 holds the packets of A and B, neither of which can start, so C
waits in the dispatcher and blocks the job port, and D's packet never
reaches partition 1. With rule 1 the protocol model passes with five jobs.

The other flaws are there to show that each check fails on a wrong rule:

====  ==================================  ===================================
flaw  wrong rule                          first error and trace
====  ==================================  ===================================
3     the top holds no window             ownership: a beat of the next
                                          update is written into the window
                                          of a job before its read
4     updates in any order                data: a strip for job 1 arrives
                                          first, job 0 starts on it and reads
                                          column pairs never written
5     results collected as they finish    order: job 1 on partition 1 leaves
                                          before job 0
6     two pending updates (protocol)      message: a beat of job 1's update
                                          reaches a partition whose update
                                          for job 0 waits for its packet
7     pending count raised at the SRAM    message: job 1's first beat leaves
      write (pipeline)                    the input stage before job 0's
                                          first beat is written
8     ``fill_free`` once the result has   message: job 1 starts while its
      left the result port                predecessor's result waits in the
                                          collector, and ``fill_start`` finds
                                          the window still held
9     no update for a job on the          message: ``fill_start`` arrives
      previous window                     without a pending update
10    ``fill_free`` in the cycle of       message: the top takes
      ``fill_start`` for a job without    ``fill_free`` with no window held
      reads                               (protocol), or both pulses in one
                                          cycle (pipeline)
====  ==================================  ===================================

Results
~~~~~~~

Intended rules (``FLAW`` 0), on two threads:

========  ============  ====  ======  ======  =========  ======
model     column pairs  jobs  spine   status  states     time
                              stages  stages
========  ============  ====  ======  ======  =========  ======
protocol  3             5                     2,944,977  22 s
protocol  4             4                     404,623    3 s
pipeline  3             4     1       2       2,053,128  59 s
pipeline  4             3     1       2       195,306    4 s
pipeline  3             3     2       3       207,433    5 s
========  ============  ====  ======  ======  =========  ======

Flawed rules, on one thread, so that each trace is a shortest one:

====  ========  ====  ==========  ======================================
flaw  model     jobs  states      first error
====  ========  ====  ==========  ======================================
1     protocol  3     12,431      deadlock
2     protocol  5     3,349,882   deadlock (28 s)
3     protocol  2     504         no write into the running window
4     protocol  2     627         job reads only its own update
5     protocol  2     777         results leave in job order
6     protocol  2     307         beat of a second update at a partition
8     protocol  2     631         fill_start while a window is held
9     protocol  2     615         fill_start without a pending update
10    protocol  2     273         fill_free without a held window
1     pipeline  3     59,889      deadlock
3     pipeline  2     4,366       no write into the running window
4     pipeline  2     3,810       job reads only its own update
5     pipeline  2     3,552       results leave in job order
7     pipeline  2     2,661       beat of a second update at a partition
8     pipeline  2     3,352       fill_start while a window is held
9     pipeline  2     3,416       fill_start without a pending update
10    pipeline  2     2,517       fill_start and fill_free of a partition
                                  in one cycle
====  ========  ====  ==========  ======================================

A state takes 126 bits in the protocol model and 184 bits in the pipeline
model. The flawed runs take 2 s or less, except where a time is given.
Compiling a configuration takes about 8 s, and ``run.sh`` compiles two at a
time.

Testbench cases
~~~~~~~~~~~~~~~

Each counterexample becomes a case of the top-level testbench. The
testbench sees only the top's ports, so what happens at a partition's pins
or in its cache is checked by assertions in the partition and fill spine
RTL, which every run evaluates. The ``corner`` run holds case 1 (the
``noread`` case), the testbench monitor checks the update order of case 2 in
every run, and the ``updates`` run mixes strips, single beats and whole
windows sent ahead of their packets.

========================  ================================  ==================================
case                      stimulus                          check
========================  ================================  ==================================
``free_without_reads``    Case 1. On partition 0 a B-slice  The partition raises
                          job whose candidates are all      ``fill_free`` one or more cycles
                          skipped, the last of its row,     after ``fill_start``, the second
                          with a whole-window update, then  update is taken and every result
                          a job of the next row with a      arrives. The case is repeated
                          whole-window update whose first   with a single-beat update and
                          beat lies in the first window.    with a strip as the second
                          Jobs for other partitions         update.
                          follow.
``update_order``          Case 2. Jobs A, B, C to           Every result arrives in job
                          partition 0 and D, E to           order. A bench monitor checks in
                          partition 1, with updates in job  every case that the n-th
                          order and ``res_ready`` low for   update's ``fill_part`` is the
                          a while.                          n-th job's ``part``.
``running_window``        Flaw 3. A job with many cache     No cache write hits a column pair
                          reads on partition 0 while its    of the running window before
                          next job's whole-window update    ``fill_free``. The beat in the
                          arrives.                          outside column pair passes at
                                                            once, and ``fill_ready`` is low
                                                            while a beat waits.
``update_before_packet``  Flaw 4. Strips, single beats and  Results are bit-exact against
                          whole windows mixed, each update  the reference model.
                          sent well before its packet.
``result_order``          Flaw 5. Job 0 on partition 0      Job 1's result leaves after job
                          with many candidates, job 1 on    0's.
                          partition 1 with none.
``second_pending``        Flaws 6 and 7. Two single-beat    The second first beat waits, with
                          updates for partition 0 back to   ``fill_ready`` low, until
                          back, with the first job's        ``fill_start`` of the first job
                          packet held back.                 reaches the top, and it is not
                                                            written before the first job
                                                            starts.
``free_result_held``      Flaw 8. ``res_ready`` low while   ``fill_free`` still pulses, the
                          partition 0 finishes a job whose  update is taken and the next job
                          next job on partition 0 has a     starts before ``res_ready``
                          whole-window update.              rises.
``same_window``           Flaw 9. Two jobs on one window,   The second job does not start
                          the second with its single-beat   before its beat is written.
                          update sent late.
``pulse_order``           Flaw 10. All cases.               At the pins of each partition
                                                            there is one ``fill_free`` for
                                                            each ``fill_start``, one or more
                                                            cycles after it and before the
                                                            next ``fill_start``.
========================  ================================  ==================================

Running the models
~~~~~~~~~~~~~~~~~~

``sh model/murphi/run.sh`` needs rumur and a C compiler and installs
nothing. It prints one line for each configuration and closes with the
count of configurations that behaved as expected. ``MURPHI_THREADS`` sets the
threads of the intended runs (2 by default), and ``MURPHI_LOGS`` names a
directory that receives the output of every verifier, so it holds the trace
of each counterexample. The constants ``FLAW`` and ``JOBS`` at the top of
each model select a configuration by hand.
