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
     - Assertion that the request fields hold while ``request`` is high,
       and ``reset_request``, which lowers ``hresetn`` in the first data
       cycle of a ``CTRL`` write of 1 while jobs flow (once for one edge,
       once for five). The write must not be done, the access in the first
       cycle after the reset must be served, and a job not yet offered must
       still return its result (row V7).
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

Supply pins and capture timing
------------------------------

The top's sign-off drop analysis and the untimed capture cycle led to a
third reading, of the power grid's hand-over between the levels and of the
test modes. Each row names the run or test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - V1
     - serious
     - The partition's abstract declared each whole M6 strap as a supply
       pin. The top's analysis took the partition's current at the strap's
       centre, 2.5 um of the partition's M6 from the nearest VDD landing,
       and the partition's own analysis, fed at the landings, counted that
       M6 again. The levels' drops did not split at the landings, and the
       top's VDD drop read 1.62% against 1.4%.
     - The partition's supply pins are drawn in its own database, one M6
       rectangle at each landing of the top's M7 (798 VDD, 819 VSS), and
       its own analysis is fed at them. The pins follow the M7 pitch and
       offset and the column pitch in ``flow/landings.tcl``.
     - The top's ``ir`` check in its whole run, ``make check-ir`` (all
       current enters at the landings), and the top's floorplan check,
       which fails on a pin without a V6 via (seen with the M7 offset
       moved)
   * - V2
     - moderate
     - The per-instance drop check, the landing analysis and its
       calibration read the abstract as one pin a strap and cut each strap
       at its landings. On one pin a landing they would stop, and
       ``make signoff`` could not pass.
     - The landing reader takes each pin rectangle as a landing and checks
       that an M7 stripe and a V6 via stand over it in all eight
       placements. It stops on a rectangle that several stripes cross.
     - ``make check-ir`` and ``make ir-calibrate`` in ``make signoff``.
       Seen to fail on the release 1.0 abstract, on a landing table with a
       drop over the limit and on one with landings that carry nothing.
       The calibration failed once on the release layout, where two cells
       share the worst VSS node, and now accepts any cell of that node.
   * - V3
     - serious
     - A capture cycle (``scan_en`` low, ``test_mode`` high) and the paths
       of ``scan_en`` itself were timed by no mode, because the shift mode
       held ``scan_en`` high. Patterns from the hand-off netlist would rest
       on untimed paths.
     - The shift mode of both levels holds only ``test_mode`` high and
       leaves ``scan_en`` free with its 30% port budget, so shift, capture
       and ``scan_en`` into every SE pin are timed at the 10-ns test clock.
       The top's reset crossing entry applies to the functional mode, and
       the shift mode has its own for the synchronizers' bypass.
     - Sign-off ``slack`` and ``crossings`` of both levels in shift mode,
       ``make check-flat-timing`` and ``make check-handoff``
   * - V4
     - moderate
     - ``scan_en`` also reaches the SE pins of the ``hclk`` registers
       (chain 33 and the AHB request gate). Budgeted on ``clk`` alone, its
       paths there would fall under the false hold paths between the
       clocks.
     - ``scan_en`` is budgeted against both clocks, in the shift mode and
       in the top's layout constraints.
     - The flat check's ``scan_en`` lines into each clock. It fails with
       no hold path into ``hclk`` when the ``hclk`` budget is removed, and
       the hand-off SDC check requires both budgets.
   * - V5
     - moderate
     - ``clk`` and ``hclk`` stay asynchronous in capture, and their mean
       insertions differ by about 620 ps at SS. A capture cycle that
       pulsed both clocks could take a value launched on ``hclk`` into
       ``clk`` registers in the same cycle, and the pattern would expect
       the wrong value.
     - Each capture cycle pulses the clock of one domain only. The shift
       constraints and the integration notes state this protocol, under
       which the crossings keep their one-period bound without a hold
       check.
     - The constraints' ``crossings`` and ``constrained`` checks. No
       testbench or pattern check enforces the protocol, which is left to
       the pattern generator's settings.
   * - V6
     - moderate
     - The partition's layout constraints gave ``scan_en`` no input delay,
       so its 18,915 SE paths got no hold repair. Timed in shift, the
       release layout missed hold by 15.5 ps at FF on five SE pins.
     - The layout constraints of both levels give ``scan_en`` its budget
       with a minimum of 0 from the mean arrival, and bound its setup to
       the 10-ns shift period less the 30% budget. Both changes share one
       layout with the supply pins.
     - The partition's sign-off ``slack`` in shift mode at FF
   * - V7
     - note
     - The directed run for G4 must reach the case from the ports alone,
       since the same runs repeat on the netlists.
     - ``reset_request`` times the reset from the AHB data phase seen at
       the ports.
     - A slave mutant that raises the request for one cycle on the reset
       edge passes the ten other runs and fails ``reset_request`` (``CTRL``
       reads 1 after the reset and no new job starts).

