module mme_part
  import mme_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // job in
  input  logic                   job_valid,
  input  logic                   job_last,
  input  logic [JOB_W-1:0]       job_data,
  output logic                   job_ready,

  // reference fill in
  input  logic                   fill_valid,
  input  logic                   fill_last,
  input  logic                   fill_list,
  input  logic [2:0]             fill_col,
  input  logic [4:0]             fill_row,
  input  logic [FILL_W-1:0]      fill_data,
  output logic                   fill_start,
  output logic                   fill_free,

  // results out
  output logic                   res_valid,
  output logic                   res_last,
  output logic [RES_W-1:0]       res_data,
  input  logic                   res_ready,

  // memory test
  input  logic                   bist_start,
  output logic                   bist_done,
  output logic [BANKS-1:0]       bist_fail,

  // scan, stitched after synthesis
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [PART_CHAINS-1:0] scan_in,
  output logic [PART_CHAINS-1:0] scan_out
);

  // test_mode and scan_in are used once the chains are stitched
  logic unused_inputs;

  assign unused_inputs = ^{test_mode, scan_in};
  assign scan_out = '0;

  // input pin registers: clk, scan_en and test_mode are not registered, since a
  // registered scan enable would sit in a chain itself and capture during the shift
  logic               part_rst_n;
  logic               job_valid_pin;
  logic               job_last_pin;
  logic [JOB_W-1:0]   job_data_pin;
  logic               fill_valid_pin;
  logic               fill_last_pin;
  logic               fill_list_pin;
  logic [2:0]         fill_col_pin;
  logic [4:0]         fill_row_pin;
  logic [FILL_W-1:0]  fill_data_pin;
  logic               res_ready_pin;
  logic               bist_start_pin;

  always_ff @(posedge clk) begin
    part_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!part_rst_n) begin
      job_valid_pin <= 1'b0;
      fill_valid_pin <= 1'b0;
      res_ready_pin <= 1'b0;
      bist_start_pin <= 1'b0;
    end else begin
      job_valid_pin <= job_valid;
      fill_valid_pin <= fill_valid;
      res_ready_pin <= res_ready;
      bist_start_pin <= bist_start;
    end
  end

  always_ff @(posedge clk) begin
    job_last_pin <= job_last;
    job_data_pin <= job_data;
    fill_last_pin <= fill_last;
    fill_list_pin <= fill_list;
    fill_col_pin <= fill_col;
    fill_row_pin <= fill_row;
    fill_data_pin <= fill_data;
  end

  // job receiver
  logic                                slot_free;
  logic                                packet_held;
  logic                                job_start;
  logic                                slice_b;
  logic                                tmvp;
  logic                                low_delay;
  logic                                col_from_l0;
  logic [1:0]                          num_ref_l0;
  logic [1:0]                          num_ref_l1;
  logic [1:0]                          cache_ref_l0;
  logic [1:0]                          cache_ref_l1;
  logic [3:0][7:0]                     poc_delta_l0;
  logic [3:0][7:0]                     poc_delta_l1;
  logic [JOB_SPATIAL-1:0]              spatial_avail;
  motion_t [JOB_SPATIAL-1:0]           spatial_motion;
  logic [JOB_COL-1:0]                  col_avail;
  motion_t [JOB_COL-1:0]               col_motion;
  logic [JOB_COL-1:0][7:0]             col_delta_l0;
  logic [JOB_COL-1:0][7:0]             col_delta_l1;
  logic [2:0]                          run_part;
  logic [8:0]                          run_region_x;
  logic [8:0]                          run_region_y;
  logic [15:0]                         run_lambda;
  logic [JOB_SRC_BEATS-1:0][JOB_W-1:0] source_rows;

  mme_job_rx u_job_rx (
    .clk            (clk),
    .rst_n          (part_rst_n),
    .scan_en        (scan_en),
    .beat_valid     (job_valid_pin),
    .beat_last      (job_last_pin),
    .beat_data      (job_data_pin),
    .slot_free      (slot_free),
    .packet_held    (packet_held),
    .job_start      (job_start),
    .slice_b        (slice_b),
    .tmvp           (tmvp),
    .low_delay      (low_delay),
    .col_from_l0    (col_from_l0),
    .num_ref_l0     (num_ref_l0),
    .num_ref_l1     (num_ref_l1),
    .cache_ref_l0   (cache_ref_l0),
    .cache_ref_l1   (cache_ref_l1),
    .poc_delta_l0   (poc_delta_l0),
    .poc_delta_l1   (poc_delta_l1),
    .spatial_avail  (spatial_avail),
    .spatial_motion (spatial_motion),
    .col_avail      (col_avail),
    .col_motion     (col_motion),
    .col_delta_l0   (col_delta_l0),
    .col_delta_l1   (col_delta_l1),
    .run_part       (run_part),
    .run_region_x   (run_region_x),
    .run_region_y   (run_region_y),
    .run_lambda     (run_lambda),
    .source_rows    (source_rows)
  );

  // merge lists of the held packet
  logic                            lists_ready;
  logic                            list_write;
  logic [2:0]                      write_cu;
  logic [2:0]                      write_idx;
  motion_t                         write_motion;
  motion_t [3:0]                   list_head;
  motion_t [CUS-1:0][MAX_CAND-1:0] next_lists;

  mme_merge u_merge (
    .clk            (clk),
    .rst_n          (part_rst_n),
    .scan_en        (scan_en),
    .packet_held    (packet_held),
    .job_start      (job_start),
    .slice_b        (slice_b),
    .tmvp           (tmvp),
    .low_delay      (low_delay),
    .col_from_l0    (col_from_l0),
    .num_ref_l0     (num_ref_l0),
    .num_ref_l1     (num_ref_l1),
    .poc_delta_l0   (poc_delta_l0),
    .poc_delta_l1   (poc_delta_l1),
    .spatial_avail  (spatial_avail),
    .spatial_motion (spatial_motion),
    .col_avail      (col_avail),
    .col_motion     (col_motion),
    .col_delta_l0   (col_delta_l0),
    .col_delta_l1   (col_delta_l1),
    .lists_ready    (lists_ready),
    .list_write     (list_write),
    .write_cu       (write_cu),
    .write_idx      (write_idx),
    .write_motion   (write_motion),
    .list_head      (list_head),
    .lists          (next_lists)
  );

  // distinct motions and requests
  logic                 classify_busy;
  logic                 job_empty;
  logic                 eval_valid;
  logic                 eval_ready;
  logic                 eval_last;
  logic                 eval_shape16;
  logic [1:0]           eval_cu8;
  motion_t              eval_motion;
  logic [CUS-1:0]       eval_use;
  logic [CUS-1:0][2:0]  eval_idx;
  logic                 lookup_valid;
  logic [2:0]           lookup_cu;
  logic [2:0]           lookup_idx;
  motion_t              lookup_motion;

  mme_motions u_motions (
    .clk           (clk),
    .rst_n         (part_rst_n),
    .scan_en       (scan_en),
    .list_write    (list_write),
    .write_cu      (write_cu),
    .write_idx     (write_idx),
    .write_motion  (write_motion),
    .list_head     (list_head),
    .next_lists    (next_lists),
    .cache_ref_l0  (cache_ref_l0),
    .cache_ref_l1  (cache_ref_l1),
    .classify_busy (classify_busy),
    .job_start     (job_start),
    .job_empty     (job_empty),
    .eval_valid    (eval_valid),
    .eval_ready    (eval_ready),
    .eval_last     (eval_last),
    .eval_shape16  (eval_shape16),
    .eval_cu8      (eval_cu8),
    .eval_motion   (eval_motion),
    .eval_use      (eval_use),
    .eval_idx      (eval_idx),
    .lookup_valid  (lookup_valid),
    .lookup_cu     (lookup_cu),
    .lookup_idx    (lookup_idx),
    .lookup_motion (lookup_motion)
  );

  // datapath
  logic                       update_written;
  logic                       job_go;
  logic                       reads_done;
  logic                       job_done;
  logic [CUS-1:0][2:0]        best_idx;
  logic [CUS-1:0][COST_W-1:0] best_cost;
  logic                       eval_bist_done;
  logic [BANKS-1:0]           eval_bist_fail;

  mme_eval u_eval (
    .clk            (clk),
    .rst_n          (part_rst_n),
    .scan_en        (scan_en),
    .fill_valid     (fill_valid_pin),
    .fill_last      (fill_last_pin),
    .fill_list      (fill_list_pin),
    .fill_col       (fill_col_pin),
    .fill_row       (fill_row_pin),
    .fill_data      (fill_data_pin),
    .update_written (update_written),
    .job_go         (job_go),
    .job_empty      (job_empty),
    .job_region_x   (run_region_x),
    .job_region_y   (run_region_y),
    .job_lambda     (run_lambda),
    .src_rows       (source_rows),
    .eval_valid     (eval_valid),
    .eval_ready     (eval_ready),
    .eval_last      (eval_last),
    .eval_shape16   (eval_shape16),
    .eval_cu8       (eval_cu8),
    .eval_motion    (eval_motion),
    .eval_use       (eval_use),
    .eval_idx       (eval_idx),
    .reads_done     (reads_done),
    .job_done       (job_done),
    .best_idx       (best_idx),
    .best_cost      (best_cost),
    .bist_start     (bist_start_pin),
    .bist_done      (eval_bist_done),
    .bist_fail      (eval_bist_fail)
  );

  // result sender
  logic result_open;

  mme_result_tx u_result_tx (
    .clk           (clk),
    .rst_n         (part_rst_n),
    .scan_en       (scan_en),
    .job_done      (job_done),
    .best_idx      (best_idx),
    .best_cost     (best_cost),
    .run_part      (run_part),
    .run_region_x  (run_region_x),
    .run_region_y  (run_region_y),
    .result_open   (result_open),
    .lookup_valid  (lookup_valid),
    .lookup_cu     (lookup_cu),
    .lookup_idx    (lookup_idx),
    .lookup_motion (lookup_motion),
    .res_ready     (res_ready_pin),
    .res_valid     (res_valid),
    .res_last      (res_last),
    .res_data      (res_data)
  );

  // job start
  logic update_seen;
  logic running;
  logic start_ready;

  assign start_ready = packet_held && lists_ready && !classify_busy && update_seen && !running && !result_open;

  // job_start comes from a flop because it enables every running copy. Only
  // job_start itself clears start_ready, so the condition still holds a cycle
  // later. The running copies are loaded by job_start, so the datapath sees
  // job_go a cycle after it.
  always_ff @(posedge clk) begin
    if (!part_rst_n) begin
      update_seen <= 1'b0;
      running <= 1'b0;
      job_start <= 1'b0;
      job_go <= 1'b0;
    end else begin
      job_start <= start_ready && !job_start;
      update_seen <= update_written || (update_seen && !job_start);
      if (job_start) begin
        running <= 1'b1;
      end else if (job_done) begin
        running <= 1'b0;
      end
      job_go <= job_start;
    end
  end

  // output pin registers, the result pins are registered in u_result_tx
  always_ff @(posedge clk) begin
    if (!part_rst_n) begin
      job_ready <= 1'b0;
      fill_start <= 1'b0;
      fill_free <= 1'b0;
    end else begin
      job_ready <= slot_free;
      fill_start <= job_go;
      fill_free <= reads_done;
    end
  end

  always_ff @(posedge clk) begin
    bist_done <= eval_bist_done;
    bist_fail <= eval_bist_fail;
  end

  // fill_free once for every fill_start, and a job only on a written update
  logic free_owed;
  logic update_owed;

  always_ff @(posedge clk) begin
    if (!part_rst_n) begin
      free_owed <= 1'b0;
      update_owed <= 1'b0;
    end else begin
      if (fill_start) begin
        free_owed <= 1'b1;
      end else if (fill_free) begin
        free_owed <= 1'b0;
      end
      if (update_written) begin
        update_owed <= 1'b1;
      end else if (job_go) begin
        update_owed <= 1'b0;
      end
    end
  end

  // checks wait for six clock edges in reset, since registers can power up at any value
  logic [2:0] check_edges = 3'd0;

  always @(posedge clk) begin
    if (part_rst_n !== 1'b1 && check_edges != 3'd6)
      check_edges <= check_edges + 3'd1;
  end

  assert property (@(posedge clk) disable iff (part_rst_n !== 1'b1 || check_edges != 3'd6) !fill_free || free_owed);
  assert property (@(posedge clk) disable iff (part_rst_n !== 1'b1 || check_edges != 3'd6) !(fill_start && free_owed));
  assert property (@(posedge clk) disable iff (part_rst_n !== 1'b1 || check_edges != 3'd6) !job_go || update_owed);
  assert property (@(posedge clk) disable iff (part_rst_n !== 1'b1 || check_edges != 3'd6) !(update_written && update_owed));
  assert property (@(posedge clk) disable iff (part_rst_n !== 1'b1 || check_edges != 3'd6) !job_done || running);

endmodule
