module mme_collect
  import mme_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // order fifo
  input  logic                        order_empty,
  input  logic [2:0]                  order_part,
  output logic                        order_pop,

  // partitions
  input  logic [PARTS-1:0]            part_res_valid,
  input  logic [PARTS-1:0]            part_res_last,
  input  logic [PARTS-1:0][RES_W-1:0] part_res_data,
  output logic [PARTS-1:0]            part_res_ready,

  // status
  input  logic [PARTS-1:0]            job_started,
  output logic [PARTS-1:0]            part_busy,
  output logic                        idle,

  // result port
  output logic                        res_valid,
  output logic                        res_last,
  output logic [RES_W-1:0]            res_data,
  input  logic                        res_ready
);

  // checks wait for six clock edges in reset, since registers can power up at any value
  logic [2:0] check_edges = 3'd0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1 && check_edges != 3'd6)
      check_edges <= check_edges + 3'd1;
  end

  localparam int COLUMNS = PARTS / 2;
  localparam int FIFO_LOG2 = 4;

  // Beats granted in one cycle reach the fifo up to 7 cycles later, so the
  // grant stops while more than half of the 16 entries are taken.
  localparam int GRANT_LIMIT = 8;

  logic                          packet_open;
  logic [PARTS-1:0]              open_pulse;
  logic                          grant;
  logic [PARTS-1:0]              open_flag;
  logic [PARTS-1:0]              open_next;
  logic [PARTS-1:0]              take;
  logic [PARTS-1:0]              take_last;

  logic [COLUMNS-1:0]            chain_valid;
  logic [COLUMNS-1:0]            chain_last;
  logic [COLUMNS-1:0][RES_W-1:0] chain_data;
  logic                          arrive;
  logic                          arrive_last;

  logic [RES_W:0]                fifo_head;
  logic                          fifo_empty;
  logic                          fifo_full;
  logic [FIFO_LOG2:0]            fifo_count;
  logic                          out_load;
  logic                          out_clock;

  logic [PARTS-1:0][1:0]         busy_count;

  // packet control at the east end
  assign arrive = chain_valid[COLUMNS-1];
  assign arrive_last = chain_last[COLUMNS-1];
  assign order_pop = arrive && arrive_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
      open_pulse <= '0;
      grant <= 1'b0;
    end else begin
      open_pulse <= '0;
      if (!packet_open && !order_empty) begin
        packet_open <= 1'b1;
        open_pulse <= PARTS'(1) << order_part;
      end else if (order_pop) begin
        packet_open <= 1'b0;
      end
      grant <= (fifo_count <= (FIFO_LOG2 + 1)'(GRANT_LIMIT));
    end
  end

  // ready toward each partition, closed by its last beat
  assign take = part_res_valid & part_res_ready;
  assign take_last = take & part_res_last;
  assign open_next = (open_flag | open_pulse) & ~take_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_flag <= '0;
      part_res_ready <= '0;
    end else begin
      open_flag <= open_next;
      part_res_ready <= open_next & {PARTS{grant}};
    end
  end

  // mux chain from west to east, one register per column
  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    localparam int NORTH = column;
    localparam int SOUTH = column + COLUMNS;

    logic             upstream_valid;
    logic             upstream_last;
    logic [RES_W-1:0] upstream_data;
    logic             load;
    logic             column_clock;
    logic             stage_valid;
    logic             stage_last;
    logic [RES_W-1:0] stage_data;

    if (column == 0) begin : g_first
      assign upstream_valid = 1'b0;
      assign upstream_last = 1'b0;
      assign upstream_data = '0;
    end else begin : g_next
      assign upstream_valid = chain_valid[column-1];
      assign upstream_last = chain_last[column-1];
      assign upstream_data = chain_data[column-1];
    end

    assign load = take[NORTH] || take[SOUTH] || upstream_valid;

    mme_clkgate u_clkgate (
      .clk     (clk),
      .enable  (load),
      .scan_en (scan_en),
      .gclk    (column_clock)
    );

    always_ff @(posedge column_clock) begin
      if (take[NORTH]) begin
        stage_last <= part_res_last[NORTH];
        stage_data <= part_res_data[NORTH];
      end else if (take[SOUTH]) begin
        stage_last <= part_res_last[SOUTH];
        stage_data <= part_res_data[SOUTH];
      end else begin
        stage_last <= upstream_last;
        stage_data <= upstream_data;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid <= 1'b0;
      end else begin
        stage_valid <= load;
      end
    end

    assign chain_valid[column] = stage_valid;
    assign chain_last[column] = stage_last;
    assign chain_data[column] = stage_data;

    // one beat enters the chain in a cycle, and never on top of a passing one
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_edges != 3'd6) (32'(take[NORTH]) + 32'(take[SOUTH]) + 32'(upstream_valid)) <= 32'd1);
  end

  // result fifo and output register
  mme_fifo #(
    .WIDTH      (RES_W + 1),
    .DEPTH_LOG2 (FIFO_LOG2),
    .GATED      (1'b1)
  ) u_results (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (arrive),
    .push_data ({arrive_last, chain_data[COLUMNS-1]}),
    .pop       (out_load),
    .head      (fifo_head),
    .empty     (fifo_empty),
    .full      (fifo_full),
    .count     (fifo_count)
  );

  assign out_load = !fifo_empty && (!res_valid || res_ready);

  // The gate opens on a waiting result and res_ready selects the load, so that no port drives a
  // clock gate.
  mme_clkgate u_out_gate (
    .clk     (clk),
    .enable  (!fifo_empty),
    .scan_en (scan_en),
    .gclk    (out_clock)
  );

  always_ff @(posedge out_clock) begin
    if (out_load) begin
      res_last <= fifo_head[RES_W];
      res_data <= fifo_head[RES_W-1:0];
    end
  end

  // the gate stays open while the sink stalls, so the load select alone holds the result
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_edges != 3'd6) !$past(res_valid && !res_ready) || ({res_last, res_data} == $past({res_last, res_data})));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else if (out_load) begin
      res_valid <= 1'b1;
    end else if (res_ready) begin
      res_valid <= 1'b0;
    end
  end

  // partition busy from job start until its result has left it
  for (genvar part = 0; part < PARTS; part++) begin : g_busy
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy_count[part] <= '0;
      end else begin
        busy_count[part] <= busy_count[part] + 2'(job_started[part]) - 2'(take_last[part]);
      end
    end

    assign part_busy[part] = (busy_count[part] != '0);

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_edges != 3'd6) !(take_last[part] && (busy_count[part] == '0) && !job_started[part]));
  end

  assign idle = !packet_open && (open_flag == '0) && (chain_valid == '0) && fifo_empty && !res_valid;

  // checks
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_edges != 3'd6) !(arrive && fifo_full));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_edges != 3'd6) (open_flag & (open_flag - 1'b1)) == '0);

endmodule
