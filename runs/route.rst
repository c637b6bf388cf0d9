Detailed route of the partition
===============================

The partition was routed from the global route with five single-track
overflows at the east edge of the west cluster's inner bank column (see
the global-route record). Detailed routing ended clean in seven
optimization rounds::

    [INFO DRT-0195] Start 7th optimization iteration.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 480231 um.
    Total number of vias = 707616.

Wire length by layer was 76,947 um on M2, 132,463 on M3, 122,025 on M4,
91,373 on M5 and 57,421 on M6, with nothing above M6. The route found no
antenna violation. Fill cells were then placed, and the final stage wrote
the database, DEF, parasitics, netlist and GDS.

Timing below is with the router's own extraction, one corner a scene, in
the sign-off modes. The flow repaired hold to a 10-ps margin on estimated
wires, and extraction took 6 ps of that at the fast corner.

==============================  ==============  ==============
figure                          global route    detailed route
==============================  ==============  ==============
func setup WNS / TNS, slow      +10.4 / 0       +17.1 / 0
func hold WNS / TNS, fast       +10.0 / 0       +3.9 / 0
func hold WNS, slow             +24.8           +25.7
shift setup WNS, slow           +3,665          +3,694
shift hold WNS, fast            +10.0           +3.9
router violations               --              0
cells (no fill, decap or tap)   77,595          77,595
area (um2)                      18,360          18,360
utilization                     56.8%           56.8%
==============================  ==============  ==============

The worst setup path runs from the interpolator's mirror select register
into the vertical filter, behind a clock latency of 337 ps. The flow's own
static IR estimate at the end, with its default activity and the grid
pins as sources, put the worst drop at 48 mV on each rail; the sign-off
run gives the figure that counts.
