module mme_temporal
  import mme_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // one vector component a cycle: list, record, component
  input  logic                      op_issue,
  input  logic [3:0]                op,

  input  logic                      slice_b,
  input  logic                      low_delay,
  input  logic                      col_from_l0,
  input  logic [7:0]                tb_l0,
  input  logic [7:0]                tb_l1,
  input  motion_t [JOB_COL-1:0]     col_motion,
  input  logic [JOB_COL-1:0][7:0]   col_delta_l0,
  input  logic [JOB_COL-1:0][7:0]   col_delta_l1,

  output motion_t [JOB_COL-1:0]     temporal_motion
);

  function automatic logic [14:0] reciprocal(input int distance);
    return 15'((16384 + distance / 2) / distance);
  endfunction

  function automatic logic [127:0][14:0] reciprocal_table();
    logic [127:0][14:0] table_value;
    for (int index = 0; index < 128; index++) begin
      table_value[index] = reciprocal(index == 0 ? 128 : index);
    end
    return table_value;
  endfunction

  localparam logic [127:0][14:0] RECIPROCAL = reciprocal_table();

  // a signed number times one 4-bit slice of another, signed for the top slice
  function automatic logic [11:0] slice_product12(input logic signed [7:0] value, input logic [3:0] bits, input logic top);
    logic signed [11:0] wide;
    logic signed [11:0] slice;
    wide = 12'(value);
    slice = top ? 12'($signed(bits)) : {8'd0, bits};
    return wide * slice;
  endfunction

  function automatic logic [16:0] slice_product17(input logic signed [12:0] value, input logic [3:0] bits, input logic top);
    logic signed [16:0] wide;
    logic signed [16:0] slice;
    wide = 17'(value);
    slice = top ? 17'($signed(bits)) : {13'd0, bits};
    return wide * slice;
  endfunction

  function automatic logic signed [28:0] vector_product(input logic [3:0][16:0] part);
    logic signed [28:0] sum;
    sum = '0;
    for (int slice = 0; slice < 4; slice++) begin
      sum = sum + (29'($signed(part[slice])) <<< (4 * slice));
    end
    return sum;
  endfunction

  // collocated vector and distances of the op
  logic [1:0]  op_record;
  logic        op_list;
  logic        op_component;
  logic        op_use_l1;

  assign op_component = op[0];
  assign op_record = op[2:1];
  assign op_list = op[3];

  always_comb begin
    if (col_motion[op_record].pred_l0 && col_motion[op_record].pred_l1) begin
      op_use_l1 = low_delay ? op_list : col_from_l0;
    end else begin
      op_use_l1 = col_motion[op_record].pred_l1;
    end
  end

  logic              stage1_valid;
  logic [3:0]        stage1_tag;
  logic signed [15:0] stage1_vector;
  logic signed [7:0]  stage1_td;
  logic signed [7:0]  stage1_tb;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= op_issue;
    end
  end

  always_ff @(posedge clk) begin
    stage1_tag <= {op_list, op_record, op_component};
    stage1_td <= op_use_l1 ? col_delta_l1[op_record] : col_delta_l0[op_record];
    stage1_tb <= op_list ? tb_l1 : tb_l0;
    case ({op_use_l1, op_component})
      2'b00: stage1_vector <= col_motion[op_record].mv_l0_x;
      2'b01: stage1_vector <= col_motion[op_record].mv_l0_y;
      2'b10: stage1_vector <= col_motion[op_record].mv_l1_x;
      default: stage1_vector <= col_motion[op_record].mv_l1_y;
    endcase
  end

  // distance reciprocal from the table
  logic [6:0]         td_magnitude;
  logic [14:0]        tx_magnitude;

  // a distance of 128 wraps to entry 0, which holds its value
  assign td_magnitude = stage1_td[7] ? 7'(-stage1_td) : 7'(stage1_td);
  assign tx_magnitude = RECIPROCAL[td_magnitude];

  logic               stage2_valid;
  logic [3:0]         stage2_tag;
  logic signed [15:0] stage2_vector;
  logic signed [7:0]  stage2_tb;
  logic signed [15:0] stage2_tx;
  logic               stage2_same;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_tag <= stage1_tag;
    stage2_vector <= stage1_vector;
    stage2_tb <= stage1_tb;
    stage2_tx <= stage1_td[7] ? -$signed({1'b0, tx_magnitude}) : $signed({1'b0, tx_magnitude});
    stage2_same <= stage1_td == stage1_tb;
  end

  // the products are taken as partial products of 4-bit slices, which are added a cycle later
  logic               stage3_valid;
  logic [3:0]         stage3_tag;
  logic signed [15:0] stage3_vector;
  logic [3:0][11:0]   stage3_part;
  logic               stage3_same;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage3_tag <= stage2_tag;
    stage3_vector <= stage2_vector;
    stage3_same <= stage2_same;
    for (int slice = 0; slice < 4; slice++) begin
      stage3_part[slice] <= slice_product12(stage2_tb, stage2_tx[4 * slice +: 4], slice == 3);
    end
  end

  // scale factor
  logic signed [23:0] product_sum;
  logic signed [17:0] factor_wide;
  logic signed [12:0] factor;

  always_comb begin
    product_sum = 24'sd32;
    for (int slice = 0; slice < 4; slice++) begin
      product_sum = product_sum + (24'($signed(stage3_part[slice])) <<< (4 * slice));
    end
  end

  assign factor_wide = 18'(product_sum >>> 6);

  always_comb begin
    if (factor_wide < -18'sd4096) begin
      factor = -13'sd4096;
    end else if (factor_wide > 18'sd4095) begin
      factor = 13'sd4095;
    end else begin
      factor = 13'(factor_wide);
    end
  end

  logic               stage4_valid;
  logic [3:0]         stage4_tag;
  logic signed [15:0] stage4_vector;
  logic signed [12:0] stage4_factor;
  logic               stage4_same;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage4_tag <= stage3_tag;
    stage4_vector <= stage3_vector;
    stage4_factor <= factor;
    stage4_same <= stage3_same;
  end

  // scaled vector
  logic               stage5_valid;
  logic [3:0]         stage5_tag;
  logic signed [15:0] stage5_vector;
  logic [3:0][16:0]   stage5_part;
  logic               stage5_negative;
  logic               stage5_same;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage5_valid <= 1'b0;
    end else begin
      stage5_valid <= stage4_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage5_tag <= stage4_tag;
    stage5_vector <= stage4_vector;
    stage5_same <= stage4_same;
    stage5_negative <= (stage4_factor[12] != stage4_vector[15]) && stage4_factor != '0 && stage4_vector != '0;
    for (int slice = 0; slice < 4; slice++) begin
      stage5_part[slice] <= slice_product17(stage4_factor, stage4_vector[4 * slice +: 4], slice == 3);
    end
  end

  logic               stage6_valid;
  logic [3:0]         stage6_tag;
  logic signed [15:0] stage6_vector;
  logic signed [28:0] stage6_rounding;
  logic               stage6_same;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage6_valid <= 1'b0;
    end else begin
      stage6_valid <= stage5_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage6_tag <= stage5_tag;
    stage6_vector <= stage5_vector;
    stage6_same <= stage5_same;
    stage6_rounding <= vector_product(stage5_part) + (stage5_negative ? 29'sd128 : 29'sd127);
  end

  // sign(p) * ((|p| + 127) >> 8) is the same as (p + 127 + (p < 0)) >>> 8
  logic signed [20:0] rounded;
  logic signed [15:0] scaled;

  assign rounded = 21'(stage6_rounding >>> 8);

  always_comb begin
    if (stage6_same) begin
      scaled = stage6_vector;
    end else if (rounded < -21'sd32768) begin
      scaled = -16'sd32768;
    end else if (rounded > 21'sd32767) begin
      scaled = 16'sd32767;
    end else begin
      scaled = 16'(rounded);
    end
  end

  logic [JOB_COL-1:0][1:0][1:0][15:0] temporal_vector;

  for (genvar index = 0; index < 16; index++) begin : g_temporal
    logic        component_enable;
    logic        component_clk;
    logic [15:0] component;

    assign component_enable = stage6_valid && stage6_tag == 4'(index);

    mme_clkgate u_gate (
      .clk     (clk),
      .enable  (component_enable),
      .scan_en (scan_en),
      .gclk    (component_clk)
    );

    always_ff @(posedge component_clk) begin
      component <= scaled;
    end

    assign temporal_vector[(index >> 1) & 3][index >> 3][index & 1] = component;
  end

  always_comb begin
    for (int record = 0; record < JOB_COL; record++) begin
      temporal_motion[record] = '0;
      temporal_motion[record].pred_l0 = 1'b1;
      temporal_motion[record].mv_l0_x = temporal_vector[record][0][0];
      temporal_motion[record].mv_l0_y = temporal_vector[record][0][1];
      if (slice_b) begin
        temporal_motion[record].pred_l1 = 1'b1;
        temporal_motion[record].mv_l1_x = temporal_vector[record][1][0];
        temporal_motion[record].mv_l1_y = temporal_vector[record][1][1];
      end
    end
  end

endmodule
