Third layout of the top
=======================

The top was built again from the committed files on an empty build folder,
with the partition's views of the ``signoff_partition_3`` layout. Each try
below was judged with ``signoff run signoff/mme_top.toml --only timing``
(and ``--only ir``) in a folder of its own; the flow's own stage reports were
not used to choose, for the reason given at the end.

Port buffers
------------

The placement hook (``flow/mme_top/repair_placed.tcl``) now gives every port
that meets logic directly a buffer (nine ports: ``job_data`` bits and
``test_mode``) and marks each port-to-buffer net dont_touch before any
repair. Sign-off's port-buffer item passes on every layout since (commit
cd1a730).

Fill inputs and the fill clock gates
------------------------------------

The worst paths of every try are the fill inputs into the fill spine's head
and skid registers and the enables of their two clock gates. The gates sit
near the root of the tree, so their clock pins see the clock about 140 ps
before the mean arrival that the fill budget counts from.

==========================================  ===========  ======================  ==============================
try                                         setup (SS)   hold (FF)               other sign-off failures
==========================================  ===========  ======================  ==============================
two delay buffers on the head gate, one on  +0.1 ps      -5.7 ps, 54 endpoints   slew 0.41 ns on 3 pins; head
the skid gate, in the routed repair                                              registers 58 ps past the mean
                                                                                 (port skew, at most 47)
one buffer on each gate, and the flow's     -11.5 ps,    -1.0 ps, 5 endpoints    none in timing
list of barred cells given to the routed    1 endpoint
repair (commit 6349bea)
==========================================  ===========  ======================  ==============================

Without the list of barred cells, the routed repair padded hold with delay
cells whose delay at the slow corner is three to four times that at the
fast one, which closed the window between the fill inputs' setup and hold.
Two tries were dropped on the flow's figures before sign-off: the tree
builder's wait for late inputs (``-latency_for_inputs auto``) gave the
same tree as without it (-106.1 ps at the tree stage in both), and delaying
the gates before the tree's repair instead of on the routed database left
the fill inputs at -23.7 ps at route. A hold margin of 10 ps in the routed
repair in place of 5 moved nothing (-12.1 / +1.2 ps against -11.4 / +1.4 ps
in the repair's own figures).

The layout of commit 6349bea went to the whole run (``top_signoff_2``).

Static drop
-----------

``--only ir`` on the layout of commit cd1a730 (the grid of commit 342e142,
M8 and M9 2 um wide on a 6-um pitch) read 1.30% on VDD, under the 1.4%
limit, and 2.25% (15.8 mV) on VSS. The worst node of each rail is the point
where the analysis puts a partition's current, near the partition's middle
(9.1 mV VDD, 15.8 mV VSS); the top's own cells see at most 3.7 mV (0.53%)
on either rail.

The flow's stage reports
------------------------

The SDC computes the port budgets from the mean clock arrival when it is
read. The stage reports read it before the wires were extracted, so the
register they took as the mean lay up to 86 ps from the mean with wires,
and they showed the fill inputs up to 40 ps worse than sign-off did. They
now read it after the wires (commit 4f79a7e), as the routed repair and
sign-off do.
