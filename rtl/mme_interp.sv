module mme_interp
  import mme_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // lane step from the sequencer
  input  logic                      step,
  input  logic                      step_consume,
  input  logic [LANES/2-1:0]        step_from_a,
  input  logic [LANES/2-1:0]        step_output,
  input  logic [1:0][LANES/2-1:0][1:0] step_fraction_x,
  input  logic [1:0][1:0]           step_fraction_y,
  input  logic [1:0]                step_lists,
  input  logic                      step_wide,
  input  logic                      step_line_wide,
  input  logic [1:0]                step_slot,
  input  logic [3:0]                step_split,
  input  logic [3:0]                step_column,
  input  logic [3:0]                step_row_a,
  input  logic [3:0]                step_row_b,

  // next row of each list
  input  logic [1:0][231:0]         row_data,

  // predicted samples
  output logic [LANES/2-1:0]        pred_valid,
  output logic [LANES/2-1:0][7:0]   pred,
  output logic                      pred_wide,
  output logic [1:0]                pred_slot,
  output logic [3:0]                pred_split,
  output logic [3:0]                pred_column,
  output logic [3:0]                pred_row_a,
  output logic [3:0]                pred_row_b
);

  localparam int HALF = LANES / 2;
  localparam int LINE = 7 * 16;

  logic [1:0][183:0]                 current;
  logic [1:0]                        current_clock;
  logic signed [15:0]                horizontal [2][HALF];

  // lane windows, mirrored for the three-quarter and half filters
  logic                              w_step;
  logic [HALF-1:0]                   w_output;
  logic [1:0][HALF-1:0][63:0]        w_taps;
  logic [1:0][HALF-1:0]              w_half;
  logic [1:0][HALF-1:0]              w_whole;
  logic [1:0][1:0]                   w_fraction_y;
  logic [1:0]                        w_lists;
  logic                              w_wide;
  logic                              w_line_wide;
  logic [1:0]                        w_slot;
  logic [3:0]                        w_split;
  logic [3:0]                        w_column;
  logic [3:0]                        w_row_a;
  logic [3:0]                        w_row_b;
  logic [1:0][HALF-1:0][63:0]        window;
  logic                              w_clock;

  // horizontal stage
  logic                              h_step;
  logic [HALF-1:0]                   h_output;
  logic [1:0][HALF-1:0]              h_mirror;
  logic [1:0][HALF-1:0]              h_half;
  logic [1:0][HALF-1:0]              h_whole;
  logic [1:0]                        h_lists;
  logic                              h_wide;
  logic                              h_line_wide;
  logic [1:0]                        h_slot;
  logic [3:0]                        h_split;
  logic [3:0]                        h_column;
  logic [3:0]                        h_row_a;
  logic [3:0]                        h_row_b;
  logic signed [15:0]                h_sample [2][HALF];
  logic                              h_clock;

  // vertical stage
  logic signed [15:0]                line [2][LINE];
  logic [1:0]                        line_clock;
  logic signed [23:0]                vertical_left [2][HALF];
  logic signed [23:0]                vertical_right [2][HALF];
  logic                              v_step;
  logic [HALF-1:0]                   v_output;
  logic [1:0]                        v_lists;
  logic                              v_wide;
  logic [1:0]                        v_slot;
  logic [3:0]                        v_split;
  logic [3:0]                        v_column;
  logic [3:0]                        v_row_a;
  logic [3:0]                        v_row_b;
  logic signed [23:0]                v_left [2][HALF];
  logic signed [23:0]                v_right [2][HALF];
  logic signed [16:0]                v_sample [2][HALF];
  logic                              v_clock;

  // averaging stage
  logic [HALF-1:0][7:0]              combined;
  logic                              c_clock;

  // current row, shifted by one step of lanes or reloaded from the next row
  for (genvar list = 0; list < 2; list++) begin : g_current
    mme_clkgate u_current_gate (
      .clk     (clk),
      .enable  (step),
      .scan_en (scan_en),
      .gclk    (current_clock[list])
    );

    logic [183:0] pixels;

    always_ff @(posedge current_clock[list]) begin
      if (step_consume) begin
        pixels <= row_data[list][8*HALF +: 184];
      end else begin
        pixels <= pixels >> (8 * HALF);
      end
    end

    assign current[list] = pixels;
  end

  // the three-quarter filter is the quarter filter on mirrored taps, and the
  // half filter is symmetric, so both take the mirrored order
  always_comb begin
    for (int list = 0; list < 2; list++) begin
      for (int lane = 0; lane < HALF; lane++) begin
        logic [63:0] pixels;
        pixels = step_from_a[lane] ? current[list][8*lane +: 64] : row_data[list][8*lane +: 64];
        for (int k = 0; k < 8; k++) begin
          window[list][lane][8*k +: 8] = step_fraction_x[list][lane][1] ? pixels[8*(7-k) +: 8] : pixels[8*k +: 8];
        end
      end
    end
  end

  mme_clkgate u_w_gate (
    .clk     (clk),
    .enable  (step),
    .scan_en (scan_en),
    .gclk    (w_clock)
  );

  always_ff @(posedge w_clock) begin
    w_taps <= window;
    for (int list = 0; list < 2; list++) begin
      for (int lane = 0; lane < HALF; lane++) begin
        w_half[list][lane] <= step_fraction_x[list][lane] == 2'd2;
        w_whole[list][lane] <= step_fraction_x[list][lane] == 2'd0;
      end
    end
    w_fraction_y <= step_fraction_y;
    w_lists <= step_lists;
    w_wide <= step_wide;
    w_line_wide <= step_line_wide;
    w_slot <= step_slot;
    w_split <= step_split;
    w_column <= step_column;
    w_row_a <= step_row_a;
    w_row_b <= step_row_b;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_step <= 1'b0;
      w_output <= '0;
    end else begin
      w_step <= step;
      w_output <= step_output;
    end
  end

  // horizontal filters
  for (genvar list = 0; list < 2; list++) begin : g_horizontal
    for (genvar lane = 0; lane < HALF; lane++) begin : g_lane
      mme_hfilter u_filter (
        .taps   (w_taps[list][lane]),
        .half   (w_half[list][lane]),
        .whole  (w_whole[list][lane]),
        .sample (horizontal[list][lane])
      );
    end
  end

  mme_clkgate u_h_gate (
    .clk     (clk),
    .enable  (w_step),
    .scan_en (scan_en),
    .gclk    (h_clock)
  );

  always_ff @(posedge h_clock) begin
    h_sample <= horizontal;
    for (int list = 0; list < 2; list++) begin
      for (int lane = 0; lane < HALF; lane++) begin
        h_mirror[list][lane] <= w_output[lane] && w_fraction_y[list][1];
        h_half[list][lane] <= w_output[lane] && w_fraction_y[list] == 2'd2;
        h_whole[list][lane] <= w_output[lane] && w_fraction_y[list] == 2'd0;
      end
    end
    h_lists <= w_lists;
    h_wide <= w_wide;
    h_line_wide <= w_line_wide;
    h_slot <= w_slot;
    h_split <= w_split;
    h_column <= w_column;
    h_row_a <= w_row_a;
    h_row_b <= w_row_b;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h_step <= 1'b0;
      h_output <= '0;
    end else begin
      h_step <= w_step;
      h_output <= w_output;
    end
  end

  // line buffer in stream order, line[m] is the sample m + 1 places before lane 0.
  // an 8-wide block keeps its rows in the upper half of each 16-entry segment, so a
  // row above sits at the same place for both widths and the taps need no select
  for (genvar list = 0; list < 2; list++) begin : g_line
    mme_clkgate u_line_gate (
      .clk     (clk),
      .enable  (h_step),
      .scan_en (scan_en),
      .gclk    (line_clock[list])
    );

    logic signed [15:0] samples [LINE];

    always_ff @(posedge line_clock[list]) begin
      for (int m = 0; m < LINE; m++) begin
        if (!h_line_wide && m % 16 >= 8 && m % 16 < 8 + HALF) begin
          if (m < 16) begin
            samples[m] <= h_sample[list][HALF-1-(m-8)];
          end else begin
            samples[m] <= samples[m-8-HALF];
          end
        end else if (m < HALF) begin
          samples[m] <= h_sample[list][HALF-1-m];
        end else begin
          samples[m] <= samples[m-HALF];
        end
      end
    end

    assign line[list] = samples;

    for (genvar lane = 0; lane < HALF; lane++) begin : g_lane
      logic signed [15:0] column [8];

      always_comb begin
        column[7] = h_sample[list][lane];
        for (int k = 1; k < 8; k++) begin
          column[7-k] = line[list][16*k - lane - 1];
        end
      end

      mme_vfilter u_filter (
        .samples (column),
        .mirror  (h_mirror[list][lane]),
        .half    (h_half[list][lane]),
        .whole   (h_whole[list][lane]),
        .left    (vertical_left[list][lane]),
        .right   (vertical_right[list][lane])
      );
    end
  end

  mme_clkgate u_v_gate (
    .clk     (clk),
    .enable  (h_step),
    .scan_en (scan_en),
    .gclk    (v_clock)
  );

  always_ff @(posedge v_clock) begin
    v_left <= vertical_left;
    v_right <= vertical_right;
    v_lists <= h_lists;
    v_wide <= h_wide;
    v_slot <= h_slot;
    v_split <= h_split;
    v_column <= h_column;
    v_row_a <= h_row_a;
    v_row_b <= h_row_b;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      v_step <= 1'b0;
      v_output <= '0;
    end else begin
      v_step <= h_step;
      v_output <= h_output;
    end
  end

  always_comb begin
    for (int list = 0; list < 2; list++) begin
      for (int lane = 0; lane < HALF; lane++) begin
        logic signed [23:0] total;
        total = v_left[list][lane] + v_right[list][lane];
        v_sample[list][lane] = 17'(total >>> 6);
      end
    end
  end

  // uni-prediction rounding or bi-prediction average
  always_comb begin
    for (int lane = 0; lane < HALF; lane++) begin
      logic signed [17:0] total;
      logic signed [17:0] scaled;
      if (v_lists == 2'b11) begin
        total = 18'(v_sample[0][lane]) + 18'(v_sample[1][lane]) + 18'sd64;
        scaled = total >>> 7;
      end else begin
        total = 18'(v_lists[1] ? v_sample[1][lane] : v_sample[0][lane]) + 18'sd32;
        scaled = total >>> 6;
      end
      if (scaled < 0) begin
        combined[lane] = 8'd0;
      end else if (scaled > 18'sd255) begin
        combined[lane] = 8'd255;
      end else begin
        combined[lane] = scaled[7:0];
      end
    end
  end

  mme_clkgate u_c_gate (
    .clk     (clk),
    .enable  (v_step),
    .scan_en (scan_en),
    .gclk    (c_clock)
  );

  always_ff @(posedge c_clock) begin
    pred <= combined;
    pred_wide <= v_wide;
    pred_slot <= v_slot;
    pred_split <= v_split;
    pred_column <= v_column;
    pred_row_a <= v_row_a;
    pred_row_b <= v_row_b;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pred_valid <= '0;
    end else begin
      pred_valid <= v_output;
    end
  end

endmodule
