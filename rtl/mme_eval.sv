module mme_eval
  import mme_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // fill beat, registered once at the partition pin
  input  logic                       fill_valid,
  input  logic                       fill_last,
  input  logic                       fill_list,
  input  logic [2:0]                 fill_col,
  input  logic [4:0]                 fill_row,
  input  logic [FILL_W-1:0]          fill_data,
  output logic                       update_written,

  // job
  input  logic                       job_go,
  input  logic                       job_empty,
  // the cache ring wraps, so only the low bits of the region take part
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]                 job_region_x,
  input  logic [8:0]                 job_region_y,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]                job_lambda,
  input  logic [15:0][127:0]         src_rows,

  // evaluation requests
  input  logic                       eval_valid,
  output logic                       eval_ready,
  input  logic                       eval_last,
  input  logic                       eval_shape16,
  input  logic [1:0]                 eval_cu8,
  input  motion_t                    eval_motion,
  input  logic [4:0]                 eval_use,
  input  logic [4:0][2:0]            eval_idx,
  output logic                       reads_done,
  output logic                       job_done,
  output logic [CUS-1:0][2:0]        best_idx,
  output logic [CUS-1:0][COST_W-1:0] best_cost,

  // memory test
  input  logic                       bist_start,
  output logic                       bist_done,
  output logic [BANKS-1:0]           bist_fail
);

  // checks wait for six clock edges in reset, since registers can power up at any value
  logic [2:0] check_edges = 3'd0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1 && check_edges != 3'd6)
      check_edges <= check_edges + 3'd1;
  end

  localparam int HALF = LANES / 2;

  // evaluation table
  logic [3:0]                 slot_shape16;
  logic [3:0][1:0]            slot_cu8;
  logic [3:0][4:0]            slot_use;
  logic [3:0][4:0][2:0]       slot_idx;
  logic                       retire;
  logic                       job_reading;
  logic [2:0]                 region_column;

  // cache
  logic [1:0]                 write_busy;
  logic                       write_valid;
  logic [2:0]                 write_col;
  logic                       read_valid;
  logic [1:0]                 read_lists;
  logic [1:0][5:0]            read_row;
  logic [1:0][6:0]            read_x;
  logic [2:0]                 read_offset;
  logic                       read_wide;
  logic [1:0][231:0]          row_data;

  // lane steps
  logic                       step;
  logic                       step_consume;
  logic [HALF-1:0]            step_from_a;
  logic [HALF-1:0]            step_output;
  logic [1:0][HALF-1:0][1:0]  step_fraction_x;
  logic [1:0][1:0]            step_fraction_y;
  logic [1:0]                 step_lists;
  logic                       step_wide;
  logic                       step_line_wide;
  logic [1:0]                 step_slot;
  logic [3:0]                 step_split;
  logic [3:0]                 step_column;
  logic [3:0]                 step_row_a;
  logic [3:0]                 step_row_b;

  // predicted samples
  logic [HALF-1:0]            pred_valid;
  logic [HALF-1:0][7:0]       pred;
  logic                       pred_wide;
  logic [1:0]                 pred_slot;
  logic [3:0]                 pred_split;
  logic [3:0]                 pred_column;
  logic [3:0]                 pred_row_a;
  logic [3:0]                 pred_row_b;

  // blocks
  logic                       block_valid;
  logic [15:0]                block_satd;
  logic [1:0]                 block_slot;
  logic [1:0]                 block_band;
  logic [1:0]                 block_column;

  // memory test
  logic                       bist_mode;
  logic                       bist_enable;
  logic                       bist_write;
  logic [7:0]                 bist_address;
  logic                       bist_data;
  logic                       bist_check;
  logic                       bist_expect;
  logic [BANKS-1:0]           bist_mismatch;

  mme_seq u_seq (
    .clk               (clk),
    .rst_n             (rst_n),
    .job_go            (job_go),
    .job_empty         (job_empty),
    .job_region_x      (job_region_x[2:0]),
    .job_region_y      (job_region_y[1:0]),
    .reads_done        (reads_done),
    .job_done          (job_done),
    .job_reading       (job_reading),
    .region_column     (region_column),
    .eval_valid        (eval_valid),
    .eval_ready        (eval_ready),
    .eval_last         (eval_last),
    .eval_shape16      (eval_shape16),
    .eval_cu8          (eval_cu8),
    .eval_motion       (eval_motion),
    .eval_use          (eval_use),
    .eval_idx          (eval_idx),
    .slot_shape16      (slot_shape16),
    .slot_cu8          (slot_cu8),
    .slot_use          (slot_use),
    .slot_idx          (slot_idx),
    .retire            (retire),
    .write_busy        (write_busy),
    .read_valid        (read_valid),
    .read_lists        (read_lists),
    .read_row          (read_row),
    .read_x            (read_x),
    .read_offset       (read_offset),
    .read_wide         (read_wide),
    .step              (step),
    .step_consume      (step_consume),
    .step_from_a       (step_from_a),
    .step_output       (step_output),
    .step_fraction_x   (step_fraction_x),
    .step_fraction_y   (step_fraction_y),
    .step_lists        (step_lists),
    .step_wide         (step_wide),
    .step_line_wide    (step_line_wide),
    .step_slot         (step_slot),
    .step_split        (step_split),
    .step_column       (step_column),
    .step_row_a        (step_row_a),
    .step_row_b        (step_row_b)
  );

  mme_refcache u_refcache (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .fill_valid     (fill_valid),
    .fill_last      (fill_last),
    .fill_list      (fill_list),
    .fill_col       (fill_col),
    .fill_row       (fill_row),
    .fill_data      (fill_data),
    .write_busy     (write_busy),
    .write_valid    (write_valid),
    .write_col      (write_col),
    .update_written (update_written),
    .read_valid     (read_valid),
    .read_lists     (read_lists),
    .read_row       (read_row),
    .read_x         (read_x),
    .read_offset    (read_offset),
    .read_wide      (read_wide),
    .row_data       (row_data),
    .bist_mode      (bist_mode),
    .bist_enable    (bist_enable),
    .bist_write     (bist_write),
    .bist_address   (bist_address),
    .bist_data      (bist_data),
    .bist_check     (bist_check),
    .bist_expect    (bist_expect),
    .bist_mismatch  (bist_mismatch)
  );

  mme_interp u_interp (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .step              (step),
    .step_consume      (step_consume),
    .step_from_a       (step_from_a),
    .step_output       (step_output),
    .step_fraction_x   (step_fraction_x),
    .step_fraction_y   (step_fraction_y),
    .step_lists        (step_lists),
    .step_wide         (step_wide),
    .step_line_wide    (step_line_wide),
    .step_slot         (step_slot),
    .step_split        (step_split),
    .step_column       (step_column),
    .step_row_a        (step_row_a),
    .step_row_b        (step_row_b),
    .row_data          (row_data),
    .pred_valid        (pred_valid),
    .pred              (pred),
    .pred_wide         (pred_wide),
    .pred_slot         (pred_slot),
    .pred_split        (pred_split),
    .pred_column       (pred_column),
    .pred_row_a        (pred_row_a),
    .pred_row_b        (pred_row_b)
  );

  mme_satd u_satd (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .pred_valid   (pred_valid),
    .pred         (pred),
    .pred_wide    (pred_wide),
    .pred_slot    (pred_slot),
    .pred_split   (pred_split),
    .pred_column  (pred_column),
    .pred_row_a   (pred_row_a),
    .pred_row_b   (pred_row_b),
    .src_rows     (src_rows),
    .slot_shape16 (slot_shape16),
    .slot_cu8     (slot_cu8),
    .block_valid  (block_valid),
    .block_satd   (block_satd),
    .block_slot   (block_slot),
    .block_band   (block_band),
    .block_column (block_column)
  );

  mme_cost u_cost (
    .clk          (clk),
    .rst_n        (rst_n),
    .job_go       (job_go),
    .job_lambda   (job_lambda),
    .block_valid  (block_valid),
    .block_satd   (block_satd),
    .block_slot   (block_slot),
    .block_band   (block_band),
    .block_column (block_column),
    .slot_shape16 (slot_shape16),
    .slot_cu8     (slot_cu8),
    .slot_use     (slot_use),
    .slot_idx     (slot_idx),
    .retire       (retire),
    .best_idx     (best_idx),
    .best_cost    (best_cost)
  );

  mme_bist u_bist (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (bist_start),
    .done          (bist_done),
    .fail          (bist_fail),
    .bist_mode     (bist_mode),
    .bist_enable   (bist_enable),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch)
  );

  always_ff @(posedge clk) begin
    if (rst_n && check_edges == 3'd6) begin
      // lanes split evenly between the lists
      assert (LANES % 2 == 0 && LANES >= 4 && LANES <= 12);

      // no fill write lands in the running window before the last read of the job
      if (write_valid && job_reading) begin
        assert (write_col == region_column + 3'd4);
      end
    end
  end

endmodule
