Flat timing of the SATD adder path in u_part2
=============================================

The flat check of the release 1.2 layouts reads its worst setup at SS in the
functional mode inside ``u_part2``, +3.7 ps from
``u_eval.u_satd.t_coefficient[5][12]`` to ``u_eval.u_satd.block_satd[13]``
(make_signoff_3). The partition's own run reads +14.4 ps as its worst
(release_partition_3), and the 10.7 ps between the two figures had not been
traced (design review K1). This record traces the path in both readings.
Nothing was laid out or signed off again, and no constraint or script of the
project was changed.

Runs
----

Every reading used the build of commit dfdc8b0 in ``/var/cache/mme-rel2``,
that is sign-off's final netlists and SS parasitics of both levels, and a
copy of the repository whose constraints and check scripts equal those of
dfdc8b0. The outputs are in ``/var/cache/mme-k1``. Each session ran alone on
at most 4 threads.

===================  ==========================================================
reading              what ran
===================  ==========================================================
flat check           ``make check-flat-timing BUILD=/var/cache/mme-rel2
                     CHECKS=/var/cache/mme-k1/checks CHECK_LOCK=
                     CHECK_CORNERS=SS CHECK_MODES=func``, then the router on
                     ``scripts/flat_timing.tcl`` with the environment of that
                     rule, followed by ``report_checks -path_delay max -format
                     full_clock_expanded -fields {slew cap input_pins nets
                     fanout} -digits 2`` for the worst path and for the
                     endpoint in each of the eight partitions
partition sign-off   release_partition_3's timing script for func at SS
                     (``signoff/mme_part/timing/func/SS/sta.tcl``), run in
                     OpenROAD as its command file gives, with its paths into
                     the clean checkout, which no longer exists, pointed at
                     the copy and at the build's ``views`` folder, and the
                     same reports in place of its closing part
trials               the router on the partition alone with its own
                     constraints, also under a one-level wrapper that names
                     the instance ``u_part1`` or ``u_part2``, and with the
                     top's clock edge at ``clk`` in a trial copy of the
                     constraints. The flat check without the router's term
                     for multi-input switching, and without derates on the
                     top's clock tree.
===================  ==========================================================

The flat check gave the figures of make_signoff_3::

    func   SS        3.7         0.0      24.0         0.0      0  ok
      worst setup: 3.7 ps, u_part2 to u_part2 (u_part2/u_eval.u_satd.t_coefficient[5][12]$_DFF_P_/QN
      to u_part2/u_eval.u_satd.block_satd[13]$_DFF_P_/D)

The re-run sign-off script read +14.38 ps as the worst setup and +25.14 ps
at this endpoint, as the run's own endpoint table has them (0.014378 and
0.025141 ns).

Two paths, two routes
---------------------

The +14.4 ps of the partition's run belongs to another path, from
``u_merge.u_temporal.stage3_part[13]`` to
``u_merge.u_temporal.stage4_factor[11]``, which the flat check reads at
+14.35 ps in ``u_part2``. The two figures of the finding therefore do not
describe one path. On the SATD path the gap is 21.5 ps, and the two readings
take different routes through the adder tree between the same registers:

============================================  ========  ==========
route                                         sign-off  flat check
============================================  ========  ==========
through ``_065985_``, sign-off's worst        +25.14    +25.21
through ``_066518_``, the flat check's worst  +52.78    +3.65
============================================  ========  ==========

The next table follows the flat check's route in both readings, sign-off's
forced through the same pins. Names leave out the ``u_part2/`` and
``u_eval.u_satd.`` prefixes, each increment holds the wire into its cell, and
the slew is that at the pin. Sign-off counts from the partition's ``clk``
port, where its constraints put a BUFx4 driver, and the flat check from the
top's ``clk`` port. The first row of each clock is the partition's ``clk``
pin, read at ``clkbuf_0_clk/A``. All times are in ps.

============================  ==========  ========  ========  ========  ======  =======  =====  =========
pin                           cell        sign-off  sign-off  sign-off  flat    flat     flat   flat less
                                          incr      arrival   slew      incr    arrival  slew   sign-off
