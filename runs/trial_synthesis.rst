Trial synthesis and the lane count
==================================

The first synthesis of the complete partition (commit 61e8720, slow corner,
RVT and SLVT libraries, 943 ps, registers kept) gave twice the planned size.
The lane count was then varied on copies of the RTL with only ``LANES``
changed in the package, to see how near 30,000 cells each even value comes.

=======  =======  =========  ==========  ==========================
LANES    cells    registers  area (um2)  estimated slack at 943 ps
=======  =======  =========  ==========  ==========================
4        51,159   18,325     14,256      +1 ps
6        54,887   18,620     14,754      0 ps
8        59,624   18,915     15,285      +1 ps
=======  =======  =========  ==========  ==========================

The registers hardly change with the lanes. The partition is bound by
storage whose size follows the region and the block, not the lanes: the
source rows of the running and the next job (4,096 bits), two copies of the
five merge lists (about 3,500 bits), the vertical filters' line buffers
(about 3,600 bits), the records, the SATD band buffer and the pin registers.
Each register costs about one more cell, since the kit's flops have only an
inverted output. No lane count comes near 30,000 cells.

``LANES`` stays at 8. Four lanes would save 8,500 cells (14%) but would halve
the cluster's rate to 4.1 M regions/s, below the 8.3 M regions/s of one
8Kp60 stream that the requirements ask for. Six lanes save 4,700 cells and
give 6.2 M regions/s. The partition is therefore about 59,600 cells against
the plan's 30,000, inside the specification's ceiling of 60,000.

The estimated slack is the synthesis tool's estimate of the layout. The raw
worst path, before layout repair, runs from the interpolator's half-select
register through a 42-load inverter into the vertical filter (-163 ps at 8
lanes), which placement repairs (see the placement records).
