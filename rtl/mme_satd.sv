module mme_satd
  import mme_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // predicted samples
  input  logic [LANES/2-1:0]      pred_valid,
  input  logic [LANES/2-1:0][7:0] pred,
  input  logic                    pred_wide,
  input  logic [1:0]              pred_slot,
  input  logic [3:0]              pred_split,
  input  logic [3:0]              pred_column,
  input  logic [3:0]              pred_row_a,
  input  logic [3:0]              pred_row_b,

  // source and evaluation table
  input  logic [15:0][127:0]      src_rows,
  input  logic [3:0]              slot_shape16,
  input  logic [3:0][1:0]         slot_cu8,

  // one 4x4 block a cycle
  output logic                    block_valid,
  output logic [15:0]             block_satd,
  output logic [1:0]              block_slot,
  output logic [1:0]              block_band,
  output logic [1:0]              block_column
);

  // checks wait for six clock edges in reset, since registers can power up at any value
  logic [2:0] check_edges = 3'd0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1 && check_edges != 3'd6)
      check_edges <= check_edges + 3'd1;
  end

  localparam int HALF = LANES / 2;

  // lane targets in the band buffer
  logic [HALF-1:0][3:0]           lane_x;
  logic [HALF-1:0][2:0]           lane_y;
  logic [HALF-1:0][3:0]           lane_band;

  // two bands of four rows, rows 0-3 and 4-7 of the block alternate
  logic [7:0][15:0][7:0]          band_buffer;
  logic [15:0]                    column_write;
  logic [15:0][7:0]               column_data;
  logic [15:0][2:0]               column_row;
  logic [7:0][15:0]               cell_write;
  logic [7:0]                     row_clock;
  logic [1:0][3:0]                pending;
  logic [1:0][3:0]                pending_set;
  logic [1:0][1:0]                half_slot;
  logic [1:0][1:0]                half_band;
  logic [1:0]                     half_wide;

  // block engine
  logic                           engine_half;
  logic [1:0]                     engine_column;
  logic                           fire;
  logic                           engine_last;
  logic [1:0]                     fire_slot;
  logic [1:0]                     row_group;
  logic [1:0]                     column_group;
  logic signed [8:0]              residual [16];
  logic                           d_valid;
  logic signed [8:0]              d_residual [16];
  logic [1:0]                     d_slot;
  logic [1:0]                     d_band;
  logic [1:0]                     d_column;
  logic                           d_clock;
  logic signed [12:0]             coefficient [16];
  logic                           t_valid;
  logic signed [12:0]             t_coefficient [16];
  logic [1:0]                     t_slot;
  logic [1:0]                     t_band;
  logic [1:0]                     t_column;
  logic                           t_clock;
  logic [16:0]                    magnitude;
  logic                           s_clock;

  always_comb begin
    for (int lane = 0; lane < HALF; lane++) begin
      if (4'(lane) < pred_split) begin
        lane_x[lane] = pred_column + 4'(lane);
        lane_band[lane] = pred_row_a;
      end else begin
        lane_x[lane] = 4'(lane) - pred_split;
        lane_band[lane] = pred_row_b;
      end
      lane_y[lane] = lane_band[lane][2:0];
    end
  end

  // band buffer writes, each column is written by at most one lane a step
  always_comb begin
    column_write = '0;
    column_data = '0;
    column_row = '0;
    pending_set = '0;
    for (int lane = 0; lane < HALF; lane++) begin
      if (pred_valid[lane]) begin
        column_write[lane_x[lane]] = 1'b1;
        column_data[lane_x[lane]] = pred[lane];
        column_row[lane_x[lane]] = lane_y[lane];
        if (lane_y[lane][1:0] == 2'd3 && lane_x[lane][1:0] == 2'd3) begin
          pending_set[lane_y[lane][2]][lane_x[lane][3:2]] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int row = 0; row < 8; row++) begin
      for (int column = 0; column < 16; column++) begin
        cell_write[row][column] = column_write[column] && column_row[column] == 3'(row);
      end
    end
  end

  for (genvar row = 0; row < 8; row++) begin : g_band_row
    logic [15:0][7:0] cells;

    mme_clkgate u_row_gate (
      .clk     (clk),
      .enable  (|cell_write[row]),
      .scan_en (scan_en),
      .gclk    (row_clock[row])
    );

    always_ff @(posedge row_clock[row]) begin
      for (int column = 0; column < 16; column++) begin
        if (cell_write[row][column]) begin
          cells[column] <= column_data[column];
        end
      end
    end

    assign band_buffer[row] = cells;
  end

  // band tags, written with the fourth row of a band
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < HALF; lane++) begin
      if (pred_valid[lane] && lane_y[lane][1:0] == 2'd3) begin
        half_slot[lane_y[lane][2]] <= pred_slot;
        half_band[lane_y[lane][2]] <= lane_band[lane][3:2];
        half_wide[lane_y[lane][2]] <= pred_wide;
      end
    end
  end

  // blocks leave in stream order, one a cycle
  assign fire = pending[engine_half][engine_column];
  assign engine_last = engine_column == (half_wide[engine_half] ? 2'd3 : 2'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      engine_half <= 1'b0;
      engine_column <= 2'd0;
    end else begin
      for (int half = 0; half < 2; half++) begin
        for (int column = 0; column < 4; column++) begin
          if (pending_set[half][column]) begin
            pending[half][column] <= 1'b1;
          end else if (fire && engine_half == 1'(half) && engine_column == 2'(column)) begin
            pending[half][column] <= 1'b0;
          end
        end
      end
      if (fire) begin
        if (engine_last) begin
          engine_half <= !engine_half;
          engine_column <= 2'd0;
        end else begin
          engine_column <= engine_column + 2'd1;
        end
      end
    end
  end

  // source block of the cu, in 4x4 units
  assign fire_slot = half_slot[engine_half];
  assign row_group = (slot_shape16[fire_slot] ? 2'd0 : {slot_cu8[fire_slot][1], 1'b0}) + half_band[engine_half];
  assign column_group = (slot_shape16[fire_slot] ? 2'd0 : {slot_cu8[fire_slot][0], 1'b0}) + engine_column;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 4; c++) begin
        logic [7:0] source;
        logic [7:0] predicted;
        source = src_rows[{row_group, 2'(r)}][{column_group, 2'(c), 3'b000} +: 8];
        predicted = band_buffer[{engine_half, 2'(r)}][{engine_column, 2'(c)}];
        residual[4*r+c] = $signed({1'b0, source}) - $signed({1'b0, predicted});
      end
    end
  end

  mme_clkgate u_d_gate (
    .clk     (clk),
    .enable  (fire),
    .scan_en (scan_en),
    .gclk    (d_clock)
  );

  always_ff @(posedge d_clock) begin
    d_residual <= residual;
    d_slot <= fire_slot;
    d_band <= half_band[engine_half];
    d_column <= engine_column;
  end

  // transform
  mme_hadamard u_hadamard (
    .residual    (d_residual),
    .coefficient (coefficient)
  );

  mme_clkgate u_t_gate (
    .clk     (clk),
    .enable  (d_valid),
    .scan_en (scan_en),
    .gclk    (t_clock)
  );

  always_ff @(posedge t_clock) begin
    t_coefficient <= coefficient;
    t_slot <= d_slot;
    t_band <= d_band;
    t_column <= d_column;
  end

  // sum of magnitudes; a negative coefficient adds its complement and a one, so
  // the whole sum is one adder tree
  always_comb begin
    magnitude = 17'd1;
    for (int k = 0; k < 16; k++) begin
      logic [11:0] folded;
      folded = 12'(t_coefficient[k] ^ {13{t_coefficient[k][12]}});
      magnitude = magnitude + 17'(folded) + 17'(t_coefficient[k][12]);
    end
  end

  mme_clkgate u_s_gate (
    .clk     (clk),
    .enable  (t_valid),
    .scan_en (scan_en),
    .gclk    (s_clock)
  );

  always_ff @(posedge s_clock) begin
    block_satd <= magnitude[16:1];
    block_slot <= t_slot;
    block_band <= t_band;
    block_column <= t_column;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      t_valid <= 1'b0;
      block_valid <= 1'b0;
    end else begin
      d_valid <= fire;
      t_valid <= d_valid;
      block_valid <= t_valid;
    end
  end

  // a band is taken before the band two places later overwrites it
  always_ff @(posedge clk) begin
    if (rst_n && check_edges == 3'd6) begin
      assert ((pending_set & pending) == '0);
    end
  end

endmodule
