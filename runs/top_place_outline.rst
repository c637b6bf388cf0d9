Top placement on the 53% partition
==================================

The top floorplan is derived from the partition's abstract. The column pitch
is the partition's width rounded up to the 50-um bump pitch, and the row
pitch is its height and a spine of at least 50 um, rounded up the same way.
With the 195 x 170 um partition that gives a 200-um column pitch with
5-um channels, a 250-um row pitch with an 80-um spine, and a die of
800 x 420 um::

    outline: partition 195.0 x 170.0 um, column pitch 200 um, spine 80 um, die 800.0 x 420.1 um

The sign-off func mode now holds scan enable and test mode low. The layout
flow reads its own func SDC, which leaves scan enable free so that its
hold is repaired, and both source the same clocks, budgets and exceptions.
At the earlier 600 x 450 um die, the paths from ``scan_en`` into the west
partitions (-88.4 ps) were the only misses, and they leave the sign-off
func mode with the case analysis. On the same outline, with the new
constraints and chains, the sign-off func WNS was +16.4 ps.

First run at 800 x 420 um
-------------------------

The wider die missed by 87.6 ps in the sign-off func mode. The repair in
the flow had stopped early, at -235.8 ps on ``u_part4/scan_en``, which it
could not close at one clk period across the 800-um spine::

    final |  1090 |  7694 |  1172 |  0 |  1 |  -0.0% | -235.820 |  -2422.5 |  46 | u_part4/scan_en
    [INFO RSZ-9960] The target was taken to be out of reach: at the pace of the first steps
    over 10 % of the period would stay missed. Fewer steps were taken, ...

The worst sign-off paths were those the repair then left alone:

===============================================  ==================  ========
startpoint                                       endpoint            slack
===============================================  ==================  ========
``u_dispatch.bus_data[32]`` (end of chain 15)    ``scan_out[15]``    -87.6
``u_fill.east_fill_data[151]``                   ``u_part7``         -83.1
``u_port_reset_sync.stage2``                     ``fill_ready``      -70.4
===============================================  ==================  ========

Chain 15 took a contiguous strip of flops in the middle of the spine and
ended about 400 um from its port at the west end.

Fixes
-----

Scan enable changes only while the tester runs both clocks at the 10 ns
shift period. The layout SDC therefore bounds its paths with
``set_max_delay`` at 70% of that period, the port's 30% budget taken off.
The sign-off modes hold scan enable constant, so the bound reaches no
sign-off path.

The top's clk flops are now dealt out in turn along one snake per half of
the spine, which heads for the half's ports, so every chain ends near its
port. The western half goes to chains 0 to 15, which leave at the west
end, and the eastern half to chains 16 to 31. Chain 32 takes the 2,500
flops nearest the east end.

=======================================  ===================  ================  ================
figure                                   600 x 450 (a1b6bad)  800 x 420, first  800 x 420, fixed
=======================================  ===================  ================  ================
func setup WNS / TNS, sign-off SDC (ps)  -88.4 / -230.8       -87.6 / -927.7    +54.5 / 0
flow's own WNS after repair (ps)         --                   -235.8            +32.9
hold WNS, ideal clocks (ps)              +33.6                +29.6             +24.1
shift setup WNS (ps)                     +6,336.7             +6,135.4          +6,286.5
cells                                    20,619               22,123            22,219
SLVT share of cells                      9.0%                 9.6%              8.9%
cell, tap and macro area (um2)           236,150              269,539           269,551
utilization                              87.4%                80.2%             80.2%
longest chain (flops)                    7,714                4,893             4,893
=======================================  ===================  ================  ================

The func WNS of the first column counts the ``scan_en`` paths, which the
sign-off func mode no longer times.

Scan chains
-----------

The partition has 18,915 scan flops in eight chains of at most 2,365. The
joined chains hold two partition chains and 161 to 163 top flops.

=========================  ====================  ===========  ======
chains                     partition flops       top flops    total
=========================  ====================  ===========  ======
0-6, 8-14, 16-22, 24-29    2 x 2,365             163          4,893
7, 15, 23                  2 x 2,360             163          4,883
30                         2 x 2,365             162          4,892
31                         2 x 2,360             162          4,882
32                         --                    2,500        2,500
33 (hclk)                  --                    52           52
=========================  ====================  ===========  ======

The floorplan check passes every target, the 34 chains among them, and the
sign-off command's early run on the placed DEF was left running for the
constraint checks (see the clock tree record). Timing rests on the placed
partition's abstract, so the partition's paths and its clock latency are
estimates.
