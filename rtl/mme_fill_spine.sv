module mme_fill_spine
  import mme_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // fill port
  input  logic                   fill_valid,
  input  logic                   fill_last,
  input  logic [2:0]             fill_part,
  input  logic                   fill_list,
  input  logic [2:0]             fill_col,
  input  logic [4:0]             fill_row,
  input  logic [FILL_W-1:0]      fill_data,
  output logic                   fill_ready,

  // control
  input  logic                   port_hold_next,
  input  logic                   window_push,
  input  logic [2:0]             window_part,
  input  logic [2:0]             window_base,
  output logic [PARTS-1:0]       window_full,
  output logic [PARTS-1:0]       job_started,
  output logic [PARTS-1:0]       pending,
  output logic                   idle,

  // partitions
  input  logic [PARTS-1:0]       part_fill_start,
  input  logic [PARTS-1:0]       part_fill_free,
  output logic [PARTS-1:0]       part_fill_valid,
  output logic                   west_fill_last,
  output logic                   west_fill_list,
  output logic [2:0]             west_fill_col,
  output logic [4:0]             west_fill_row,
  output logic [FILL_W-1:0]      west_fill_data,
  output logic                   east_fill_last,
  output logic                   east_fill_list,
  output logic [2:0]             east_fill_col,
  output logic [4:0]             east_fill_row,
  output logic [FILL_W-1:0]      east_fill_data
);

  // checks wait for six clock edges in reset, since registers can power up at any value
  logic [2:0] check_edges = 3'd0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1 && check_edges != 3'd6)
      check_edges <= check_edges + 3'd1;
  end

  localparam logic [PARTS-1:0] WEST_PARTS = 8'b0011_0011;

  typedef struct packed {
    logic              last;
    logic [2:0]        part;
    logic              list;
    logic [2:0]        col;
    logic [4:0]        row;
    logic [FILL_W-1:0] data;
  } beat_t;

  // true when column pair col lies in the seven pairs from base
  function automatic logic in_window(input logic [2:0] col, input logic [2:0] base);
    logic [2:0] offset;
    offset = col - base;
    return offset != 3'd7;
  endfunction

  beat_t                 incoming;
  beat_t                 head;
  beat_t                 skid;
  logic                  skid_next;
  logic                  head_valid;
  logic                  skid_valid;
  logic                  accept;
  logic                  send;
  logic                  head_load;
  logic                  skid_load;
  logic                  head_clock;
  logic                  skid_clock;

  logic [2:0]            target;
  logic                  expect_first;
  logic                  first_blocked;
  logic                  window_blocked;

  logic [PARTS-1:0]      start_q;
  logic [PARTS-1:0]      free_q;
  logic [PARTS-1:0][1:0] pending_count;
  logic [PARTS-1:0]      running;
  logic [PARTS-1:0][2:0] running_base;
  logic [PARTS-1:0][2:0] window_head;
  logic [PARTS-1:0]      window_empty;

  logic [PARTS-1:0]      spine_valid;
  logic                  west_clock;
  logic                  east_clock;

  // input stage: head register and skid register
  assign incoming = '{
    last: fill_last,
    part: fill_part,
    list: fill_list,
    col:  fill_col,
    row:  fill_row,
    data: fill_data
  };

  // The gate enables read fill_ready, a register, and not fill_valid, so that no port drives a
  // clock gate. A register loaded without a beat keeps its valid bit low.
  assign accept = fill_valid && fill_ready;
  assign head_load = (send || !head_valid) && (skid_valid || fill_ready);
  assign skid_load = fill_ready && head_valid && !send;
  assign skid_next = skid_valid ? !send : (accept && head_valid && !send);

  mme_clkgate u_head_gate (
    .clk     (clk),
    .enable  (head_load),
    .scan_en (scan_en),
    .gclk    (head_clock)
  );

  mme_clkgate u_skid_gate (
    .clk     (clk),
    .enable  (skid_load),
    .scan_en (scan_en),
    .gclk    (skid_clock)
  );

  always_ff @(posedge head_clock) begin
    head <= skid_valid ? skid : incoming;
  end

  always_ff @(posedge skid_clock) begin
    skid <= incoming;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_ready <= 1'b0;
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      fill_ready <= !skid_next && !port_hold_next;
      head_valid <= skid_valid || accept || (head_valid && !send);
      skid_valid <= skid_next;
    end
  end

  // the skid loads whenever fill_ready is high, so it must then hold no beat
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_edges != 3'd6) !(fill_ready && skid_valid));

  // window rules
  assign target = head.part;
  assign first_blocked = expect_first && (pending_count[target] != '0);
  assign window_blocked = running[target] && in_window(head.col, running_base[target]);
  assign send = head_valid && !first_blocked && !window_blocked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_first <= 1'b1;
      start_q <= '0;
      free_q <= '0;
    end else begin
      if (send) begin
        expect_first <= head.last;
      end
      start_q <= part_fill_start;
      free_q <= part_fill_free;
    end
  end

  for (genvar part = 0; part < PARTS; part++) begin : g_part
    logic       first_sent;
    logic       unused_window_count_msb;
    logic [1:0] unused_window_count;

    assign first_sent = send && expect_first && (target == 3'(part));

    mme_fifo #(
      .WIDTH      (3),
      .DEPTH_LOG2 (2),
      .GATED      (1'b0)
    ) u_windows (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (window_push && (window_part == 3'(part))),
      .push_data (window_base),
      .pop       (start_q[part]),
      .head      (window_head[part]),
      .empty     (window_empty[part]),
      .full      (window_full[part]),
      .count     ({unused_window_count_msb, unused_window_count})
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending_count[part] <= '0;
        running[part] <= 1'b0;
      end else begin
        pending_count[part] <= pending_count[part] + 2'(first_sent) - 2'(start_q[part]);
        if (start_q[part]) begin
          running[part] <= 1'b1;
        end else if (free_q[part]) begin
          running[part] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (start_q[part]) begin
        running_base[part] <= window_head[part];
      end
    end

    assign pending[part] = (pending_count[part] != '0);

    // checks
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_edges != 3'd6) pending_count[part] <= 2'd1);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_edges != 3'd6) !start_q[part] || ((pending_count[part] != '0) && !window_empty[part]));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_edges != 3'd6) !$past(send && (target == 3'(part))) || part_fill_valid[part]);
    if (WEST_PARTS[part]) begin : g_west_check
      assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_edges != 3'd6) !part_fill_valid[part] || !(running[part] && in_window(west_fill_col, running_base[part])));
    end else begin : g_east_check
      assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_edges != 3'd6) !part_fill_valid[part] || !(running[part] && in_window(east_fill_col, running_base[part])));
    end
  end

  assign job_started = start_q;

  // spine register, one copy for each half
  mme_clkgate u_west_gate (
    .clk     (clk),
    .enable  (send && WEST_PARTS[target]),
    .scan_en (scan_en),
    .gclk    (west_clock)
  );

  mme_clkgate u_east_gate (
    .clk     (clk),
    .enable  (send && !WEST_PARTS[target]),
    .scan_en (scan_en),
    .gclk    (east_clock)
  );

  always_ff @(posedge west_clock) begin
    west_fill_last <= head.last;
    west_fill_list <= head.list;
    west_fill_col <= head.col;
    west_fill_row <= head.row;
    west_fill_data <= head.data;
  end

  always_ff @(posedge east_clock) begin
    east_fill_last <= head.last;
    east_fill_list <= head.list;
    east_fill_col <= head.col;
    east_fill_row <= head.row;
    east_fill_data <= head.data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spine_valid <= '0;
    end else begin
      spine_valid <= send ? (PARTS'(1) << target) : '0;
    end
  end

  assign part_fill_valid = spine_valid;

  assign idle = !head_valid && !skid_valid && (spine_valid == '0) && (pending == '0);

endmodule
