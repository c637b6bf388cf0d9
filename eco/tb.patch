--- a/tb/README.rst
+++ b/tb/README.rst
@@ -3,8 +3,9 @@
 
 ``mme_tb`` is the self-checking testbench of ``mme_top``. It drives the
 cluster (instance ``dut``) through its top-level ports only, on ``clk`` at
-943 ps and ``hclk`` at 2.5 ns with unrelated phases, and checks what comes
-out against the reference model's expected results. It is written from the
+943 ps and ``hclk`` at 2.5 ns with unrelated phases (4 ns in part of one
+run), and checks what comes out against the reference model's expected
+results. It is written from the
 interface specification and the function specification, and takes no signal
 from inside the design.
 
@@ -62,6 +63,16 @@
   outstanding, when an AHB transfer waits 1,000 ``hclk`` cycles, or after
   120,000 cycles, about four times the longest run.
 
+The bench keeps its own count of the job packets taken (the beat with
+``job_last`` taken) and of the result packets taken (the beat with
+``res_last`` taken), and empties it at every ``clk`` edge with ``rst_n`` low
+and after an accepted clear of ``COUNT``. Each field of a ``COUNT`` read must
+lie, modulo 65,536, between the packets taken before the transfer's address
+phase started and those taken up to its response. With no traffic the two
+bounds are equal. Reads made while jobs run start a few beats before the end
+of a job or result packet, so that its counted beat often falls inside the
+transfer.
+
 At the start of every run both resets are applied together, ``ID`` and
 ``RESET_STATUS`` are read, ``CTRL`` must read 0 and ``STATUS`` must show the
 cluster idle. ``scan_en``, ``test_mode`` and ``scan_in`` are held at 0.
@@ -74,7 +85,8 @@
   noisy texture with the fill streaming and ``res_ready`` always high. It
   prints ``FIGURE lanes`` and ``FIGURE cluster_cycles``, the cycles from the
   first to the last result packet divided by the packets between them,
-  rounded up. Power is taken from this run.
+  rounded up. ``COUNT`` is read eight times while the case runs and once at
+  its end. Power is taken from this run.
 
 worst
   Back-to-back worst-case jobs on partition 0 alone. It prints ``FIGURE
@@ -109,6 +121,27 @@
   case then runs again from its start, and no beat of the dropped jobs may
   appear. A second core reset, late in a ``CTRL`` write to the idle cluster,
   may find the write answered or not, but ``CTRL`` must read 0 after it.
+  The ``reset_write`` run follows.
+
+reset_write
+  A ``CTRL`` write of 1, a start of the memory test and a clear of
+  ``COUNT`` are each placed against a core reset of exactly three ``clk``
+  edges. ``rst_n`` falls from 6 ns before to 8 ns after the start of the
+  write's address phase, in 57 steps of 250 ps, first with ``hclk`` at
+  2.5 ns and then at 4 ns. Once ``RESET_STATUS`` is clear, ``CTRL`` is read,
+  or ``job_ready``, ``fill_ready`` and ``STATUS`` show whether the memory test
+  runs, or ``COUNT`` is read. A write answered with ERROR must have had no
+  effect, and a write answered before ``rst_n`` fell must be OKAY and must
+  not survive the reset. A write answered with OKAY may or may not be seen
+  done. A memory test that runs is stopped by a core reset of 16 cycles,
+  except the first, which runs to its end with no failing bank. Before each
+  sweep the same write is made once the core is out of a reset, and it must
+  get OKAY and be done. For the clear, one job of the restart case is
+  counted first, and ``COUNT`` must read 0 after it. The run prints the
+  ERROR and OKAY counts of each write and ``hclk`` period, and lists every
+  write answered ERROR that took effect. Note that a clear in the sweep can
+  never be seen done, because the reset empties ``COUNT`` and a job counted
+  after it keeps the clear refused.
 
 reset_hclk
   The updates case runs while the fabric reset is applied in several places.
@@ -139,8 +172,66 @@
   same ``CTRL`` write without a reset must set the halt, and ``CTRL`` is
   written back to 0.
 
+count
+  The three parts below in turn, with both resets applied again between
+  them and the bench's counts cleared with ``COUNT``. The sign-off command
+  runs this one, since its list of runs is full; each part can also be run
+  alone under its own name.
+
+count_clear
+  The first eight jobs of the restart case run, and a clear of ``COUNT`` with
+  a job in the cluster from its address phase to its response must get ERROR
+  and leave both fields. Writes of 0xFFFFFFFE (bit 0 clear) get OKAY and
+  change nothing, with jobs running and on the idle cluster. A clear during
+  the memory test gets ERROR, and the test counts nothing. Once ``STATUS``
+  shows the cluster idle, a clear gets OKAY and ``COUNT`` reads 0. The first
+  28 jobs of the workload case follow, the first 15 one at a time. For three
+  jobs the clear is posted while the job's last beat is held in the source,
+  which offers it 1, 5 or 9 cycles after the clear is posted. For 12 jobs the
+  result packet is held with ``res_ready`` low, and ``res_ready`` rises 1 to
+  12 cycles after an ``hclk`` falling edge, the clear being posted four
+  ``hclk`` cycles after that edge. A clear answered with OKAY must have come
+  before the job's last beat or after the result's last beat, and ``COUNT``
+  must then hold only the packets taken after it. The run fails unless the
+  clears near a result packet are both accepted and refused. The other 13 jobs
+  then run with ``COUNT`` read between packets.
+
+count_core_reset
+  The restart case runs, and ``rst_n`` falls with jobs in flight for exactly
+  three ``clk`` edges. A ``COUNT`` read posted as it falls is taken at the
+  first ``hclk`` edge after ``rst_n`` rises. It may get ERROR, while the
+  fabric side still sees the core in reset, or OKAY with both fields 0.
+  ``COUNT`` must read 0 once ``RESET_STATUS`` is clear, and the restart case
+  then runs again, counted from zero. A read during a second core reset of 16
+  cycles must get ERROR, and ``COUNT`` reads 0 after it.
+
+count_fabric_reset
+  The updates case runs while the fabric reset cuts a ``COUNT`` read after
+  its first wait cycle and late in its wait states, and then a clear with
+  jobs in flight. The ``COUNT`` read in the first cycle after each reset must
+  get OKAY and hold the counts within the read bounds, because the fabric
+  reset leaves them. The case then runs to its end with ``COUNT`` equal to
+  the bench's counts. A clear cut by a one-edge fabric reset on the idle
+  cluster may be done or not, so ``COUNT`` must then read 0 or the unchanged
+  counts.
+
+halt
+  ``CTRL`` is set to halt on the idle cluster, and the restart case is
+  offered. The fill source sends each update only once its job's first beat
+  has been taken. For 3,000 cycles no job beat may be taken and ``STATUS``
+  must show the cluster idle. The memory test then runs as software runs it
+  (``job_ready`` and ``fill_ready`` low while it runs, no failing bank), the
+  halt is cleared and the restart case runs bit-exact. The worst case then
+  runs on partition 0 until the job port has stalled for 32 cycles inside a
+  packet, with the previous packet waiting for the partition. The halt is
+  written, and the packet at the port must be taken whole and every packet
+  taken must give its result, so that ``STATUS`` shows the cluster idle while
+  the next packet is still offered. It must stay so, with no job beat taken,
+  for 1,000 cycles. The halt is then cleared and the worst case runs to its
+  end bit-exact.
+
 bist
