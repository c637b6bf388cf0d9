module mme_dispatch
  import mme_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // job port
  input  logic                job_valid,
  input  logic                job_last,
  input  logic [JOB_W-1:0]    job_data,
  output logic                job_ready,

  // control
  input  logic                halt,
  input  logic                port_hold_next,
  input  logic                order_full,
  output logic                order_push,
  output logic [2:0]          order_part,
  input  logic [PARTS-1:0]    window_full,
  output logic                window_push,
  output logic [2:0]          window_part,
  output logic [2:0]          window_base,
  output logic                idle,

  // broadcast bus
  input  logic [PARTS-1:0]    part_job_ready,
  output logic [PARTS-1:0]    part_job_valid,
  output logic                west_job_last,
  output logic [JOB_W-1:0]    west_job_data,
  output logic                east_job_last,
  output logic [JOB_W-1:0]    east_job_data
);

  // checks wait for six clock edges in reset, since registers can power up at any value
  logic [2:0] check_edges = 3'd0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1 && check_edges != 3'd6)
      check_edges <= check_edges + 3'd1;
  end

  localparam int BUFFER_LOG2 = 5;
  localparam int BUFFER_DEPTH = 1 << BUFFER_LOG2;
  localparam int GUARD_CYCLES = 8;
  localparam logic [PARTS-1:0] WEST_PARTS = 8'b0011_0011;

  logic                   ready_q;
  logic                   accept;
  logic                   in_clock;
  logic                   in_valid;
  logic                   in_last;
  logic [JOB_W-1:0]       in_data;
  logic [BUFFER_LOG2:0]   buffer_count;
  logic [BUFFER_LOG2+1:0] buffer_bound;
  logic [JOB_W:0]         buffer_head;
  logic                   buffer_empty;
  logic                   buffer_pop;
  logic                   unused_buffer_full;

  logic                   expect_header;
  logic [1:0]             complete;
  logic [5:0]             header_head;
  logic                   header_empty;
  logic                   unused_header_full;
  logic [1:0]             unused_header_count;
  logic [2:0]             next_part;
  logic [2:0]             next_base;

  logic [PARTS-1:0]       part_ready_q;
  logic [PARTS-1:0][3:0]  guard;
  logic [PARTS-1:0]       part_open;
  logic [PARTS-1:0]       start_allowed;
  logic                   fire;
  logic                   forwarding;
  logic [2:0]             forward_part;
  logic                   forward_end;

  logic [PARTS-1:0]       bus_valid;
  logic                   bus_clock;
  logic                   bus_last;
  logic [JOB_W-1:0]       bus_data;
  logic                   west_clock;
  logic                   east_clock;

  // input register
  assign job_ready = ready_q;
  assign accept = job_valid && job_ready;

  // the gate follows the registered ready, not job_valid, so that no port drives a clock gate
  mme_clkgate u_in_gate (
    .clk     (clk),
    .enable  (ready_q),
    .scan_en (scan_en),
    .gclk    (in_clock)
  );

  always_ff @(posedge in_clock) begin
    in_last <= job_last;
    in_data <= job_data;
  end

  // ready is registered, so it also covers the beat taken in this cycle
  assign buffer_bound = (BUFFER_LOG2 + 2)'(buffer_count) + (BUFFER_LOG2 + 2)'(in_valid) + (BUFFER_LOG2 + 2)'(job_ready) + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      in_valid <= accept;
      ready_q <= (buffer_bound <= (BUFFER_LOG2 + 2)'(BUFFER_DEPTH)) && !port_hold_next;
    end
  end

  // A packet is sent only once all its beats are in the buffer, because a
  // partition takes the beats of a packet back to back.
  mme_fifo #(
    .WIDTH      (JOB_W + 1),
    .DEPTH_LOG2 (BUFFER_LOG2),
    .GATED      (1'b1)
  ) u_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (in_valid),
    .push_data ({in_last, in_data}),
    .pop       (buffer_pop),
    .head      (buffer_head),
    .empty     (buffer_empty),
    .full      (unused_buffer_full),
    .count     (buffer_count)
  );

  // packet headers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_header <= 1'b1;
      complete <= '0;
    end else begin
      if (in_valid) begin
        expect_header <= in_last;
      end
      complete <= complete + 2'(in_valid && in_last) - 2'(fire);
    end
  end

  mme_fifo #(
    .WIDTH      (6),
    .DEPTH_LOG2 (1),
    .GATED      (1'b0)
  ) u_headers (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (in_valid && expect_header),
    .push_data ({in_data[2:0], in_data[5:3] - 3'd3}),
    .pop       (fire),
    .head      (header_head),
    .empty     (header_empty),
    .full      (unused_header_full),
    .count     (unused_header_count)
  );

  assign next_part = header_head[5:3];
  assign next_base = header_head[2:0];

  // partition readiness
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_ready_q <= '0;
    end else begin
      part_ready_q <= part_job_ready;
    end
  end

  // hold off a partition until its job_ready reflects the packet just sent
  for (genvar part = 0; part < PARTS; part++) begin : g_guard
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        guard[part] <= '0;
      end else if (forward_end && forward_part == 3'(part)) begin
        guard[part] <= 4'(GUARD_CYCLES);
      end else if (guard[part] != '0) begin
        guard[part] <= guard[part] - 1'b1;
      end
    end

    assign part_open[part] = part_ready_q[part] && (guard[part] == '0);
  end

  // Start conditions are registered for each partition to keep the path
  // from the header queue short. Being one cycle old is harmless, because a
  // packet takes 30 cycles and the next start waits for its end.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_allowed <= '0;
    end else begin
      start_allowed <= part_open & ~window_full & {PARTS{!order_full && !halt}};
    end
  end

  // start of a packet
  assign fire = !forwarding && (complete != '0) && !header_empty && start_allowed[next_part];
  assign buffer_pop = forwarding;
  assign forward_end = forwarding && buffer_head[JOB_W];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forwarding <= 1'b0;
    end else if (fire) begin
      forwarding <= 1'b1;
    end else if (forward_end) begin
      forwarding <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      forward_part <= next_part;
    end
  end

  assign order_push = fire;
  assign order_part = next_part;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_push <= 1'b0;
    end else begin
      window_push <= fire;
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      window_part <= next_part;
      window_base <= next_base;
    end
  end

  // bus stage at the east end
  mme_clkgate u_bus_gate (
    .clk     (clk),
    .enable  (forwarding),
    .scan_en (scan_en),
    .gclk    (bus_clock)
  );

  always_ff @(posedge bus_clock) begin
    bus_last <= buffer_head[JOB_W];
    bus_data <= buffer_head[JOB_W-1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= '0;
    end else begin
      bus_valid <= forwarding ? (PARTS'(1) << forward_part) : '0;
    end
  end

  // bus stage per half of the spine
  mme_clkgate u_west_gate (
    .clk     (clk),
    .enable  (|(bus_valid & WEST_PARTS)),
    .scan_en (scan_en),
    .gclk    (west_clock)
  );

  mme_clkgate u_east_gate (
    .clk     (clk),
    .enable  (|(bus_valid & ~WEST_PARTS)),
    .scan_en (scan_en),
    .gclk    (east_clock)
  );

  always_ff @(posedge west_clock) begin
    west_job_last <= bus_last;
    west_job_data <= bus_data;
  end

  always_ff @(posedge east_clock) begin
    east_job_last <= bus_last;
    east_job_data <= bus_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_job_valid <= '0;
    end else begin
      part_job_valid <= bus_valid;
    end
  end

  assign idle = !in_valid && buffer_empty && !forwarding && (bus_valid == '0) && (part_job_valid == '0);

  // checks
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_edges != 3'd6) !fire || !order_full);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_edges != 3'd6) !forwarding || !buffer_empty);

endmodule
