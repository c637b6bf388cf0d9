--- a/tb/README.rst
+++ b/tb/README.rst
@@ -62,6 +62,16 @@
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
@@ -74,7 +84,8 @@
   noisy texture with the fill streaming and ``res_ready`` always high. It
   prints ``FIGURE lanes`` and ``FIGURE cluster_cycles``, the cycles from the
   first to the last result packet divided by the packets between them,
-  rounded up. Power is taken from this run.
+  rounded up. ``COUNT`` is read eight times while the case runs and once at
+  its end. Power is taken from this run.
 
 worst
   Back-to-back worst-case jobs on partition 0 alone. It prints ``FIGURE
@@ -139,6 +150,49 @@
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
 bist
   A start of the wrong size is refused and has no effect. Starts with one
   update pending and with jobs running get ERROR and set ``bist_refused``,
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
@@ -45,6 +47,8 @@
   bit ports_live = 1'b0;
   logic hresetn = 1'b1;
 
+  localparam real HCLK_PERIOD_NS = 2.5;
+
   real period_ns;
   int  clk_high_ps;
   int  clk_low_ps;
@@ -68,9 +72,9 @@
   initial begin
     #0.31;
     forever begin
-      #1.25;
+      #(HCLK_PERIOD_NS / 2.0);
       hclk = 1'b1;
-      #1.25;
+      #(HCLK_PERIOD_NS / 2.0);
       hclk = 1'b0;
     end
   end
@@ -286,6 +290,17 @@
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
@@ -351,6 +366,12 @@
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
@@ -358,12 +379,15 @@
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
@@ -460,6 +484,9 @@
       READY_RANDOM: begin
         ready_level = next_random(ready_random) % 4 != 0;
       end
+      READY_HOLD: begin
+        ready_level = 1'b0;
+      end
       READY_STRETCH: begin
         if (ready_hold > 0) begin
           ready_hold--;
@@ -603,6 +630,37 @@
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
@@ -835,6 +893,99 @@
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
@@ -874,8 +1025,13 @@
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
@@ -1196,7 +1352,7 @@
     expect_flowing("refused writes");
 
     // unmapped offsets and upper address bits
-    reg_expect(32'h1C, 32'hFFFF_FFFF, 32'h0);
+    reg_expect(32'h20, 32'hFFFF_FFFF, 32'h0);
     reg_expect(32'hFC, 32'hFFFF_FFFF, 32'h0);
     reg_write(32'h20, 32'hFFFF_FFFF);
     reg_expect(32'hABCD_EF00, 32'hFFFF_FFFF, ID_VALUE);
@@ -1432,6 +1588,348 @@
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
+      gap = hclk_edge_time + HCLK_PERIOD_NS - $realtime;
+      if (jobs_in_cluster() > 0 && gap > 3.0 * clk_period_ns() - HCLK_PERIOD_NS + 0.05 &&
+          gap < HCLK_PERIOD_NS - 0.05 && gap < 3.0 * clk_period_ns() - 0.05)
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
+    if (!(access_start < released && access_start + HCLK_PERIOD_NS > released))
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
@@ -1446,6 +1944,10 @@
       "reset_clk": run_reset_clk();
       "reset_hclk": run_reset_hclk();
       "reset_request": run_reset_request();
+      "count": run_count();
+      "count_clear": run_count_clear();
+      "count_core_reset": run_count_core_reset();
+      "count_fabric_reset": run_count_fabric_reset();
       "bist": run_bist();
       default: fail($sformatf("unknown test '%s'", test_name));
     endcase