-  A start of the wrong size is refused and has no effect. Starts with one
+  The ``halt`` run first, followed by both resets. A start of the wrong size is refused and has no effect. Starts with one
   update pending and with jobs running get ERROR and set ``bist_refused``,
   and those jobs finish bit-exact. Once the cluster is idle the memory test
   of all 64 banks is started and ``STATUS`` is polled until ``bist_done``.
--- a/tb/mme_tb.sv
+++ b/tb/mme_tb.sv
@@ -18,6 +18,7 @@
   localparam logic [31:0] REG_BIST_FAIL0 = 32'h10;
   localparam logic [31:0] REG_BIST_FAIL1 = 32'h14;
   localparam logic [31:0] REG_RESET_STATUS = 32'h18;
+  localparam logic [31:0] REG_COUNT = 32'h1C;
   localparam logic [31:0] ID_VALUE = 32'h4D4D4501;
 
   localparam logic [31:0] STATUS_IDLE = 32'h1;
@@ -35,6 +36,7 @@
   localparam int READY_ALWAYS = 0;
   localparam int READY_RANDOM = 1;
   localparam int READY_STRETCH = 2;
+  localparam int READY_HOLD = 3;
 
   // clocks and resets
   // initial values here, not in the processes, keep a random start from making an edge at time 0
@@ -48,6 +50,8 @@
   real period_ns;
   int  clk_high_ps;
   int  clk_low_ps;
+  // one run changes it between register accesses
+  real hclk_period_ns = 2.5;
 
   initial begin
     if (!$value$plusargs("period_ns=%f", period_ns))
@@ -67,12 +71,14 @@
   // hclk starts out of phase with clk
   initial begin
     #0.31;
+    // verilator lint_off ZERODLY
     forever begin
-      #1.25;
+      #(hclk_period_ns / 2.0);
       hclk = 1'b1;
-      #1.25;
+      #(hclk_period_ns / 2.0);
       hclk = 1'b0;
     end
+    // verilator lint_on ZERODLY
   end
 
   // design under test
@@ -244,6 +250,7 @@
   int          fill_taken;
   logic        fill_free;
   int unsigned fill_random;
+  logic        fill_follow;
 
   logic        idle_noise;
 
@@ -286,6 +293,17 @@
   logic        ready_watch;
   int          ready_seen_cycle;
 
+  // packet counts and register access times
+  realtime     job_packet_times [$];
+  realtime     result_packet_times [$];
+  realtime     hclk_edge_time;
+  realtime     access_start;
+  realtime     access_answer;
+  logic        access_open;
+  int          count_reads;
+  int          count_reads_moving;
+  int unsigned count_random;
+
   initial begin
     scan_en = 1'b0;
     test_mode = 1'b0;
@@ -320,6 +338,7 @@
     fill_ptr = 0;
     fill_taken = 0;
     fill_free = 1'b1;
+    fill_follow = 1'b0;
     idle_noise = 1'b0;
     ready_mode = READY_ALWAYS;
     ready_hold = 0;
@@ -351,6 +370,12 @@
     reset_low_edges = 0;
     ready_watch = 1'b0;
     ready_seen_cycle = -1;
+    hclk_edge_time = 0.0;
+    access_start = 0.0;
+    access_answer = 0.0;
+    access_open = 1'b0;
+    count_reads = 0;
+    count_reads_moving = 0;
   end
 
   initial begin
@@ -358,12 +383,15 @@
     job_random = 32'h1234_5678 ^ seed;
     fill_random = 32'h9E37_79B9 ^ (seed * 7);
     ready_random = 32'h85EB_CA6B ^ (seed * 13);
+    count_random = 32'hC2B2_AE35 ^ (seed * 17);
     if (job_random == 0)
       job_random = 1;
     if (fill_random == 0)
       fill_random = 1;
     if (ready_random == 0)
       ready_random = 1;
+    if (count_random == 0)
+      count_random = 1;
   end
 
   // Ports are driven and sampled only in the always blocks below. The runs change their
@@ -454,12 +482,25 @@
     end
   end
 
+  // With fill_follow set, the fill source sends an update only once the first beat of its job
+  // is taken, as a source that sends every update after its job.
+  always @(negedge clk) begin
+    int begun;
+    if (fill_follow) begin
+      begun = (job_taken + JOB_BEATS - 1) / JOB_BEATS;
+      fill_end = begun == 0 ? 0 : update_end[begun - 1];
+    end
+  end
+
   // result back-pressure
   always @(posedge clk) begin
     case (ready_mode)
       READY_RANDOM: begin
         ready_level = next_random(ready_random) % 4 != 0;
       end
