--- a/rtl/mme_ahb_regs.sv
+++ b/rtl/mme_ahb_regs.sv
@@ -30,6 +30,7 @@
   localparam logic [31:0] ID_VALUE = 32'h4D4D_4501;
   localparam logic [5:0] INDEX_ID = 6'd0;
   localparam logic [5:0] INDEX_RESET_STATUS = 6'd6;
+  localparam logic [5:0] INDEX_COUNT = 6'd7;
 
   typedef enum logic [1:0] {
     IDLE,
@@ -51,6 +52,7 @@
   logic        transfer_write;
   logic        request_load;
   logic        request_clock;
+  logic        request_held;
 
   // Acknowledge and busy reset to 1, so that after a fabric reset no new
   // request is raised before the core has dropped the previous one.
@@ -85,7 +87,7 @@
 
   // address phase decode
   assign address_phase = ahb_hsel && ahb_hready && ((ahb_htrans == 2'b10) || (ahb_htrans == 2'b11));
-  assign core_register = (ahb_index >= 6'd1) && (ahb_index <= 6'd5);
+  assign core_register = ((ahb_index >= 6'd1) && (ahb_index <= 6'd5)) || (ahb_index == INDEX_COUNT);
   assign size_ok = (ahb_hsize == 3'b010);
 
   always_comb begin
@@ -100,6 +102,17 @@
     end
   end
 
+  // A raised request is abandoned only on a view of the core reset taken after it rose. The core
+  // is then still in reset when the request reaches it, and its ARM state never executes it. A
+  // reset seen only from before the request rose can have ended first, and the core then answers.
+  always_ff @(posedge hclk) begin
+    if (!hresetn) begin
+      request_held <= 1'b0;
+    end else begin
+      request_held <= request;
+    end
+  end
+
   // transfer state
   always_ff @(posedge hclk) begin
     if (!hresetn) begin
@@ -147,7 +160,7 @@
               ahb_hreadyout <= 1'b1;
               ahb_hrdata <= transfer_write ? '0 : response_data;
             end
-          end else if (core_down) begin
+          end else if (core_down && request_held) begin
             state <= ERROR;
             request <= 1'b0;
             ahb_hresp <= 1'b1;
--- a/rtl/mme_core_regs.sv
+++ b/rtl/mme_core_regs.sv
@@ -23,6 +23,8 @@
   input  logic [PARTS*BANKS-1:0] bist_fail,
   input  logic [PARTS-1:0]       part_busy,
   input  logic [PARTS-1:0]       pending,
+  input  logic                   job_counted,
+  input  logic                   result_counted,
   input  logic                   start_accepted,
   input  logic                   start_refused,
   output logic                   bist_start_request,
@@ -34,6 +36,7 @@
   localparam logic [2:0] INDEX_BIST = 3'd3;
   localparam logic [2:0] INDEX_FAIL0 = 3'd4;
   localparam logic [2:0] INDEX_FAIL1 = 3'd5;
+  localparam logic [2:0] INDEX_COUNT = 3'd7;
 
   typedef enum logic [2:0] {
     ARM,
@@ -56,6 +59,23 @@
   logic        response_load;
   logic        response_clock;
   logic [31:0] response_next;
+  logic        count_command;
+  logic        clear_allowed;
+  logic        count_clear;
+  logic        count_load;
+  logic        count_clock;
+  logic        job_pulse;
+  logic        result_pulse;
+  logic [15:0] job_count;
+  logic [15:0] result_count;
+
+  // checks wait for six clock edges in reset, since registers can power up at any value
+  logic [2:0] check_edges = 3'd0;
+
+  always @(posedge clk) begin
+    if (rst_n !== 1'b1 && check_edges != 3'd6)
+      check_edges <= check_edges + 3'd1;
+  end
 
   // The synchronizer resets to 1, so a request still high from before a
   // core reset is never mistaken for a new one.
@@ -91,11 +111,19 @@
       INDEX_STATUS: read_value = {8'd0, pending, part_busy, 4'd0, bist_refused, bist_done, bist_busy, cluster_idle && !bist_busy};
       INDEX_FAIL0: read_value = bist_fail[31:0];
       INDEX_FAIL1: read_value = bist_fail[63:32];
+      INDEX_COUNT: read_value = {result_count, job_count};
       default: read_value = '0;
     endcase
   end
 
   assign bist_command = command_write && (command_index == INDEX_BIST) && command_data;
+  assign count_command = command_write && (command_index == INDEX_COUNT) && command_data;
+
+  // The dispatcher is not idle while its job pulse is high, so that pulse
+  // needs no term. The result pulses come after the beat, when the collector
+  // can already be idle.
+  assign clear_allowed = cluster_idle && !bist_busy && !job_pulse && !result_counted && !result_pulse;
+  assign count_clear = (state == EXECUTE) && count_command && clear_allowed;
 
   // handshake
   always_ff @(posedge clk) begin
@@ -136,7 +164,7 @@
           end else begin
             state <= ANSWER;
             acknowledge <= 1'b1;
-            response_error <= 1'b0;
+            response_error <= count_command && !clear_allowed;
             if (command_write && (command_index == INDEX_CTRL)) begin
               halt <= command_data;
             end
@@ -175,4 +203,49 @@
     response_data <= response_next;
   end
 
+  // pulses taken again next to the counters, since the ports are at the far end of the spine
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      job_pulse <= 1'b0;
+      result_pulse <= 1'b0;
+    end else begin
+      job_pulse <= job_counted;
+      result_pulse <= result_counted;
+    end
+  end
+
+  // The counts reset synchronously, so the core reset opens their gate too.
+  assign count_load = job_pulse || result_pulse || count_clear || !rst_n;
+
+  mme_clkgate u_count_gate (
+    .clk     (clk),
+    .enable  (count_load),
+    .scan_en (scan_en),
+    .gclk    (count_clock)
+  );
+
+  always_ff @(posedge count_clock) begin
+    if (!rst_n || count_clear) begin
+      job_count <= '0;
+      result_count <= '0;
+    end else begin
+      if (job_pulse) begin
+        job_count <= job_count + 16'd1;
+      end
+      if (result_pulse) begin
+        result_count <= result_count + 16'd1;
+      end
+    end
+  end
+
+  // checks
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_edges != 3'd6) !(count_clear && (job_pulse || result_pulse)));
+
+  // a COUNT read takes both counts as they stand in EXECUTE, before a pulse of that cycle
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_edges != 3'd6) ((state == EXECUTE) && !command_write && (command_index == INDEX_COUNT)) |=> (response_data == $past({result_count, job_count})));
+
+  // each count adds its pulse and wraps from 16'hFFFF to 0
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_edges != 3'd6) !count_clear |=> (job_count == 16'($past(job_count) + 16'($past(job_pulse)))));
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_edges != 3'd6) !count_clear |=> (result_count == 16'($past(result_count) + 16'($past(result_pulse)))));
+
 endmodule
--- a/rtl/mme_dispatch.sv
+++ b/rtl/mme_dispatch.sv
@@ -22,6 +22,7 @@
   output logic [2:0]          window_part,
   output logic [2:0]          window_base,
   output logic                idle,
+  output logic                job_counted,
 
   // broadcast bus
   input  logic [PARTS-1:0]    part_job_ready,
@@ -47,6 +48,7 @@
 
   logic                   ready_q;
   logic                   accept;
+  logic                   next_first;
   logic                   in_clock;
   logic                   in_valid;
   logic                   in_last;
@@ -100,7 +102,9 @@
     in_data <= job_data;
   end
 
-  // ready is registered, so it also covers the beat taken in this cycle
+  // Ready is registered, so it also covers the beat taken in this cycle. Under halt the port takes
+  // no first beat of a packet, and a packet already under way comes in whole.
+  assign next_first = accept ? job_last : (in_valid ? in_last : expect_header);
   assign buffer_bound = (BUFFER_LOG2 + 2)'(buffer_count) + (BUFFER_LOG2 + 2)'(in_valid) + (BUFFER_LOG2 + 2)'(job_ready) + 1'b1;
 
   always_ff @(posedge clk) begin
@@ -109,10 +113,13 @@
       ready_q <= 1'b0;
     end else begin
       in_valid <= accept;
-      ready_q <= (buffer_bound <= (BUFFER_LOG2 + 2)'(BUFFER_DEPTH)) && !port_hold_next;
+      ready_q <= (buffer_bound <= (BUFFER_LOG2 + 2)'(BUFFER_DEPTH)) && !port_hold_next && !(halt && next_first);
     end
   end
 
+  // last beat of a packet taken
+  assign job_counted = in_valid && in_last;
+
   // A packet is sent only once all its beats are in the buffer, because a
   // partition takes the beats of a packet back to back.
   mme_fifo #(
@@ -191,12 +198,13 @@
 
   // Start conditions are registered for each partition to keep the path
   // from the header queue short. Being one cycle old is harmless, because a
-  // packet takes 30 cycles and the next start waits for its end.
+  // packet takes 30 cycles and the next start waits for its end. Halt is not
+  // among them, so that the packets already taken drain to the partitions.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       start_allowed <= '0;
     end else begin
-      start_allowed <= part_open & ~window_full & {PARTS{!order_full && !halt}};
+      start_allowed <= part_open & ~window_full & {PARTS{!order_full}};
     end
   end
 
@@ -299,4 +307,7 @@
   assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_edges != 3'd6) !fire || !order_full);
   assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_edges != 3'd6) !forwarding || !buffer_empty);
 
+  // no first beat of a packet is taken under halt
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_edges != 3'd6) $past(halt && next_first) |-> !accept);
+
 endmodule
--- a/rtl/mme_top.sv
+++ b/rtl/mme_top.sv
@@ -72,6 +72,7 @@
   logic [JOB_W-1:0]              west_job_data;
   logic                          east_job_last;
   logic [JOB_W-1:0]              east_job_data;
+  logic                          job_counted;
 
   // fill
   logic                          fill_accept_ready;
@@ -100,6 +101,7 @@
   logic [PARTS-1:0]              part_res_last;
   logic [PARTS-1:0][RES_W-1:0]   part_res_data;
   logic [PARTS-1:0]              part_res_ready;
+  logic                          result_counted;
 
   // memory test
   logic                          cluster_idle;
@@ -171,6 +173,7 @@
     .window_part    (window_part),
     .window_base    (window_base),
     .idle           (dispatch_idle),
+    .job_counted    (job_counted),
     .part_job_ready (part_job_ready),
     .part_job_valid (part_job_valid),
     .west_job_last  (west_job_last),
@@ -264,6 +267,17 @@
     .res_ready      (res_ready)
   );
 
+  // Last result beat taken at the port. The port's res_valid, closed by the
+  // port reset, is used rather than the collector's, so that a beat is
+  // counted only when the sink has taken it.
+  always_ff @(posedge clk) begin
+    if (!core_rst_n) begin
+      result_counted <= 1'b0;
+    end else begin
+      result_counted <= res_valid && res_ready && res_last;
+    end
+  end
+
   // memory test
   assign cluster_idle = dispatch_idle && order_empty && collect_idle && fill_idle;
 
@@ -305,6 +319,8 @@
     .bist_fail          (bist_fail),
     .part_busy          (part_busy),
     .pending            (pending),
+    .job_counted        (job_counted),
+    .result_counted     (result_counted),
     .start_accepted     (start_accepted),
     .start_refused      (start_refused),
     .bist_start_request (bist_start_request),