Release 1.1 and the clock distribution
--------------------------------------

The review of release 1.1 and of the plan for release 1.2 (*Release 1.2:
clock distribution and power recovery* in the architecture notes). Each row
names the run or check that covers it; the runs are in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - H1
     - serious
     - Release 1.1's clean build lost its top run to the out-of-memory
       killer, because release runs shared the machine, so no single
       ``make signoff`` had ended in SIGNOFF PASS at both levels with every
       own check passing.
     - ``make signoff`` from a clean checkout into an empty build folder,
       with no other run on the machine, to its end. Its sign-off runs carry
       the release bars (``SIGNOFF_FLAGS=--release``), so that no second
       heavy run is needed beside it.
     - ``runs/make_signoff_3.rst``: the run's summary.
   * - H2
     - serious
     - The fill inputs' setup and hold windows left 7.7 ps between them,
       and the top closed at +2.9 / +0.5 ps only through a routed pass that
       slowed cells on the input paths.
     - The designed top clock distribution (``flow/mme_top/before_tree.tcl``)
       and the partition's shallower tree: the cluster's mean insertion at
       SS falls from 719.4 to about 585 ps, and the input pass is no longer
       needed.
     - The top's sign-off slack (``runs/top_clock.rst``, top_clock_3: setup
       +21.5 ps at SS, hold +9.1 ps at FF; the fill inputs' hold +17.1 ps at
       FF on top_clock_1) and the whole run of ``runs/make_signoff_3.rst``.
   * - H3
     - moderate
     - The routed repair read the fill registers' late clock at FF 8 to 9
       ps earlier than sign-off, an unexplained gap in every top margin.
     - Measured at the input endpoints in four readings: sign-off's
       extraction lumps the clock nets' capacitance on few nodes, which puts
       the fill registers' late clock 7.6 ps later at FF; the corner, the
       coupling, the via resistance and the reference register were ruled
       out. The repair's floors keep the gap (F1).
     - ``runs/trees_gap_1_1.rst``: the table of the repair's and sign-off's
       slack at the same endpoints (``tools/routed_gap.tcl``).
   * - H4
     - minor
     - Power at the workload had no breakdown by group, and G5 was an
       estimate.
     - Both measured on the release 1.1 layouts before any change: G5 is
       1.30 mW with the skid registers included.
     - ``runs/power_1_1.rst`` (``scripts/power_groups.py``,
       ``scripts/power_idle.tcl``).
   * - F1
     - serious
     - Power recovery holding only release 1.1's margins, and an input hold
       pass aiming at the repair's reading, would give back the widened
       fill window; global route cannot judge margins.
     - The top's recovery keeps 15 ps of setup (the job's 5 ps and the 10
       ps that the routed repair keeps for its extraction) and 5 ps of hold
       in the router's reading, and holds every cell on a path from or to a
       port. The partition's keeps 8 ps of setup, the gap to sign-off that
       its trials measured. Margins were judged on sign-off timing runs only.
     - The top's sign-off slack at SS and FF (``runs/top_clock.rst``), the
       partition's (``runs/part_tree.rst``), and the whole runs of
       ``runs/make_signoff_3.rst``. At the top the router took the recovery
       back whole on the layout that was kept (RSZ-9930).
   * - F2
     - serious
     - Taps along a trunk fed from one end and padded at SS would sit about
       44 ps apart at FF, putting the west fill registers over the port
       bound and the outer partitions off the top's FF mean, which a check
       at SS alone would miss.
     - A binary tree folded along the spine with seven 100-um segments and
       eight buffers on every pin-to-tap path, the pin at the east end, and
       no padding of a tap. ``make check-clock-tree`` runs at SS, TT and FF
       and reports the levels' means, the taps' spread and every port
       register against 47.15 ps.
     - ``make check-clock-tree`` (in ``make signoff``), seen to fail on an
       edited SPEF (``runs/trees_gap_1_1.rst``) and on top_clock_1 and
       top_clock_2 (``runs/top_clock.rst``); sign-off's ``clocks`` check.
   * - F3
     - moderate
     - Eight partitions at 39.0 mW make 312.0 mW, so a 320-mW cluster would
       need the top's own logic at 8.0 mW, beyond its levers.
     - The cluster's target is 321.0 mW, with the top's own logic held at
       release 1.1's 8.94 mW.
     - Both levels' sign-off power (``runs/make_signoff_3.rst``). Both
       targets are missed: the partition's best is 39.95 mW and the top's
       own logic 8.97 mW (``runs/part_tree.rst``, ``runs/top_clock.rst``).
   * - F4
     - moderate
     - A ``clk`` pin in the middle channel would put the first buffer in the
       spine 170 um from any row, and the cluster's insertion would move by
       about 37 ps with the encoder's clock driver.
     - The pin stays at the spine's east end, with the root buffer next to
       it; the insertion cut comes from the folded tree and the partition's
       own tree.
     - ``doc/integration.rst`` (*Clocks*) and ``make check-clock-tree``.