============================  ==========  ========  ========  ========  ======  =======  =====  =========
*launch clock*
``clk`` pin                               21.82     21.82     46.89     385.75  385.75   56.91  +363.93
``clkbuf_0_clk/Y``            BUFx24 L    41.54     63.36     34.94     43.69   429.44   35.38  +2.15
``clkbuf_2_2__f_clk/Y``       BUFx16f L   43.73     107.09    34.55     43.78   473.22   34.43  +0.05
``clkbuf_leaf_10_clk/Y``      BUFx16f L   37.60     144.69    27.19     37.57   510.79   27.15  -0.03
``u_t_gate.u_icg/GCLK``       ICGx1 R     42.96     187.65    44.00     42.95   553.74   43.98  -0.01
``clkbuf_0__019466_/Y``       BUFx24 L    41.46     229.11    29.63     41.45   595.19   29.60  -0.01
``clkbuf_leaf_5__019466_/Y``  BUFx12f L   33.55     262.66    23.07     33.54   628.73   23.05  -0.01
``t_coefficient[5][12]/CLK``  SDFHx1 SL   2.34      265.00    23.82     2.34    631.07   23.81  0.00
*data*
``t_coefficient[5][12]/QN``   SDFHx1 SL   49.25     314.25    19.86     49.25   680.32   19.86  0.00
``rebuffer4358/Y``            BUFx3 SL    32.90     347.15    49.10     32.91   713.23   49.13  +0.01
``rebuffer4357/Y``            INVx3 SL    28.04     375.19    39.66     28.04   741.27   39.65  0.00
``_066518_/Y``                XNOR2xp5 L  44.60     419.79    50.40     48.88   790.15   51.13  +4.28
``_076774_/CON``              FAx1 L      48.83     468.62    72.39     55.94   846.09   75.43  +7.11
``_076783_/SN``               FAx1 R      112.50    581.12    90.38     133.63  979.72   92.74  +21.13
``_076785_/CON``              FAx1 R      68.04     649.16    90.45     79.55   1059.27  93.78  +11.51
``_076785_/SN``               FAx1 R      46.29     695.45    84.66     46.92   1106.19  86.25  +0.63
``_086843_/CON``              FAx1 R      68.41     763.86    90.62     68.80   1174.99  91.09  +0.39
``_086843_/SN``               FAx1 R      44.18     808.04    76.01     44.27   1219.26  76.11  +0.09
``_086844_/SN``               FAx1 R      100.16    908.20    71.54     100.18  1319.44  71.57  +0.02
``_086845_/Y``                NOR2xp33 L  51.49     959.69    77.97     51.51   1370.95  77.98  +0.02
``_086869_/Y``                AO21x1 R    49.89     1009.58   29.05     49.88   1420.83  29.07  -0.01
``_093485_/Y``                AO32x1 L    35.09     1044.67   21.71     39.14   1459.97  21.74  +4.05
``_093486_/Y``                XOR2xp5 L   27.41     1072.08   24.54     27.41   1487.38  24.54  0.00
``block_satd[13]/D``          SDFHx2 R    0.04      1072.12   24.54     0.04    1487.42  24.54  0.00
*capture clock*
``clk`` pin                               18.51     961.51    44.08     337.43  1280.43  53.91  +318.92
``clkbuf_0_clk/Y``            BUFx24 L    36.75     998.26    33.05     38.65   1319.08  33.50  +1.90
``clkbuf_2_2__f_clk/Y``       BUFx16f L   37.61     1035.87   30.70     37.70   1356.78  30.62  +0.09
``clkbuf_3_1__f_clk/Y``       BUFx12f L   26.08     1061.95   8.98      26.06   1382.84  8.98   -0.02
``clkbuf_leaf_18_clk/Y``      BUFx12f L   23.45     1085.40   46.91     23.53   1406.37  47.07  +0.08
``u_s_gate.u_icg/GCLK``       ICGx1 R     51.20     1136.60   32.08     51.20   1457.57  32.07  0.00
``clkbuf_0__019465_/Y``       BUFx24 L    31.91     1168.51   22.76     31.90   1489.47  22.74  -0.01
``block_satd[13]/CLK``        SDFHx2 R    3.19      1171.70   24.72     3.19    1492.66  24.70  0.00
clock uncertainty                         -28.00                        -28.00                  0.00
reconvergence credit                      +14.22                        +59.44                  +45.22
library setup time                        -33.02                        -33.03                  -0.01
slack                                               +52.78                      +3.65           -49.13
============================  ==========  ========  ========  ========  ======  =======  =====  =========

Where the 21.5 ps go
--------------------

Against sign-off's worst reading of the same registers (+25.14 ps):

=====================================  ========  ====================================================
item                                   on slack  reading
=====================================  ========  ====================================================
launch clock, port to register         -366.07   363.93 ps up to the pin, 2.15 ps in ``clkbuf_0_clk``
capture clock, port to register        +320.96   318.92 ps up to the pin, 1.90 ps in ``clkbuf_0_clk``
reconvergence credit                   +45.22    59.44 against 14.22 ps, at ``clkbuf_2_2__f_clk/Y``
clock, in all                          +0.11
uncertainty, derates, library setup    -0.01     28 ps, 0.95 and 1.05, 33.03 against 33.02 ps
the other route, as sign-off times it  +27.63    807.12 against 834.75 ps of data
the five cells with the push-out       -48.08    ``_066518_`` to ``_093485_``, see below
slower edges in the cells after them   -1.15
in all                                 -21.50    +25.14 to +3.65 ps, within rounding
=====================================  ========  ====================================================

