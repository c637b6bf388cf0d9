Capture and scan enable timing
==============================

Both shift modes held ``scan_en`` at 1 by case analysis, so neither a
capture cycle (``scan_en`` low, ``test_mode`` high) nor the paths from
``scan_en`` itself were timed in any mode. The partition's layout
constraints gave ``scan_en`` no input delay either, so its 18,915 scan
enable pins got no hold repair.

The shift mode of both levels now leaves ``scan_en`` free with 30% of the
10-ns period and a minimum of zero from the mean clock arrival, and holds
``test_mode`` high. At the top ``scan_en`` is budgeted against ``clk`` and,
with ``-add_delay``, against ``hclk``, so that its paths into the ``hclk``
registers keep a hold check. The layout constraints of both levels give it
the same minimum and bound its setup to 7 ns. Each capture cycle must pulse
one clock only, as the shift constraints and the integration notes state.

The runs were made on commit 95ccfbd with these changes in the working tree,
one at a time on 4 threads. The runs before the change read the layouts of
the release build (their functional figures equal ``signoff_partition_5``
and ``top_signoff_7``) with the new sign-off constraints:

- ``so_part_timing_1`` and ``so_top_1`` (rows 1 and 2 of the run table),
  the partition and the top before, with ``--only timing`` (and
  ``crossings`` at the top).
- Both levels laid out again with the new layout constraints,
  ``make LEVEL=mme_part final views NUM_CORES=4`` and then
  ``make LEVEL=mme_top final NUM_CORES=4``. Synthesis ran again too, since
  the constraints are among its inputs.
- ``so_part_timing_2`` and ``so_top_2`` (rows 3 and 4), both levels after,
  with ``--only timing,crossings``.
- ``make check-flat-timing`` on the layouts and parasitics of each pair
  (``checks_before``, ``checks_after``).

Before the change the partition's shift mode missed hold on five scan
enable pins at every corner::

    fail hold/shift/FF: -0.015545 ns (at least 0), scan_en to
         u_merge.u_temporal.stage2_tag[3]$_DFF_P_/SE; 5 of 57584 endpoints miss

and the top's crossing check failed in shift mode, where it now searches a
capture cycle with the reset synchronizers bypassed::

    fail reset/rst_n: in mode shift, rst_n reaches
         u_bist.u_fail_gate.u_icg.ENA, which is no flip-flop, ... and 321 more

The reset entry of ``signoff/mme_top.toml`` now applies to the func mode,
and the shift mode has an entry of its own (scheme ``other``) that gives the
bypass as its reason.

Figures in ps. The ``scan_en`` rows are the worst paths from ``scan_en``
into each clock's registers, timed on the run's database, parasitics and
constraints.

==================================  ==================  ==================
figure                              before              after
==================================  ==================  ==================
partition, shift setup SS           +3,733.9            +3,734.5
partition, shift hold SS / FF       -14.8 / -15.5       +24.2 / +5.6
partition, scan_en setup SS         +4,733.8            +5,616.4
partition, scan_en hold SS / FF     -14.8 / -15.5       +33.0 / +15.2
partition, func setup SS / hold FF  +26.7 / +2.3        +25.0 / +5.6
top, shift setup SS                 +2,522.7            +3,772.6
top, shift hold SS / FF             +16.3 / +3.7        +24.5 / +11.1
top, scan_en into clk, setup SS     +2,522.7            +3,772.6
top, scan_en into clk, hold FF      +37.2               +84.3
top, scan_en into hclk, setup SS    +5,277.7            +4,753.9
top, scan_en into hclk, hold FF     +202.4              +392.4
top, func setup SS / hold FF        +17.6 / +3.7        -1.1 / +11.1
top, crossings                      FAIL                PASS
flat, shift setup SS / hold FF      +2,521.0 / +2.4     +3,784.6 / +5.7
flat, func setup SS                 +7.5                -2.8
==================================  ==================  ==================

The worst setup in shift mode is now ``scan_en`` into the partitions' scan
enables, across the top's tree and the partition's own, some 4.4 ns at SS,
which the 10-ns period covers with 3.8 ns to spare.

The top's new layout misses functional setup at SS by 1.1 ps, on the fill
input ``fill_data[227]`` into ``u_fill.skid[227]`` through three hold
buffers (2.8 ps flat). The layout on 4 threads differs from the release
layout, which the pinned 8 threads gave, and this input has the least
margin at the top (``top_signoff_5`` missed on ``fill_valid`` by 7.0 ps).
The same top laid out on 4 threads from a copy of the working tree with the
old top constraints and the new partition (``so_top_trial``,
``--only slack``) met by +4.5 ps, with +0.2 ps of hold. The miss is
therefore one of layout closure at the fill input and not of the scan
enable constraints. The release layouts, built on the pinned 8 threads with
the input hold pass of ``runs/supply_pins.rst``, meet it (+2.9 ps of setup
and +0.5 ps of hold at the top, ``top_signoff_8``).

``make check-flat-timing`` fails as it should on a copy of the top's shift
constraints without the ``hclk`` budget (``checks_bad``, shift mode at FF)::

    shift  FF     4807.4         0.0       2.4         0.0      0  FAIL
      scan_en into hclk, setup: 6087.4 ps, port scan_en to top u_ahb_regs ...
      scan_en into hclk, hold: none

The hand-off constraints of both levels, all modes and corners, were
written from the runs after the change and passed the new check that the
shift mode leaves ``scan_en`` free with a budget against each of its clocks.
``make check-handoff`` then met the runs' figures in all 48 items.
``make handoff`` itself stops at its input check, since a timing run reads
no GDS, so the GDS, abstracts and the top's timing models were not written.

Not run: whole sign-off runs of either level, so ``record`` would still
compare with the release figures (the partition now times 96,301 endpoints
and has 3 exceptions, the top 45,835 and 15, with 16,240 excepted). The
simulations and equivalence of the new layouts were not run again, and no
testbench checks the capture protocol.
