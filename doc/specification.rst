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

Rates
~~~~~

A region costs a partition at most 8,192 / ``LANES`` cycles, so eight
partitions give a region every 1,024 / ``LANES`` cycles, 8.3 M regions/s at
8 lanes and 943 ps, enough for one 8Kp60 stream (7680 x 4320 / 256 x 60 =
7.8 M regions/s). In steady state a strip is 64 fill beats a region, half of
the fill port's 128 cycles at 8 lanes. A job packet takes 30 beats (23%) and
a result 11 (9%).

A whole-window update takes 448 fill beats and needs its partition idle. If
all eight partitions started a picture row together, 3,584 beats would queue
on the one port, about 1,088 cycles a region over the next 64 jobs. The
source therefore staggers the partitions' row starts by at least 448 cycles.
The rates above are for steady state, and a row start costs its partition
448 cycles of the fill port.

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
a hold check. In shift mode both clocks run at 10 ns with ``scan_en`` and
``test_mode`` held high. Setup is closed at SS (0.63 V, 100 C) and hold at SS
and FF, with 28 ps of setup and 8 ps of hold uncertainty, 5% OCV and 10% on
the SRAM's typical-only view.

``rst_n`` enters ``clk`` through a reset synchronizer and is registered again
at each partition's pin, where it is a synchronous reset. ``hresetn`` is
released on ``hclk`` by AHB-Lite and is used directly as a synchronous reset.
Each domain also sees the other's reset state through a synchronizer. The
reset synchronizer is bypassed by ``test_mode``.

Every flop is a scan flop and no flop has an asynchronous reset. A partition
has 8 chains of about 1,500 flops, each on ``clk``. The top joins a chain of a
north partition with the same chain of the partition facing it across the
spine, which gives 32 chains of about 3,000 flops, and adds one chain for its
``clk`` registers and one for its ``hclk`` registers. Clock gates are ICG
cells behind a wrapper module with their test enable on ``scan_en``.
``clk``, ``scan_en`` and ``test_mode`` are not registered at the partition's
pins, because a registered scan enable would itself be a scan flop.

Memory test
~~~~~~~~~~~

Each partition's BIST engine runs March C- (10 operations a word, about
2,600 cycles) over its eight banks at once, through a collar in each SRAM
wrapper, and reports one fail bit a bank. The top's sequencer starts all
eight engines and assembles the 64 fail bits for the registers.
