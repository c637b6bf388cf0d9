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

B2 is not considered at all when A0, A1, B0 and B1 are all available.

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
