Global route overflow at the bank clusters
==========================================

The first global route of the partition ended with 33 overflowing gcell
edges, 31 of them on M6, all along the edges of the banks. The rows then
came to within 0.5 um of the banks' sides, where each bank brings some 140
pins out on M4, and the gcells straddling those edges overflowed by one
track each::

    M6              343749        110072           32.02%             1 /  0 / 31
    [INFO GRT-9011] Tightest area (23.9, 108.3) (26.2, 110.6) um: 114% of what detailed routing can fill

With 2 um of free rows beside the banks, 23 edges were left, now over the
pin edge of the west cluster's inner column (x 32.5 to 34.8 um, y 107 to
125 um). The nets there were those of interpolator registers and their
scan enable buffers. The placer had filled both channels with some 2,400
to 2,800 cells each, 120 of them interpolator registers, and their nets
crossed the inner bank columns on M6 to reach the rest of the
interpolator. Soft placement blockages now keep the channels for the pin
escapes, and the row and fill registers sit at the channels' mouths. Five
single-track overflows were left after the repair that follows global
route, at the east edge of the west cluster's inner column, where a
macro's edge cuts the gcells' M6 capacity to 6 tracks::

    M6              343749        115164           33.50%             1 /  0 / 10
    [INFO GRT-9011] Tightest area (52.4, 106.0) (54.7, 108.3) um: 99% of what detailed routing can fill; 0.0% of the die is above 100%.
    comment: capacity:6 usage:7 congestion:1
    bbox = (49.0200, 117.9900) - (49.5900, 118.5600) on Layer -

Detailed routing was started from this route, since no area is over what
detailed routing can fill. Timing is with wires estimated from the global
route, after its repair.

===============================  =============  =============  =============
figure                           0.5 um halo    2 um halo      soft blockages
===============================  =============  =============  =============
overflow after global route      33             23             12
overflow after its repair        --             --             5
setup WNS, slow (ps)             +9.2           +10.3          +10.4
hold WNS, fast (ps)              +10.1          +10.1          +10.0
cells                            80,657         77,908         77,595
area (um2)                       18,556         18,313         18,360
utilization                      57.4%          56.6%          56.8%
===============================  =============  =============  =============
