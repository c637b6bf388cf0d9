module mme_cost
  import mme_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       job_go,
  input  logic [15:0]                job_lambda,

  // 4x4 block results
  input  logic                       block_valid,
  input  logic [15:0]                block_satd,
  input  logic [1:0]                 block_slot,
  input  logic [1:0]                 block_band,
  input  logic [1:0]                 block_column,

  // evaluation table
  input  logic [3:0]                 slot_shape16,
  input  logic [3:0][1:0]            slot_cu8,
  input  logic [3:0][4:0]            slot_use,
  input  logic [3:0][4:0][2:0]       slot_idx,
  output logic                       retire,

  output logic [CUS-1:0][2:0]        best_idx,
  output logic [CUS-1:0][COST_W-1:0] best_cost
);

  logic [15:0]                 lambda;
  logic [17:0]                 lambda_triple;

  // block decode
  logic                        wide;
  logic [2:0]                  quadrant;
  logic [CUS-1:0]              hit;
  logic [CUS-1:0]              first;
  logic [CUS-1:0]              last;

  logic                        c_valid;
  logic                        c_end;
  logic [15:0]                 c_satd;
  logic [CUS-1:0]              c_hit;
  logic [CUS-1:0]              c_first;
  logic [CUS-1:0]              c_last;
  logic [CUS-1:0][2:0]         c_idx;

  // a cost stays below 2^20, so the sums are 20 bits and all ones stands for none
  localparam int SUM_W = 20;

  logic [CUS-1:0][SUM_W-1:0]   accumulator;
  logic [CUS-1:0][SUM_W-1:0]   best_sum;
  logic [CUS-1:0]              best_found;

  always_ff @(posedge clk) begin
    if (job_go) begin
      lambda <= job_lambda;
      lambda_triple <= {2'b00, job_lambda} + {1'b0, job_lambda, 1'b0};
    end
  end

  // cus of a block: the 16x16 cu and its quadrant, or the one 8x8 cu
  assign wide = slot_shape16[block_slot];
  assign quadrant = wide ? 3'd1 + {1'b0, block_band[1], block_column[1]}
                         : 3'd1 + {1'b0, slot_cu8[block_slot]};

  always_comb begin
    hit = '0;
    first = '0;
    last = '0;
    hit[quadrant] = slot_use[block_slot][quadrant];
    if (wide) begin
      hit[0] = slot_use[block_slot][0];
      first[0] = block_band == 2'd0 && block_column == 2'd0;
      last[0] = block_band == 2'd3 && block_column == 2'd3;
      first[quadrant] = !block_band[0] && !block_column[0];
      last[quadrant] = block_band[0] && block_column[0];
    end else begin
      first[quadrant] = block_band == 2'd0 && block_column == 2'd0;
      last[quadrant] = block_band == 2'd1 && block_column == 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (block_valid) begin
      c_satd <= block_satd;
      c_hit <= hit;
      c_first <= first;
      c_last <= last;
      c_idx <= slot_idx[block_slot];
      c_end <= wide ? (block_band == 2'd3 && block_column == 2'd3)
                    : (block_band == 2'd1 && block_column == 2'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= block_valid;
    end
  end

  assign retire = c_valid && c_end;

  // accumulate and compare, one block a cycle
  for (genvar cu = 0; cu < CUS; cu++) begin : g_cu
    logic [SUM_W-1:0] rate;
    logic [SUM_W-1:0] base;
    logic [SUM_W-1:0] total;
    logic             better;

    always_comb begin
      case (c_idx[cu])
        3'd0: rate = SUM_W'(lambda);
        3'd1: rate = SUM_W'({lambda, 1'b0});
        3'd2: rate = SUM_W'(lambda_triple);
        default: rate = SUM_W'({lambda, 2'b00});
      endcase
    end

    assign base = c_first[cu] ? rate : accumulator[cu];
    assign total = base + SUM_W'(c_satd);
    assign better = !best_found[cu] || total < best_sum[cu] || (total == best_sum[cu] && c_idx[cu] < best_idx[cu]);

    always_ff @(posedge clk) begin
      if (c_valid && c_hit[cu]) begin
        accumulator[cu] <= total;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || job_go) begin
        best_found[cu] <= 1'b0;
        best_sum[cu] <= '0;
        best_idx[cu] <= 3'd0;
      end else if (c_valid && c_hit[cu] && c_last[cu] && better) begin
        best_found[cu] <= 1'b1;
        best_sum[cu] <= total;
        best_idx[cu] <= c_idx[cu];
      end
    end

    assign best_cost[cu] = best_found[cu] ? COST_W'(best_sum[cu]) : COST_MAX;
  end

endmodule
