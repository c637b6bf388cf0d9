Power by group, release 1.1
===========================

The power of release 1.1 was split by group of cells on the sign-off runs
of the layouts of commit 4d64632: signoff_partition_6 for ``mme_part`` and
top_signoff_8 for ``mme_top``. Both runs compute power at the TT corner
(the TT libraries of every Vt, the TT extraction) with the activity of the
workload bench run annotated on every pin, and the instance tables they
write were read as they are. The sign-off's ``power_mw`` (40.141 mW a
partition, 330.06 mW the cluster) stays the figure of record. A second,
idle case was timed by a session of its own on the same views, for the
clock power at idle and design review item G5.

Commands
--------

::

    S=/var/cache/mme-rel/build/signoff
    POWER_RUN=$S/mme_part POWER_OUT=build/power_1_1/mme_part \
        openroad -no_splash -no_init -threads 4 -exit scripts/power_idle.tcl
    POWER_RUN=$S/mme_top POWER_OUT=build/power_1_1/mme_top \
        openroad -no_splash -no_init -threads 4 -exit scripts/power_idle.tcl
    python3 scripts/power_groups.py $S/mme_part \
        --netlist /var/cache/mme-rel/build/mme_part/synth/mme_part.v \
        --limits signoff/mme_part.limits.toml \
        --clock-cells build/power_1_1/mme_part/clock_cells.txt \
        --clock-pins build/power_1_1/mme_part/clock_pins.tsv
    python3 scripts/power_groups.py $S/mme_top \
        --netlist /var/cache/mme-rel/build/mme_top/synth/mme_top.v \
        --macro mme_part=$S/mme_part/report.json \
        --clock-cells build/power_1_1/mme_top/clock_cells.txt \
        --clock-pins build/power_1_1/mme_top/clock_pins.tsv
    python3 scripts/power_groups.py $S/mme_part \
        --netlist /var/cache/mme-rel/build/mme_part/synth/mme_part.v \
        --clock-cells build/power_1_1/mme_part/clock_cells.txt \
        --tsv build/power_1_1/mme_part/idle_instances.tsv \
        --report build/power_1_1/mme_part/idle.json --macro fakeram_256x64=0

The idle tables were grouped the same way, from ``idle_open_instances.tsv``
and ``idle_instances.tsv`` with their own ``.json`` totals, and with the
partitions at 0 in the top's. The idle sessions took 280 s (1.7 GB) for the
partition and 206 s (1.4 GB) for the top on 4 threads.

How the groups are read
-----------------------

``scripts/power_groups.py`` sums ``power/instances.tsv`` by group and fails
when the total is more than 0.1% off ``power_mw`` or when a line can't be
read. A cell belongs to the clock tree when its output drives a clock net.
The clock cells were listed by the timer in ``scripts/power_idle.tcl``
(every instance with an output pin that carries a clock). Without that list
the script takes the drivers of the DEF's ``USE CLOCK`` nets, and both give
the same tables: the timer's list has 1,049 and 680 cells against the
DEF's 1,041 and 672, and the extra 8 are the SRAMs and the partitions,
which count as macros first. The other groups go by cell master:

===================================  ==========================================
group                                cells
===================================  ==========================================
clock tree buffers and inverters     any cell whose output net is a clock net
clock gates                          ``ICG*``
registers                            ``DFF*``, ``SDF*``, ``DHL*``, ``DLL*``
hold and repair buffers              ``BUF*``, ``HB*``, ``INV*`` off the clock
                                     nets that are not in the synthesized
                                     netlist (inserted by the layout)
combinational logic                  the rest of the standard cells
SRAMs and partitions                 cells without an ASAP7 master
fill, decap and taps                 ``FILLER*``, ``DECAP*``, ``TAPCELL*``
===================================  ==========================================

A macro's fixed figure comes from ``power.macro_mw`` of
``signoff/mme_part.limits.toml`` (2.5 mW for each SRAM, whose view has no
power tables) and, at the top, from the partition run's ``power_mw``. The
clock group and the gates add up to the sign-off's ``clock_power_mw``
(4.1428 and 1.5951 mW), and the registers to its ``sequential_power_mw``.

Power at the workload
---------------------

All figures are in mW.

``mme_part`` (signoff_partition_6):

===================================  =======  ========  =========  =======  ======  =======
group                                cells    internal  switching  leakage  fixed   total
===================================  =======  ========  =========  =======  ======  =======
clock tree buffers and inverters     917      1.4728    2.6117     0.0005   --      4.0850
clock gates                          124      0.0526    0.0052     0.0000   --      0.0578
registers                            18,915   9.3655    0.7357     0.0209   --      10.1222
combinational logic                  40,026   1.8380    2.5068     0.0389   --      4.3838
hold and repair buffers              16,565   0.4505    0.6707     0.0109   --      1.1322
SRAMs                                8        0.0000    0.3602     0.0000   20.000  20.3602
fill, decap and taps                 100,444  0         0          0        --      0
total                                176,999  13.1795   6.8903     0.0713   20.000  40.1411
===================================  =======  ========  =========  =======  ======  =======

``mme_top`` (top_signoff_8):

===================================  =======  ========  =========  =======  =======  ========
group                                cells    internal  switching  leakage  fixed    total
===================================  =======  ========  =========  =======  =======  ========
clock tree buffers and inverters     607      0.6748    0.8906     0.0002   --       1.5657
clock gates                          65       0.0270    0.0023     0.0000   --       0.0294
registers                            7,766    1.9008    0.1536     0.0034   --       2.0578
combinational logic                  7,211    0.1100    0.2927     0.0062   --       0.4089
hold and repair buffers              19,440   1.4319    3.3916     0.0447   --       4.8682
partitions                           8        0         0          0        321.129  321.1286
fill, decap and taps                 213,041  0         0          0        --       0
total                                248,138  4.1445    4.7309     0.0546   321.129  330.0586
===================================  =======  ========  =========  =======  =======  ========