Release 1.2 and the COUNT register
----------------------------------

The review of release 1.2 (K) and of the plan for release 1.3 (L, *Release
1.3: the COUNT register, as a functional ECO at the top* in the
architecture notes). Each row names the run, test or check that covers it;
the runs are in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - K1
     - moderate
     - Flat timing reads +3.7 ps at SS inside ``u_part2`` where the
       partition's own run reads +14.4 ps, and the gap was not traced.
     - Traced stage by stage in both readings. The two figures belong to
       different paths. On the flat check's path sign-off reads +25.1 ps,
       and the 21.5 ps come from a push-out that the router's timer adds
       at five gates whose inputs switch together, which sign-off's timer
       does not have and which follows the instance's name. The clock at
       the partition's pin costs nothing, so no constraint is added. The
       integration notes say that the flat setup figure is a pessimistic
       bound.
     - ``runs/flat_path_k1.rst``; ``doc/integration.rst`` (*Estimates*).
   * - K2
     - moderate
     - Release 1.2's missed power targets were not in ``signoff/pending``.
     - A row each under a key of the project's own, with the best figure
       and its cause.
     - ``signoff/pending`` (``partition-power``, ``cluster-power``),
       README.
   * - K3
     - moderate
     - How far the cluster's insertion moves with the encoder's clock
       driver was not measured.
     - The balance check's session also times the cluster with 10-ps and
       70-ps edges assigned at the ``clk`` pin: the mean moves by -2.8 to
       +8.5 ps at SS, and the top's mean moves with it to within 0.1 ps,
       on release 1.2's layouts and again on release 1.3's
       (make_signoff_4).
     - ``make clock-insertion-table``; the table in ``doc/integration.rst``
       (*Insertion and the clock edge*).
   * - K4
     - minor
     - The README's partition utilization changed from 53.1% to 56.1%
       without saying what it counts.
     - Both figures, each with what it counts and its run.
     - README.
   * - K5
     - minor
     - ``runs/signoff.csv``'s top power was edited by hand.
     - Recorded figures are renewed only by ``--record`` runs.
     - so_eco2 wrote the ECO'd top's rows with ``--record``
       (``runs/eco_1.rst``), and the record item of release_eco_1 compared
       them with the release run's figures.
   * - K6
     - open
     - 11,460 hold buffers in the partition, two thirds on scan links
       between clock leaves.
     - A later layout of the partition orders the chains by leaf after the
       tree. Not in release 1.3.
     - README, open items.
   * - K7
     - open
     - Neither level has spare cells, so no metal-only ECO is possible.
     - Spares in a later layout of each level. Not in release 1.3.
     - README, open items.
   * - L1
     - serious
     - With the counters' gate opened only by a counted beat or a clear, a
       core reset in mid-traffic leaves the old counts, and a result pulse
       register behind the same gate misses nearly every result.
     - The gate's enable is a pulse, a clear or the core reset. Only the 32
       counter flops sit behind it; the result pulse register at the port and
       the two pulse registers beside the counters take the ungated clock.
     - The bench's ``count`` run (core reset part: ``COUNT`` reads 0 after a
       core reset in mid-traffic; it failed on an RTL copy whose counters the
       core reset does not clear); the four-state reset check on the ECO'd
       netlists; sign-off's gate-level runs of the final netlist.
   * - L2
     - serious
     - A bare ICGx1 under 32 clock pins breaks the slew limit, and buffers
       under it break a frozen clock tree unless named.
     - The ECO stage cuts the gate's flops into four groups along x, each
       with a BUFx4f of the local trees' kind, and hangs the gate on the net
       of the nearest existing gate. The gate, the four buffers and the new
       flops are named under ``except`` of the ``[frozen]`` table.
     - Sign-off's ``clocks``, ``frozen`` and ``slack`` checks on the ECO'd
       top (hold at FF), ``runs/eco_1.rst``; the release run release_eco_1
       (``runs/make_signoff_4.rst``).
   * - L3
     - moderate
     - A clear with jobs in flight would leave the difference of the fields
       wrong for good.
     - A clear is taken only while ``STATUS.idle`` is 1 and no pulse is on
       its way (the result pulse at the port and both pulses beside the
       counters); otherwise ERROR and no effect. An RTL assertion fixes that
       no clear meets a pulse.
     - The bench's ``count`` run (clear while busy, during the memory test,
       next to a job's and a result's last beat, and while idle); it failed
       on RTL copies that accept a clear while busy, during the memory test
       or with a result beat on its way. Dropping only the job pulse term,
       or only the registered result pulse term, cannot be seen from the
       ports, since the clear then looks like a clear one cycle later.
   * - L4
     - moderate
     - Where a read falls against a nearby counted beat moves over a few
       ``clk`` cycles that no port shows.
     - The interface says that the order is free as seen from the ports and
       gives the bound. An RTL assertion fixes the one-cycle rule: a read
       returns the fields as they stood in the cycle of its capture, without
       a pulse of that cycle.
     - The bench checks every read within the bound (workload and the
       ``count`` run); the assertion fired on an RTL copy that adds the
       pulse of the same cycle.
   * - L5
     - minor
     - The wrap of a field takes 65,536 packets, beyond any bench run.
     - An RTL assertion: without a clear or reset, each field's next value is
       its value plus its pulse, modulo 65,536.
     - The assertion, which fired on an RTL copy that adds 2 a pulse. The
       mutant that holds ``job_count[10]`` at 0 survives the bench, since
       reaching that bit takes 1,024 jobs, about 115,000 cycles; it is
       listed as a miss in the README.
