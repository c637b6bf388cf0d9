Design review
=============

The plan was reviewed against the requirements before design work, by
reviewers who had no part in it, and again later by reading the plan and the
requirements. Each finding below has the case that fails, its severity, the
fix or the reason for none, and the testbench run, assertion or flow run that
covers it. Testbench runs are named by their plusarg (``+test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - Sending job n to partition n mod 8 makes every job a whole-window load
       in raster or z-scan order (4,096 fill cycles per 8 regions, 2.07 M
       regions/s). Binding a region row to a partition fails on z-scan's
       dependence on the row below.
     - The header names the partition, and the order FIFO keeps results in
       job order. The specification states the assignment that the rate
       assumes.
     - ``order`` (z-scan and row order, results in job order, rate printed)
   * - R2
     - serious
     - A 128-column full load covered the next window, so no update came and
       the next job waited forever, or the next strip overwrote columns that
       the running job reads. A status seen late let a second load through.
     - Each job consumes exactly one update ending with ``fill_last``. A
       whole window is 112 columns. The top counts pending updates itself and
       holds any beat in the running window until the job's last read.
     - ``updates``, and assertions in the RTL that no write hits a running
       window
   * - R3
     - serious
     - With whole cycles a row, 5, 7, 10, 11 and 12 lanes miss 8,192/LANES,
       and 6 lanes keep 135 cycles.
     - A sample stream across row ends, ``LANES`` even.
     - ``worst`` (``FIGURE region_cycles``) and the cycle table of the
       specification
   * - R4
     - serious
     - 10,300 to 12,500 scan flops did not fit a 145 x 125 um outline at 53%.
     - Outline from the trial netlist, about 145 x 150 um on a 200 um row
       pitch.
     - Trial synthesis counts in the run records and the floorplan
       script's utilization
   * - R5
     - serious
     - A 25 um spine had about 710 east-west tracks for 490 to 550 long
       wires.
     - A spine of at least 50 um.
     - Global route of the top with the partition abstracts (overflow and
       congestion map)
   * - R6
     - serious
     - VSS offset (25, 25) um from VDD doubled the bumps of each rail in the
       IR runs, and a stagger swapped the rails in the mirrored row.
     - One 50 um array, VDD and VSS on alternate rows, offset so that both
       rows see the same bumps.
     - Top IR run with the bump sources and the per-instance IR script
   * - R7
     - moderate
     - Four chains of 2,500 flops hold fewer than the partition's flops.
     - Eight chains a partition, two joined at the top into one of at most
       5,000.
     - Floorplan check (chain count and length) and the scan shift
       simulation on the final netlists
   * - R8
     - moderate
     - A neighbor on refIdx 1 was filtered from the refIdx 0 window and
       could win with a false cost.
     - The header gives each list's cached index. Other candidates are not
       evaluated and cost the maximum.
     - ``slices`` (neighbor on refIdx 1, two references a list)
   * - R9
     - moderate
     - Eight partitions starting a row together queue 3,584 to 4,096 fill
       cycles.
     - The cost of a whole window is specified and the source staggers row
       starts.
     - ``stagger`` (cluster cycles printed)
   * - R10
     - moderate
     - The SRAM view's 1.345 pJ a clock edge plus the 2.5 mW figure counted
       each SRAM at 5.35 mW.
     - Power and IR use a copy of the view without power tables, made by a
       committed script.
     - Partition power report (8 x 2.5 mW of macro power)
   * - R11
     - moderate
     - A scan enable registered at the pin became a scan flop and broke the
       shift.
     - ``clk``, ``scan_en`` and ``test_mode`` are not registered at the pin.
     - Scan shift simulation on the final netlists
   * - R12
     - minor
     - Five fill stages plus two spine stages made six, exactly the limit.
     - One spine stage, 5 cycles.
     - Assertions in the RTL on each stage's latency

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - serious
     - A B slice whose candidates are all skipped (two references a list,
       cached pair (0,1), intra neighbors, no temporal candidate, only zero
       candidates (0,0) and (1,1)) makes no cache read. If ``fill_free`` is
       tied to the last read it never comes, and the next whole-window
       update on that partition waits forever with ``fill_ready`` low.
     - ``fill_free`` is exactly one pulse a job, after ``fill_start``, once
       no read remains, including when none was made.
     - ``corner`` (``noread`` case), the protocol model, and an assertion in
       the RTL
   * - S2
     - serious
     - Updates in another order than the jobs (jobs A, B, C on partition 0,
       D, E on partition 1, updates D, E, A) deadlock the job and fill ports:
       E waits for D to start, D's packet waits behind C.
     - Updates must arrive in job order across all partitions. The interface
       specification states it and the testbench asserts it of its own
       stimulus.
     - The protocol model, and the testbench monitor in every run
   * - S3
     - moderate
     - A motion shared by the 16x16 CU and an 8x8 CU, whose 16x16 block
       leaves the window but whose 8x8 block fits, was skipped for both.
     - The window test is made on each CU's own block. A failing 16x16 read
       becomes 8x8 reads for the CUs that fit (at most two, 60 cycles
       against 92).
     - ``corner`` (``shared_edge`` case), the reference model's tests
   * - S4
     - serious
     - A memory test started with live reference data or during a job
       silently left the march pattern in the caches, and collided with reads
       and fill beats.
     - A start is refused with ERROR unless the cluster is idle. Job and fill
       ports are held while the test runs, and each partition's next update
       must be a whole window.
     - ``bist`` (refused start with work pending, then a whole-window
       restart)
   * - S5
     - serious
     - A reset of one clock domain alone replayed or invented a register
       command through a toggle handshake, or executed a write answered with
       ERROR.
     - Four-phase handshakes. Either reset cancels the transfer on both
       sides, a new request waits for request and acknowledge both low, and
       a write answered with ERROR has no effect.
     - ``reset_hclk`` and ``reset_clk``

Findings of the reference model
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - M1
     - moderate
     - The budget assumed at most twelve 8x8-only evaluations. With A1, B2,
       the four 8x8 records and the C and BR collocated records available,
       B1 and B0 intra and A0 not yet coded, the 8x8 CUs' combined candidates
       give fifteen, 910 cycles at 8 lanes against 820.
     - None needed at 8 lanes (910 of 1,024). The cycle table is restated for
       fifteen, and 12 lanes are ruled out unless fill writes avoid the read
       slots.
     - ``worst`` (every job at five plus fifteen, ``FIGURE region_cycles``)

Clock gate enables
------------------

Four top inputs reached a clock gate's enable through logic alone:
``fill_valid`` (the fill spine's head and skid gates), ``job_valid`` (the
dispatcher's input register), ``res_ready`` (the collector's output
register) and ``hresetn`` (the AHB request fields). ``fill_valid`` missed
setup by 7.0 ps at the slow corner in the top's fifth whole run, because the
head gate's clock pin sees the clock well before the mean arrival from which
the port budget counts. The change that takes every input out of the
enables was read against the requirements and this specification,
independently of its writing and before it went into a layout. The old and
new RTL were compared by a proof of equality of each changed module (every
output of the fill spine, the collector and the dispatcher, and every
register of the first two), by the testbench's ten runs with the ports
traced and compared on every clock edge, and by a side-by-side simulation
of the AHB slave with random resets of both domains. No value seen at a port
changed, and no register loaded without a valid beat is read.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - G1
     - moderate
     - A port drove a clock gate's enable, so its budget, counted from the
       mean arrival, met a clock pin about 140 ps earlier.
     - Gates open on registered state: the fill and job inputs' registered
       ready, the result FIFO not empty, the request state. Valid bits still
       follow the accepted beat.
     - ``make check-gate-enables`` on the final netlists, the top's slack
       check
   * - G2
     - note
     - The skid register now loads whenever ``fill_ready`` is high and would
       lose a held beat if both were ever high together.
     - None needed, since ``fill_ready`` is registered as not ``skid_next``.
     - Assertion in the fill spine that ``fill_ready`` and ``skid_valid`` are
       never both high
   * - G3
     - note
     - With the gate open through a stall, the result register holds its
       beat by the load select alone.
     - None needed.
     - Assertion that ``res_data`` and ``res_last`` hold while ``res_valid``
       is high and ``res_ready`` low, ``slices``
   * - G4
     - note
     - The first edge of a fabric reset in WAIT_FREE may load the request
       fields while ``request`` stays low. The core captures them only with
       ``request`` high, so none is executed.
     - None needed.
     - Assertion that the request fields hold while ``request`` is high.
       ``reset_hclk`` does not reach this case (not covered by the
       testbench).
   * - G5
     - risk
     - The head and job input registers (398 flops) are clocked in every idle
       cycle with their port ready, about 0.55 to 0.8 mW by an estimate from
       the fifth run's power table, and about 0.1 mW more in the workload.
     - Accepted and stated in the specification. The requirements set no
       idle power figure, and this is 0.2% of the cluster's power.
     - The power check of the top's whole run (workload only)
   * - G6
     - risk
     - ``res_ready`` now selects the load of 65 gated registers, and
       ``fill_ready`` feeds the gate logic: new port paths.
     - None in the RTL.
     - The top's slack check and ``make check-flat-timing``
