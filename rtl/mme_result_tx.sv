module mme_result_tx
  import mme_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // result of the running job
  input  logic                      job_done,
  input  logic [CUS-1:0][2:0]       best_idx,
  input  logic [CUS-1:0][COST_W-1:0] best_cost,
  input  logic [2:0]                run_part,
  input  logic [8:0]                run_region_x,
  input  logic [8:0]                run_region_y,
  output logic                      result_open,

  // list read
  output logic                      lookup_valid,
  output logic [2:0]                lookup_cu,
  output logic [2:0]                lookup_idx,
  input  motion_t                   lookup_motion,

  // result pins, res_ready already registered
  input  logic                      res_ready,
  output logic                      res_valid,
  output logic                      res_last,
  output logic [RES_W-1:0]          res_data
);

  localparam int CU_W = 3 + COST_W + $bits(motion_t);

  logic       holding;
  logic       capturing;
  logic [2:0] capture_cu;
  logic [3:0] beat;
  logic       shown;

  // capture, one cu a cycle through the list read
  logic [2:0] first_idx;
  logic [2:0] following_idx;

  assign lookup_valid = capturing;
  assign lookup_cu = capture_cu;
  assign first_idx = best_idx[0];

  always_comb begin
    following_idx = '0;
    for (int unit = 1; unit < CUS; unit++) begin
      if (capture_cu == 3'(unit - 1)) begin
        following_idx = best_idx[unit];
      end
    end
  end

  always_ff @(posedge clk) begin
    lookup_idx <= capturing ? following_idx : first_idx;
  end

  logic [COST_W-1:0] capture_cost;

  always_comb begin
    capture_cost = '0;
    for (int unit = 0; unit < CUS; unit++) begin
      if (capture_cu == 3'(unit)) begin
        capture_cost = best_cost[unit];
      end
    end
  end

  logic [CUS-1:0][CU_W-1:0] held_cu;
  logic [20:0]              held_position;

  for (genvar unit = 0; unit < CUS; unit++) begin : g_hold
    logic            hold_enable;
    logic            hold_clk;
    logic [CU_W-1:0] hold_value;

    assign hold_enable = capturing && capture_cu == 3'(unit);

    mme_clkgate u_gate (
      .clk     (clk),
      .enable  (hold_enable),
      .scan_en (scan_en),
      .gclk    (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold_value <= {lookup_motion, lookup_idx, capture_cost};
    end

    assign held_cu[unit] = hold_value;
  end

  always_ff @(posedge clk) begin
    if (capturing && capture_cu == 3'd0) begin
      held_position <= {run_part, run_region_y, run_region_x};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_open <= 1'b0;
      capturing <= 1'b0;
      capture_cu <= '0;
    end else begin
      if (job_done) begin
        result_open <= 1'b1;
      end else if (capturing && capture_cu == 3'(CUS - 1)) begin
        result_open <= 1'b0;
      end
      if (result_open && !holding && !capturing) begin
        capturing <= 1'b1;
        capture_cu <= '0;
      end else if (capturing) begin
        capture_cu <= capture_cu + 3'd1;
        if (capture_cu == 3'(CUS - 1)) begin
          capturing <= 1'b0;
        end
      end
    end
  end

  // beats
  function automatic logic [RES_W-1:0] beat_value(input logic [3:0] index, input logic [CUS-1:0][CU_W-1:0] cu_value, input logic [20:0] position);
    logic [RES_W-1:0] value;
    motion_t          motion;
    logic [2:0]       idx;
    logic [COST_W-1:0] cost;
    value = '0;
    if (index == 4'd0) begin
      value[20:0] = position;
    end
    for (int unit = 0; unit < CUS; unit++) begin
      {motion, idx, cost} = cu_value[unit];
      if (index == 4'(2 * unit + 1)) begin
        value[32:0] = {motion.ref_l1, motion.ref_l0, motion.pred_l1, motion.pred_l0, idx, cost};
      end
      if (index == 4'(2 * unit + 2)) begin
        value = {motion.mv_l1_y, motion.mv_l1_x, motion.mv_l0_y, motion.mv_l0_x};
      end
    end
    return value;
  endfunction

  // a beat is shown for one cycle and then held back for one, because the
  // registered res_ready tells only a cycle later whether it was taken
  logic       taken;
  logic       show;
  logic [3:0] show_beat;

  assign taken = shown && res_ready;

  always_comb begin
    show = 1'b0;
    show_beat = beat;
    if (shown) begin
      if (taken) begin
        show = beat != 4'(RES_BEATS - 1);
        show_beat = beat + 4'd1;
      end else begin
        show = 1'b1;
      end
    end else if (holding && !res_valid) begin
      show = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holding <= 1'b0;
      beat <= '0;
      shown <= 1'b0;
      res_valid <= 1'b0;
      res_last <= 1'b0;
    end else begin
      shown <= res_valid;
      if (capturing && capture_cu == 3'(CUS - 1)) begin
        holding <= 1'b1;
        beat <= '0;
      end else if (taken && beat == 4'(RES_BEATS - 1)) begin
        holding <= 1'b0;
      end else begin
        beat <= show_beat;
      end
      res_valid <= show && !res_valid;
      res_last <= show && !res_valid && show_beat == 4'(RES_BEATS - 1);
    end
  end

  always_ff @(posedge clk) begin
    if (show && !res_valid) begin
      res_data <= beat_value(show_beat, held_cu, held_position);
    end
  end

endmodule