The clock costs the flat reading nothing. The top's tap delivers the edge at
``u_part2/clk`` at 337.4 ps early and 385.8 ps late, with a slew of 56.9 ps
(53.9 ps on the early edge) where the BUFx4 of the partition's constraints
gives 46.9 ps (44.1 ps). The slower edge makes the root buffer 2.15 ps later
at launch and 1.90 ps at capture. Launch and capture part at
``clkbuf_2_2__f_clk/Y`` in both readings, so the top's tree and the root lie
on the common path, and the reconvergence credit returns their early and
late spread. Uncertainty, derates and the SRAM's derate come from the same
lines in both constraint sets. Both readings take the partition's wires from
its SS.spef, and every wire on the path agrees to 0.01 ps.

With the tap's edge in a trial copy of the partition's constraints
(``set_input_transition -min 53.9 -max 56.9`` on ``clk`` in place of the
driver, and ``set_clock_latency -source -early 337.4 -late 385.8``), the
router still reads the partition alone at +25.21 ps at this endpoint and
+14.35 ps as its worst. The constraints miss nothing at the clock pin that moves this path,
and no constraint line is proposed.

Cause
-----

The router's delay calculation adds a push-out where it takes two inputs of
a gate to switch together (multi-input switching), and sign-off's timer has
no such term. On the flat check's route in ``u_part2`` the router's delay
report shows it at five cells, whose delays grow by 4.28 ps at
``_066518_``, 7.11 ps at ``_076774_``, 21.13 ps at ``_076783_``, 11.51 ps at
``_076785_`` and 4.05 ps at ``_093485_``. No other data stage differs by
more than 0.63 ps. The route becomes 21.6 ps slower than sign-off's worst
route, which carries no push-out in either reading. With the term off, the flat
check reads +25.2 ps at this endpoint in all eight partitions and +14.35 ps
as the cluster's worst, on the ``u_merge.u_temporal`` path of the
partition's own run.

The term falls unevenly on the eight partitions, although their data paths,
parasitics and clock arrivals relative to the pin agree to 0.3 ps (times in
ps):

=========  =======  =======  ========  ============
partition  clk pin  clk pin  pin slew  slack at
           early    late               the endpoint
=========  =======  =======  ========  ============
u_part0    331.13   378.49   57.36     +15.68
u_part1    323.50   370.13   56.17     +25.21
u_part2    337.43   385.75   56.91     +3.65
u_part3    333.51   381.49   56.85     +25.21
u_part4    332.45   379.99   60.39     +3.89
u_part5    324.44   371.21   58.37     +25.21
u_part6    338.80   387.34   60.11     +15.81
u_part7    334.71   382.92   59.77     +15.91
=========  =======  =======  ========  ============

The pattern follows the instance's name and not the top. The partition
alone, with its own constraints and no top at all, reads +3.65 ps at this
endpoint when a one-level wrapper names the instance ``u_part2`` and +25.21
ps when it names it ``u_part1``, the flat figures of those two. A source
latency of 0 to 400 ps on the partition alone changes nothing, and neither
does taking the derates off the top's clock tree in the flat check. The
+3.7 ps of the flat check is therefore pessimism of the flat run's timer,
not a property of ``u_part2``'s layout or of the edge that the top
delivers, and the partition's sign-off figures stand.

For the integration notes
-------------------------

These sentences can go under *Estimates* in *Chumphon-MME integration
notes*:

    The flat checks time the cluster in the router's timer, which adds a
    delay at a gate whose inputs it takes to switch together, a term that
    sign-off's timer does not have. Which gates get it depends on the
    instance's name as well as on timing, so the eight identical partitions
    read differently. The adder path into ``u_eval.u_satd.block_satd[13]``
    reads +3.7 ps at SS in ``u_part2`` and ``u_part4``, +15.7 to +15.9 ps
    in ``u_part0``, ``u_part6`` and ``u_part7`` and +25.2 ps in the others,
    where the partition's sign-off reads +25.1 ps, so the flat setup figure
    is a pessimistic bound and each level's sign-off figures are the ones
    that count.

Not checked
-----------

- The router's rule for which gates get the term is not documented beyond
  its command help. Only its dependence on the instance name was shown.
- Whether the kit's full adders and XNOR gates really slow down by these
  amounts when two inputs switch together was not checked. The Liberty has
  no multi-input data for them, and no circuit simulation was run.
- The flat cluster was not timed in OpenROAD, only the partition alone.
- Only the functional mode at SS was traced. Hold at FF, the shift mode and
  the other endpoints that carry the term were not.