Both totals match ``power_mw`` to 0.0000%. The registers' clock pins take
6.685 mW of the partition's 9.366 mW register internal power and 1.251 of
the top's 1.901 mW. That share is each register's idle internal power (its
clock pin alone, at the full clock rate) scaled by the workload's toggle
rate on its clock pin, summed over the registers (``clock_pins.tsv``). At
the top, the hold and repair buffers of the fill spine draw more than its
clock tree.

Power at idle
-------------

``scripts/power_idle.tcl`` loads what the sign-off's power session loads
(its library list, ``layout/final.odb``, ``parasitics/TT.spef`` and
``power/ports.sdc``, read from its ``power.tcl``) and the partitions as the
macros of ``macro1.lib``. It then creates ``clk`` at 0.943 ns and ``hclk``
at 2.5 ns, holds ``scan_en`` and ``test_mode`` at 0, and sets every data
input and every other net to no toggling (``set_power_activity -global
-activity 0`` and ``-input_ports``). The clock nets keep the clock's rate,
and ``report_power`` still shows the clock tree's power.

Two cases bound idle. With every gate open, every clock pin toggles. With
the gates closed, each gate's enable is held low, except the three gates in
front of the fill and job input registers. Those follow the registered
ready of their ports, which is high while the cluster waits
(*Chumphon-MME specification*, *Clocks, resets and test*).
The activity of the gates' outputs confirmed the case: 124 of 124 gated
clocks at 0 in the partition, and at the top 62 at 0 and 3 at 2.12e9
toggles a second.

The macros' views time their outputs from ``clk`` through combinational
arcs, so the timer at first carried the clock into the SRAMs' read data and
the partitions' outputs, and counted the logic behind them at the clock
rate. The script disables timing through the macros' outputs. The SRAM
outputs themselves are still counted at the clock rate (3.362 mW of output
switching in the partition's SRAM row). That figure is not a power of the
design and is left out of the totals below.

=============================  ==================  ==================
idle case                      ``mme_part``        ``mme_top`` cells
=============================  ==================  ==================
every gate open                36.200              15.496
clock tree and gates, open     14.048              6.494
registers, open                22.117              8.962
gates closed (input gates      4.505               3.165
open at the top)
clock tree and gates, closed   2.130               1.698
registers, closed              2.330               1.424
=============================  ==================  ==================

At idle the registers' internal power is their clock pins' share (2.308 and
1.420 mW with the gates closed, 22.097 and 8.959 mW with every gate open).
The cluster draws between 3.165 + 8 x 4.505 = 39.2 mW and 15.496 + 8 x
36.200 = 305.1 mW at idle with the SRAMs left out. The true figure depends
on which of the partition's gates stay enabled while it waits, which no
idle simulation has shown.

Fill and job input registers (G5)
---------------------------------

The first register stage of the top's fill and job inputs was found by
timing fanout from the 400 input ports ``fill_*`` and ``job_*``: 671
registers whose D pin they reach, with no other endpoint. The clock path of
each was traced back to the clock port. Each clock cell's idle power was
split evenly over the clock pins below it (registers and partition clock
pins alike), and the registers' shares were summed (``g5_registers.tsv``).

==========================================  =========  =========  ==========  =======
clock gate                                  registers  registers  tree share  total
==========================================  =========  =========  ==========  =======
``u_fill.u_head_gate.u_icg``                269        0.3114     0.2346      0.5460
``u_dispatch.u_in_gate.u_icg``              129        0.1495     0.1106      0.2600
``u_fill.u_skid_gate.u_icg``                269        0.3106     0.1664      0.4770
none (the ready and valid registers)        4          0.0058     0.0137      0.0195
all                                         671        0.7773     0.5251      1.3025
==========================================  =========  =========  ==========  =======

The measured idle power of these registers is 1.30 mW, 0.78 mW in the
registers and 0.53 mW in their share of the clock tree. The 398 head and
job registers that G5 counted draw 0.81 mW (0.46 mW in the registers
alone), at the top of the review's 0.55 to 0.8 mW. The 269 skid registers,
which are clocked on the same ready and which the estimate left out, add
0.48 mW. The 1.30 mW is 0.4% of the cluster's 330.06 mW.

Checks seen to fail
-------------------

``power_groups.py`` on a copy of the partition's run whose table was cut
after 9,000,000 bytes::

    power_groups: /tmp/bad_run/power/instances.tsv:133791: 2 fields, not 6:
        '_097870_\tXOR2xp5_ASAP7_75t'
    exit 1

and on the same copy cut after 150,000 whole lines::

    groups 9.1102 mW, power_mw 40.1411 mW, off by 77.3045%
    power_groups: the groups' total is 77.305% off power_mw (at most 0.1%)
    exit 1

Not measured
------------

- The SRAMs' own idle power. Their view has no power tables, and the 2.5 mW
  of ``power.macro_mw`` is a workload figure.
- Which of the partition's gates stay enabled at idle. Both bounds are
  given instead.
- Glitch power and the clock tree's share by pin load. The tree is split
  by count of clock pins, so a partition clock pin weighs as much as a
  register's.
- The idle figures were not run through the sign-off command.