+      READY_HOLD: begin
+        ready_level = 1'b0;
+      end
       READY_STRETCH: begin
         if (ready_hold > 0) begin
           ready_hold--;
@@ -603,6 +644,37 @@
       ready_seen_cycle = cycle;
   end
 
+  // The lists are emptied at every edge with rst_n low, because a packet taken at the first two
+  // edges of a core reset is dropped and its count cleared with the rest.
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      job_packet_times.delete();
+      result_packet_times.delete();
+    end else begin
+      if (job_valid && job_ready === 1'b1 && job_last)
+        job_packet_times.push_back($realtime);
+      if (res_valid === 1'b1 && res_ready && res_last === 1'b1)
+        result_packet_times.push_back($realtime);
+    end
+  end
+
+  // address phase and response of each transfer, the address phase starting one edge before it is taken
+  always @(posedge hclk) begin
+    if (!hresetn) begin
+      access_open = 1'b0;
+    end else begin
+      if (access_open && ahb_hreadyout === 1'b1) begin
+        access_open = 1'b0;
+        access_answer = $realtime;
+      end
+      if (ahb_hsel && ahb_htrans[1] && ahb_hreadyout === 1'b1) begin
+        access_open = 1'b1;
+        access_start = hclk_edge_time;
+      end
+    end
+    hclk_edge_time = $realtime;
+  end
+
   // end of run
   task automatic finish_run();
     $display("%s: ended at cycle %0d", test_name, cycle);
@@ -835,6 +907,99 @@
       fail($sformatf("STATUS 0x%08h: idle with busy or pending bits", data));
   endtask
 
+  // packet counts
+  function automatic int packets_before(input realtime times [$], input realtime limit);
+    int count;
+    count = times.size();
+    while (count > 0 && times[count - 1] >= limit)
+      count--;
+    return count;
+  endfunction
+
+  function automatic int packets_through(input realtime times [$], input realtime limit);
+    int count;
+    count = times.size();
+    while (count > 0 && times[count - 1] > limit)
+      count--;
+    return count;
+  endfunction
+
+  function automatic logic count_within(input logic [15:0] value, input int low, input int high);
+    logic [15:0] above;
+    above = value - 16'(low);
+    return !$isunknown(value) && int'(above) <= high - low;
+  endfunction
+
+  // a read holds every packet taken before its address phase and none taken after its response
+  function automatic void count_check(input string step, input logic [31:0] data);
+    int jobs_low;
+    int jobs_high;
+    int results_low;
+    int results_high;
+    jobs_low = packets_before(job_packet_times, access_start);
+    jobs_high = packets_through(job_packet_times, access_answer);
+    results_low = packets_before(result_packet_times, access_start);
+    results_high = packets_through(result_packet_times, access_answer);
+    count_reads++;
+    if (jobs_high != jobs_low || results_high != results_low)
+      count_reads_moving++;
+    if (!count_within(data[15:0], jobs_low, jobs_high) || !count_within(data[31:16], results_low, results_high))
+      fail($sformatf("%s: COUNT 0x%08h, expected jobs %0d to %0d and results %0d to %0d modulo 65536",
+                     step, data, jobs_low, jobs_high, results_low, results_high));
+  endfunction
+
+  task automatic count_expect(input string step);
+    logic [31:0] data;
+    reg_read(REG_COUNT, data);
+    count_check(step, data);
+  endtask
+
+  // packets taken before an accepted clear are no longer counted
+  function automatic void count_forget(input realtime limit);
+    while (job_packet_times.size() > 0 && job_packet_times[0] < limit)
+      void'(job_packet_times.pop_front());
+    while (result_packet_times.size() > 0 && result_packet_times[0] < limit)
+      void'(result_packet_times.pop_front());
+  endfunction
+
+  function automatic int jobs_in_cluster();
+    return job_packet_times.size() - result_packet_times.size();
+  endfunction
+
+  task automatic wait_jobs_in_cluster(input int jobs);
+    while (jobs_in_cluster() < jobs) begin
+      @(negedge clk);
+      if (res_taken >= res_end) begin
+        fail($sformatf("%s: never %0d jobs in the cluster", case_name, jobs));
+        finish_run();
+      end
+    end
+  endtask
+
+  // The reads start a few beats before the end of a job or a result packet, so that its counted
+  // beat often falls between the address phase and the response.
+  task automatic count_while_running(input string step, input int reads, input int apart);
+    int target;
+    int start;
+    for (int i = 1; i <= reads; i++) begin
+      target = res_taken + apart * RES_BEATS;
+      while (res_taken < target && res_taken < res_end)
+        @(negedge clk);
+      start = cycle;
+      while (res_taken < res_end && cycle - start < 2000 &&
+             (i % 2 == 0 ? job_taken % JOB_BEATS != JOB_BEATS - 6 : res_taken % RES_BEATS != RES_BEATS - 4))
+        @(negedge clk);
+      if (res_taken >= res_end)
+        break;
+      repeat (next_random(count_random) % 4) @(negedge clk);
+      count_expect($sformatf("%s, read %0d while jobs run", step, i));
+    end
+  endtask
+
+  function automatic real clk_period_ns();
+    return real'(clk_low_ps + clk_high_ps) / 1000.0;
+  endfunction
+
   // resets
   task automatic core_out_of_reset();
     logic [31:0] data;
@@ -874,8 +1039,13 @@
     job_gap = 4;
     fill_gap = 4;
     ready_mode = READY_ALWAYS;
-    run_case("workload", job_limit);
+    load_case("workload", job_limit);
+    stream_start(case_jobs, case_fill_beats);
+    stall_watch = 1'b1;
+    count_while_running("workload", 8, 8);
+    wait_case_done();
     check_idle();
+    count_expect("workload case done");
     if (parts_seen != 8'hff || res_packets - steady_first_packets < 8)
       fail("workload: too few packets after every partition's first, no steady rate");
     $display("workload: %0d regions, %.1f cycles a region including the row start", res_packets, cluster_cycles());
@@ -1059,6 +1229,217 @@
     check_idle();
   endtask
 
+  // register writes against the shortest core reset
+  localparam int WRITE_CTRL = 0;
+  localparam int WRITE_BIST = 1;
+  localparam int WRITE_CLEAR = 2;
+
+  function automatic string write_name(input int kind);
+    case (kind)
+      WRITE_CTRL: return "CTRL write";
+      WRITE_BIST: return "BIST start";
+      default: return "COUNT clear";
+    endcase
+  endfunction
+
+  function automatic logic [31:0] write_addr(input int kind);
+    case (kind)
+      WRITE_CTRL: return REG_CTRL;
+      WRITE_BIST: return REG_BIST;
+      default: return REG_COUNT;
+    endcase
+  endfunction
+
+  int bist_completions;
+
+  // A fall on a rising edge of clk is moved by 5 ps, because the count of edges low would then
+  // depend on the event order.
+  task automatic short_core_reset(input real delay, output realtime fall);
+    int period_ps;
+    int phase_ps;
+    period_ps = clk_low_ps + clk_high_ps;
+    phase_ps = ($rtoi(($realtime + delay) * 1000.0 + 0.5) - clk_low_ps) % period_ps;
+    if (phase_ps < 5 || phase_ps > period_ps - 5)
+      delay += 0.005;
+    // verilator lint_off ZERODLY
+    #(delay);
+    // verilator lint_on ZERODLY
+    rst_n = 1'b0;
+    fall = $realtime;
+    repeat (3) @(posedge clk);
+    @(negedge clk);
+    rst_n = 1'b1;
+  endtask
+
+  // the first test to start runs to its end, a core reset stops the others
+  task automatic memory_test_ran(output logic ran);
+    logic [31:0] data;
+    int start;
+    start = cycle;
+    while (!(job_ready === 1'b1 && fill_ready === 1'b1) && cycle - start < 200)
+      @(negedge clk);
+    reg_read(REG_STATUS, data);
+    ran = !(job_ready === 1'b1 && fill_ready === 1'b1) || data[1] !== 1'b0 || data[2] !== 1'b0;
+    if (!ran)
+      return;
+    if (bist_completions == 0) begin
+      bist_completions++;
+      status_wait(STATUS_BIST_DONE, STATUS_BIST_DONE, 2000, data);
+      reg_expect(REG_BIST_FAIL0, 32'hFFFF_FFFF, 32'h0);
+      reg_expect(REG_BIST_FAIL1, 32'hFFFF_FFFF, 32'h0);
+    end else begin
+      @(negedge clk);
+      rst_n = 1'b0;
+      wait_cycles(16);
+      rst_n = 1'b1;
+      core_out_of_reset();
+    end
+    reg_expect(REG_STATUS, STATUS_IDLE | STATUS_BIST_BUSY, STATUS_IDLE);
+  endtask
+
+  // An executed clear cannot be seen here, because the reset has emptied COUNT and a packet
+  // counted after it keeps the clear refused.
+  task automatic write_effect(input int kind, output logic done);
+    logic [31:0] data;
+    done = 1'b0;
+    case (kind)
+      WRITE_CTRL: begin
+        reg_read(REG_CTRL, data);
+        done = data[0];
+        if (data[0] === 1'b1)
+          reg_write(REG_CTRL, 32'h0);
+        else if (data !== 32'h0)
+          fail($sformatf("CTRL reads 0x%08h", data));
+      end
+      WRITE_BIST: memory_test_ran(done);
+      default: begin
+        reg_read(REG_COUNT, data);
+        count_check("COUNT after the core reset", data);
+      end
+    endcase
+  endtask
+
+  // the write far from a reset, after one has ended
+  task automatic write_far(input int kind);
+    logic [31:0] data;
+    logic error;
+    logic aborted;
+    logic done;
+    realtime fall;
+
+    @(negedge clk);
+    short_core_reset(0.1, fall);
+    core_out_of_reset();
+    if (kind == WRITE_CLEAR) begin
+      stream_start(1, update_end[0]);
+      wait_case_done();
+      check_idle();
+      reg_expect(REG_COUNT, 32'hFFFF_FFFF, 32'h0001_0001);
+    end
+    u_ahb.transfer(1'b1, write_addr(kind), 32'h1, SIZE_WORD, data, error, aborted);
+    if (error || aborted)
+      fail($sformatf("%s after the core reset: error %b aborted %b", write_name(kind), error, aborted));
+    if (kind == WRITE_CLEAR) begin
+      count_forget($realtime);
+      reg_expect(REG_COUNT, 32'hFFFF_FFFF, 32'h0);
+    end else begin
+      write_effect(kind, done);
+      if (!done)
+        fail($sformatf("%s after the core reset answered OKAY and not done", write_name(kind)));
+    end
+  endtask
+
+  // The write is posted at a falling edge of hclk, so that its address phase starts at the next
+  // rising edge, and rst_n falls at the given offset from that edge.
+  task automatic write_near_reset(input int kind, input real offset, output logic error, output logic done,
+                                  output realtime fall);
+    logic [31:0] data;
+    logic aborted;
+    int waits;
+    int lead;
+    realtime phase;
+
+    @(negedge hclk);
+    lead = 0;
+    while (lead * hclk_period_ns + hclk_period_ns / 2.0 + offset < 0.1)
+      lead++;
+    phase = $realtime + lead * hclk_period_ns + hclk_period_ns / 2.0;
+    fork
+      short_core_reset(phase + offset - $realtime, fall);
+      begin
+        repeat (lead) @(negedge hclk);
+        u_ahb.post_here(1'b1, write_addr(kind), 32'h1, SIZE_WORD);
+        u_ahb.finish_wait(data, error, aborted, waits);
+      end
+    join
+    if (access_start < phase - 0.002 || access_start > phase + 0.002)
+      fail($sformatf("%s address phase at %0.3f ns, placed at %0.3f ns", write_name(kind), access_start, phase));
+    if (aborted)
+      fail($sformatf("%s aborted by the core reset", write_name(kind)));
+    core_out_of_reset();
+    write_effect(kind, done);
+    if (access_answer < fall && error)
+      fail($sformatf("%s answered ERROR before rst_n fell", write_name(kind)));
+    if (access_answer < fall && done)
+      fail($sformatf("%s answered before rst_n fell still in effect after the reset", write_name(kind)));
+  endtask
+
+  // Writes answered ERROR that took effect fail the run once at its end, so that the whole sweep
+  // is printed.
+  task automatic run_reset_write();
+    localparam real FIRST_OFFSET = -6.0;
+    localparam real STEP = 0.25;
+    localparam int PLACEMENTS = 57;
+    real periods [2] = '{2.5, 4.0};
+    int refused;
+    int accepted;
+    int seen;
+    int violations;
+    logic error;
+    logic done;
+    realtime fall;
+    real offset;
+
+    load_case("restart", 1);
+    bist_completions = 0;
+    violations = 0;
+    foreach (periods[p]) begin
+      @(negedge hclk);
+      hclk_period_ns = periods[p];
+      repeat (4) @(negedge hclk);
+      for (int kind = WRITE_CTRL; kind <= WRITE_CLEAR; kind++) begin
+        write_far(kind);
+        refused = 0;
+        accepted = 0;
+        seen = 0;
+        for (int i = 0; i < PLACEMENTS; i++) begin
+          offset = FIRST_OFFSET + i * STEP;
+          write_near_reset(kind, offset, error, done, fall);
+          if (error)
+            refused++;
+          else
+            accepted++;
+          if (!error && done)
+            seen++;
+          if (error && done) begin
+            violations++;
+            $display("%s, hclk %0.1f ns, rst_n falling %0.2f ns from the address phase: ERROR, but done",
+                     write_name(kind), hclk_period_ns, offset);
+          end
+        end
+        $display("%s, hclk %0.1f ns: %0d placements from %0.2f ns in %0.2f ns steps, %0d ERROR, %0d OKAY (%0d seen done after the reset)",
+                 write_name(kind), hclk_period_ns, PLACEMENTS, FIRST_OFFSET, STEP, refused, accepted, seen);
+      end
+    end
+    @(negedge hclk);
+    hclk_period_ns = 2.5;
+    repeat (4) @(negedge hclk);
+    check_idle();
+    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0);
+    if (violations > 0)
+      fail($sformatf("%0d writes answered ERROR took effect", violations));
+  endtask
+
   // fabric reset in the middle of an access
   task automatic fabric_reset_during(input logic write, input logic [31:0] addr, input logic [31:0] value,
                                      input int depth, input int hold);
@@ -1196,7 +1577,7 @@
     expect_flowing("refused writes");
 
     // unmapped offsets and upper address bits
-    reg_expect(32'h1C, 32'hFFFF_FFFF, 32'h0);
+    reg_expect(32'h20, 32'hFFFF_FFFF, 32'h0);
     reg_expect(32'hFC, 32'hFFFF_FFFF, 32'h0);
     reg_write(32'h20, 32'hFFFF_FFFF);
     reg_expect(32'hABCD_EF00, 32'hFFFF_FFFF, ID_VALUE);
@@ -1345,6 +1726,151 @@
     reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0);
   endtask
 
+  // idle with the next packet offered
+  task automatic halt_hold(input string step, input int cycles, output logic held);
+    logic [31:0] data;
+    int beats;
+    int start;
+    held = 1'b1;
+    beats = job_taken;
+    start = cycle;
+    while (cycle - start < cycles) begin
+      repeat (64) @(negedge hclk);
+      reg_read(REG_STATUS, data);
+      if (job_valid !== 1'b1 || job_taken >= job_end) begin
+        fail($sformatf("%s: the source offers no packet, the halt cannot be seen", step));
+        finish_run();
+      end
+      if (data[0] !== 1'b1 || job_taken != beats) begin
+        fail($sformatf("%s: STATUS 0x%08h and %0d job beats taken while halted", step, data, job_taken - beats));
+        held = 1'b0;
+        break;
+      end
+    end
+    if (held)
+      $display("%s: idle with no job beat taken for %0d cycles, job_ready %b", step, cycle - start, job_ready);
+  endtask
+
+  // memory test as software runs it, with the job source held by the halt
+  task automatic halt_memory_test();
+    logic [31:0] data;
+    int busy_issue;
+    int issue;
+    int polls;
+    int beats;
+
+    beats = job_taken;
+    reg_write(REG_BIST, 32'h1);
+    @(negedge clk);
+    ready_seen_cycle = -1;
+    ready_watch = 1'b1;
+    polls = 0;
+    busy_issue = -1;
+    forever begin
+      issue = cycle;
+      reg_read(REG_STATUS, data);
+      polls++;
+      if (data[1] === 1'b1)
+        busy_issue = issue;
+      else
+        break;
+      if (polls > 2000) begin
+        fail($sformatf("memory test under halt still running, STATUS 0x%08h", data));
+        finish_run();
+      end
+      repeat (16) @(negedge hclk);
+    end
+    ready_watch = 1'b0;
+    $display("memory test under halt: done after %0d polls", polls);
+    if ((data & (STATUS_IDLE | STATUS_BIST_DONE)) !== (STATUS_IDLE | STATUS_BIST_DONE))
+      fail($sformatf("STATUS 0x%08h after the memory test under halt, expected idle and bist_done", data));
+    if (busy_issue < 0)
+      fail("memory test under halt never seen busy");
+    else if (ready_seen_cycle >= 0 && ready_seen_cycle <= busy_issue)
+      fail($sformatf("job_ready or fill_ready high at cycle %0d while the memory test ran", ready_seen_cycle));
+    if (job_taken != beats)
+      fail("job beats taken during the memory test under halt");
+    reg_expect(REG_BIST_FAIL0, 32'hFFFF_FFFF, 32'h0);
+    reg_expect(REG_BIST_FAIL1, 32'hFFFF_FFFF, 32'h0);
+  endtask
+
+  task automatic halt_release();
+    reg_write(REG_CTRL, 32'h0);
+    @(negedge clk);
+    fill_follow = 1'b0;
+    fill_end = case_fill_beats;
+    stall_watch = 1'b1;
+    wait_case_done();
+    check_idle();
+  endtask
+
+  task automatic run_halt();
+    logic [31:0] data;
+    logic held;
+    int stalled;
+    int start;
+    int under_way;
+
+    job_gap = 0;
+    fill_gap = 16;
+    ready_mode = READY_RANDOM;
+
+    // halt on the idle cluster, the restart case offered
+    load_case("restart", job_limit);
+    reg_write(REG_CTRL, 32'h1);
+    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h1);
+    stream_start(case_jobs, 0);
+    fill_follow = 1'b1;
+    halt_hold("halt on the idle cluster", 3000, held);
+
+    // the halt keeps the next job out, so the caches take whole windows after the test
+    if (held)
+      halt_memory_test();
+    halt_release();
+
+    // worst-case jobs on partition 0 until the port stalls inside a packet, the packet before it
+    // waiting in the dispatcher
+    load_case("worst", job_limit);
+    if (case_jobs < 5) begin
+      fail("worst: fewer than five jobs for the halt");
+      finish_run();
+    end
+    job_gap = 0;
+    stream_start(case_jobs, 0);
+    fill_follow = 1'b1;
+    stall_watch = 1'b1;
+    stalled = 0;
+    start = cycle;
+    while (stalled < 32) begin
+      @(negedge clk);
+      if (job_valid && job_ready === 1'b0 && job_taken % JOB_BEATS != 0)
+        stalled++;
+      else
+        stalled = 0;
+      if (cycle - start > 20000 || job_taken >= job_end) begin
+        fail("worst: the job port never stalled inside a packet");
+        finish_run();
+      end
+    end
+
+    // halt, then the cluster drains while the source keeps offering
+    stall_watch = 1'b0;
+    reg_write(REG_CTRL, 32'h1);
+    under_way = job_taken / JOB_BEATS;
+    if (job_taken % JOB_BEATS == 0 || jobs_in_cluster() < 2)
+      fail($sformatf("halt written with job beat %0d taken and %0d jobs in the cluster, expected a packet under way behind two",
+                     job_taken, jobs_in_cluster()));
+    $display("halt with job %0d under way at beat %0d and %0d jobs in the cluster", under_way,
+             job_taken % JOB_BEATS, jobs_in_cluster());
+    status_wait(STATUS_IDLE, STATUS_IDLE, 500, data);
+    if (job_taken != (under_way + 1) * JOB_BEATS || res_taken != job_taken / JOB_BEATS * RES_BEATS)
+      fail($sformatf("idle under halt with %0d job beats and %0d result beats taken, expected jobs 0 to %0d whole",
+                     job_taken, res_taken, under_way));
+    halt_hold("halt with jobs in flight", 1000, held);
+    halt_release();
+    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0);
+  endtask
+
   task automatic run_bist();
     logic [31:0] data;
     int busy_issue;
@@ -1432,6 +1958,348 @@
     reg_expect(REG_STATUS, STATUS_BIST_DONE | STATUS_BIST_REFUSED, STATUS_BIST_DONE | STATUS_BIST_REFUSED);
   endtask
 
+  function automatic string outcome(input logic error, input logic aborted);
+    if (aborted)
+      return "aborted";
+    return error ? "ERROR" : "OKAY";
+  endfunction
+
+  // a clear answered ERROR with a job in the cluster from its address phase to its response
+  task automatic clear_refused_busy(input string step);
+    logic [31:0] data;
+    logic error;
+    logic aborted;
+    u_ahb.transfer(1'b1, REG_COUNT, 32'h1, SIZE_WORD, data, error, aborted);
+    if (packets_before(job_packet_times, access_start) <= packets_through(result_packet_times, access_answer))
+      fail($sformatf("%s: no job stayed in the cluster for the whole clear", step));
+    if (!error || aborted)
+      fail($sformatf("%s: clear answered with error %b aborted %b, expected ERROR", step, error, aborted));
+  endtask
+
+  // clear posted while the last beat of a job waits in the source, the beat offered after some cycles
+  task automatic clear_near_job(input int job, input int delay);
+    logic [31:0] data;
+    logic error;
+    logic aborted;
+    int waits;
+    realtime taken;
+
+    @(negedge clk);
+    ready_mode = READY_ALWAYS;
+    job_end = job * JOB_BEATS + JOB_BEATS - 1;
+    job_run = 1'b1;
+    while (job_taken < job_end)
+      @(negedge clk);
+    wait_cycles(8);
+    u_ahb.post(1'b1, REG_COUNT, 32'h1, SIZE_WORD);
+    wait_cycles(1 + delay);
+    job_end = (job + 1) * JOB_BEATS;
+    u_ahb.finish_wait(data, error, aborted, waits);
+
+    // the update follows the clear, so that only the job packet keeps the cluster busy
+    @(negedge clk);
+    fill_end = update_end[job];
+    wait_packets(job + 1, 20000);
+    taken = job_packet_times[job_packet_times.size() - 1];
+    $display("clear at %0.1f cycles from the last beat of job %0d: %s", (access_start - taken) / clk_period_ns(),
+             job, outcome(error, aborted));
+    if (aborted) begin
+      fail($sformatf("clear near the last beat of job %0d aborted", job));
+    end else if (!error) begin
+      count_forget(taken);
+    end
+    check_idle();
+    count_expect($sformatf("after a clear near the last beat of job %0d", job));
+  endtask
+
+  // The clear is posted at a fixed hclk edge, and res_ready lets the held result packet go some
+  // clk cycles after an earlier one, which moves its last beat against the clear a cycle at a time.
+  task automatic clear_near_result(input int job, input int delay, output logic error);
+    logic [31:0] data;
+    logic aborted;
+    int waits;
+    realtime taken;
+
+    @(negedge clk);
+    ready_mode = READY_HOLD;
+    job_end = (job + 1) * JOB_BEATS;
+    fill_end = update_end[job];
+    while (res_valid !== 1'b1 || job_taken < job_end)
+      @(negedge clk);
+    wait_cycles(32);
+    @(negedge hclk);
+    fork
+      begin
+        wait_cycles(1 + delay);
+        ready_mode = READY_ALWAYS;
+      end
+      begin
+        repeat (4) @(negedge hclk);
+        u_ahb.post_here(1'b1, REG_COUNT, 32'h1, SIZE_WORD);
+      end
+    join
+    u_ahb.finish_wait(data, error, aborted, waits);
+    wait_packets(job + 1, 20000);
+    taken = result_packet_times[result_packet_times.size() - 1];
+    $display("clear at %0.1f cycles from the last result beat of job %0d: %s", (access_start - taken) / clk_period_ns(),
+             job, outcome(error, aborted));
+    if (aborted) begin
+      fail($sformatf("clear near the result of job %0d aborted", job));
+    end else if (!error) begin
+      count_forget($realtime);
+    end
+    check_idle();
+    count_expect($sformatf("after a clear near the result of job %0d", job));
+  endtask
+
+  task automatic run_count_clear();
+    logic [31:0] data;
+    logic error;
+    int accepted;
+    int refused;
+
+    job_gap = 16;
+    fill_gap = 16;
+    ready_mode = READY_RANDOM;
+    load_case("restart", job_limit > 0 && job_limit < 8 ? job_limit : 8);
+    if (case_jobs < 4) begin
+      fail("restart: fewer than four jobs");
+      finish_run();
+    end
+    count_expect("after the power-on reset");
+
+    // refused with jobs in flight, bit 0 clear ignored
+    stream_start(case_jobs, case_fill_beats);
+    stall_watch = 1'b1;
+    wait_packets(1, 60000);
+    wait_jobs_in_cluster(2);
+    count_expect("before the clear");
+    clear_refused_busy("clear with jobs in flight");
+    count_expect("after the refused clear");
+    reg_write(REG_COUNT, 32'hFFFF_FFFE);
+    count_expect("after a write of bit 0 clear with jobs in flight");
+    count_while_running("restart", 3, 2);
+    wait_case_done();
+    check_idle();
+    count_expect("restart case done");
+    reg_write(REG_COUNT, 32'hFFFF_FFFE);
+    count_expect("after a write of bit 0 clear to the idle cluster");
+
+    // refused during the memory test, which counts nothing
+    reg_write(REG_BIST, 32'h1);
+    reg_refused(1'b1, REG_COUNT, 32'h1, SIZE_WORD);
+    reg_expect(REG_STATUS, STATUS_BIST_BUSY, STATUS_BIST_BUSY);
+    count_expect("after a clear during the memory test");
+    status_wait(STATUS_BIST_DONE, STATUS_BIST_DONE, 2000, data);
+    count_expect("after the memory test");
+
+    // accepted on the idle cluster
+    check_idle();
+    reg_write(REG_COUNT, 32'h1);
+    count_forget($realtime);
+    reg_expect(REG_COUNT, 32'hFFFF_FFFF, 32'h0);
+
+    // clears near the last beat of a job packet and of a result packet, one job at a time
+    load_case("workload", job_limit > 0 && job_limit < 28 ? job_limit : 28);
+    if (case_jobs < 28) begin
+      fail("workload: fewer than 28 jobs for the clears near a packet");
+      finish_run();
+    end
+    stream_start(case_jobs, 0, 1'b0);
+    job_gap = 0;
+    fill_gap = 0;
+    for (int job = 0; job < 3; job++)
+      clear_near_job(job, 4 * job);
+    accepted = 0;
+    refused = 0;
+    for (int job = 3; job < 15; job++) begin
+      clear_near_result(job, job - 3, error);
+      if (error)
+        refused++;
+      else
+        accepted++;
+    end
+    $display("clears near a result packet: %0d accepted, %0d refused", accepted, refused);
+    if (accepted == 0 || refused == 0)
+      fail("the clears near a result packet did not fall on both sides of its last beat");
+
+    // counting goes on
+    @(negedge clk);
+    job_gap = 16;
+    fill_gap = 16;
+    ready_mode = READY_RANDOM;
+    job_end = case_jobs * JOB_BEATS;
+    fill_end = case_fill_beats;
+    count_while_running("workload", 4, 8);
+    wait_case_done();
+    check_idle();
+    count_expect("workload case done");
+    $display("COUNT: %0d reads checked, %0d with a packet taken during the transfer", count_reads, count_reads_moving);
+  endtask
+
+  task automatic run_count_core_reset();
+    logic [31:0] data;
+    logic error;
+    logic aborted;
+    int waits;
+    int tries;
+    realtime gap;
+    realtime released;
+
+    job_gap = 16;
+    fill_gap = 16;
+    ready_mode = READY_RANDOM;
+    load_case("restart", job_limit);
+    if (case_jobs < 4) begin
+      fail("restart: fewer than four jobs");
+      finish_run();
+    end
+    count_expect("after the power-on reset");
+    stream_start(case_jobs, case_fill_beats);
+    stall_watch = 1'b1;
+    wait_packets(2, 60000);
+    count_while_running("restart", 2, 1);
+
+    // The reset falls at a clk falling edge chosen so that rst_n rises, three edges later, inside
+    // the address phase of a COUNT read posted at the fall. The read is then taken at the first
+    // hclk edge after the release.
+    tries = 0;
+    forever begin
+      @(negedge clk);
+      gap = hclk_edge_time + hclk_period_ns - $realtime;
+      if (jobs_in_cluster() > 0 && gap > 3.0 * clk_period_ns() - hclk_period_ns + 0.05 &&
+          gap < hclk_period_ns - 0.05 && gap < 3.0 * clk_period_ns() - 0.05)
+        break;
+      tries++;
+      if (tries > 2000 || res_taken >= res_end) begin
+        fail("restart: could not place the core reset against hclk with jobs in flight");
+        finish_run();
+      end
+    end
+    if (job_packet_times.size() == 0 || result_packet_times.size() == 0)
+      fail("nothing counted before the core reset");
+    $display("core reset at cycle %0d with %0d job and %0d result packets counted", cycle,
+             job_packet_times.size(), result_packet_times.size());
+    rst_n = 1'b0;
+    u_ahb.post_here(1'b0, REG_COUNT, 32'h0, SIZE_WORD);
+    @(negedge clk);
+    stall_watch = 1'b0;
+    stream_stop();
+    rst_n = 1'b1;
+    released = $realtime;
+    u_ahb.finish_wait(data, error, aborted, waits);
+    if (!(access_start < released && access_start + hclk_period_ns > released))
+      fail("COUNT read not taken at the first hclk edge after rst_n rose");
+
+    // ERROR while the fabric side still sees the core in reset, otherwise the cleared counts
+    if (aborted) begin
+      fail("COUNT read after the core reset aborted");
+    end else if (error) begin
+      $display("COUNT read in the first hclk cycle after the core reset: ERROR");
+    end else begin
+      $display("COUNT read in the first hclk cycle after the core reset: OKAY, 0x%08h", data);
+      count_check("first access after the core reset", data);
+    end
+    core_out_of_reset();
+    reg_expect(REG_COUNT, 32'hFFFF_FFFF, 32'h0);
+
+    // counting starts again from zero
+    stream_start(case_jobs, case_fill_beats);
+    stall_watch = 1'b1;
+    count_while_running("restart after the core reset", 3, 2);
+    wait_case_done();
+    check_idle();
+    count_expect("restart case done after the core reset");
+
+    // refused during a longer core reset, zero after it
+    @(negedge clk);
+    rst_n = 1'b0;
+    wait_cycles(16);
+    reg_refused(1'b0, REG_COUNT, 32'h0, SIZE_WORD);
+    @(negedge clk);
+    rst_n = 1'b1;
+    core_out_of_reset();
+    reg_expect(REG_COUNT, 32'hFFFF_FFFF, 32'h0);
+    $display("COUNT: %0d reads checked, %0d with a packet taken during the transfer", count_reads, count_reads_moving);
+  endtask
+
+  task automatic run_count_fabric_reset();
+    logic [31:0] data;
+    realtime clear_start;
+    int late;
+
+    job_gap = 16;
+    fill_gap = 16;
+    ready_mode = READY_RANDOM;
+    load_case("updates", job_limit);
+    if (case_jobs < 16) begin
+      fail("updates: fewer than 16 jobs for the fabric reset run");
+      finish_run();
+    end
+    count_expect("after the power-on reset");
+    stream_start(case_jobs, case_fill_beats);
+    stall_watch = 1'b1;
+    wait_packets(2, 60000);
+
+    // wait states of a COUNT read
+    count_expect("COUNT read with jobs running");
+    late = u_ahb.answer_waits > 3 ? u_ahb.answer_waits - 2 : 1;
+    $display("COUNT read: %0d wait cycles, fabric resets placed after 1 and %0d", u_ahb.answer_waits, late);
+
+    // reset under a COUNT read, COUNT read again in the first cycle after it
+    fabric_reset_during(1'b0, REG_COUNT, 32'h0, 1, 3);
+    first_read(REG_COUNT, data);
+    count_check("first access after a fabric reset under a COUNT read", data);
+    expect_flowing("fabric reset under a COUNT read");
+
+    // one-edge reset late in a COUNT read
+    fabric_pulse_during(1'b0, REG_COUNT, 32'h0, late, REG_COUNT, data);
+    count_check("first access after a one-edge fabric reset under a COUNT read", data);
+    expect_flowing("one-edge fabric reset under a COUNT read");
+
+    // a clear cut by the reset with jobs in flight, which the core refuses if it sees it
+    wait_jobs_in_cluster(2);
+    fabric_reset_during(1'b1, REG_COUNT, 32'h1, late, 2);
+    clear_start = access_start;
+    first_read(REG_COUNT, data);
+    if (packets_before(job_packet_times, clear_start) <= result_packet_times.size())
+      fail("no job stayed in the cluster from the cut clear to the read after it");
+    count_check("first access after a fabric reset under a clear with jobs in flight", data);
+    expect_flowing("fabric reset under a clear");
+
+    count_while_running("updates", 3, 2);
+    wait_case_done();
+    check_idle();
+    count_expect("updates case done");
+
+    // a clear cut by a one-edge reset on the idle cluster is done once or not at all
+    fabric_pulse_during(1'b1, REG_COUNT, 32'h1, late, REG_COUNT, data);
+    if (data === 32'h0) begin
+      $display("clear cut by the fabric reset on the idle cluster: done");
+      count_forget($realtime);
+    end else begin
+      $display("clear cut by the fabric reset on the idle cluster: not done, COUNT 0x%08h", data);
+      count_check("clear cut by a one-edge fabric reset on the idle cluster", data);
+    end
+    count_expect("after the cut clear");
+    $display("COUNT: %0d reads checked, %0d with a packet taken during the transfer", count_reads, count_reads_moving);
+  endtask
+
+  // the three parts of the count run, with both resets again between them
+  task automatic count_restart();
+    power_on();
+    count_forget($realtime);
+    count_expect("after the resets between the parts");
+  endtask
+
+  task automatic run_count();
+    run_count_clear();
+    count_restart();
+    run_count_core_reset();
+    count_restart();
+    run_count_fabric_reset();
+  endtask
+
   // main
   initial begin
     power_on();
@@ -1443,10 +2311,23 @@
       "slices": run_slices();
       "stagger": run_stagger();
       "corner": run_corner();
-      "reset_clk": run_reset_clk();
+      "reset_clk": begin
+        run_reset_clk();
+        run_reset_write();
+      end
+      "reset_write": run_reset_write();
       "reset_hclk": run_reset_hclk();
       "reset_request": run_reset_request();
-      "bist": run_bist();
+      "count": run_count();
+      "count_clear": run_count_clear();
+      "count_core_reset": run_count_core_reset();
+      "count_fabric_reset": run_count_fabric_reset();
+      "bist": begin
+        run_halt();
+        power_on();
+        run_bist();
+      end
+      "halt": run_halt();
       default: fail($sformatf("unknown test '%s'", test_name));
     endcase
     finish_run();
