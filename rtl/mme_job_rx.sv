module mme_job_rx
  import mme_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // beats from the pin registers
  input  logic                                beat_valid,
  input  logic                                beat_last,
  input  logic [JOB_W-1:0]                    beat_data,
  output logic                                slot_free,

  // held packet
  output logic                                packet_held,
  input  logic                                job_start,

  // header of the held packet
  output logic                                slice_b,
  output logic                                tmvp,
  output logic                                low_delay,
  output logic                                col_from_l0,
  output logic [1:0]                          num_ref_l0,
  output logic [1:0]                          num_ref_l1,
  output logic [1:0]                          cache_ref_l0,
  output logic [1:0]                          cache_ref_l1,
  output logic [3:0][7:0]                     poc_delta_l0,
  output logic [3:0][7:0]                     poc_delta_l1,

  // records of the held packet
  output logic [JOB_SPATIAL-1:0]              spatial_avail,
  output motion_t [JOB_SPATIAL-1:0]           spatial_motion,
  output logic [JOB_COL-1:0]                  col_avail,
  output motion_t [JOB_COL-1:0]               col_motion,
  output logic [JOB_COL-1:0][7:0]             col_delta_l0,
  output logic [JOB_COL-1:0][7:0]             col_delta_l1,

  // running job
  output logic [2:0]                          run_part,
  output logic [8:0]                          run_region_x,
  output logic [8:0]                          run_region_y,
  output logic [15:0]                         run_lambda,
  output logic [JOB_SRC_BEATS-1:0][JOB_W-1:0] source_rows
);

  // checks wait for six clock edges in reset, since registers can power up at any value
  logic [2:0] check_edges = 3'd0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1 && check_edges != 3'd6)
      check_edges <= check_edges + 3'd1;
  end

  localparam int HEADER_W = 113;
  localparam int FIRST_SOURCE = 1;
  localparam int FIRST_SPATIAL = FIRST_SOURCE + JOB_SRC_BEATS;
  localparam int FIRST_COL = FIRST_SPATIAL + JOB_SPATIAL;

  logic [4:0] beat_index;

  // framing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_index <= '0;
      packet_held <= 1'b0;
    end else begin
      if (beat_valid) begin
        beat_index <= beat_last ? 5'd0 : beat_index + 5'd1;
      end
      if (beat_valid && beat_last) begin
        packet_held <= 1'b1;
      end else if (job_start) begin
        packet_held <= 1'b0;
      end
    end
  end

  assign slot_free = !packet_held && beat_index == 5'd0 && !beat_valid;

  // header
  logic               header_enable;
  logic               header_clk;
  logic [HEADER_W-1:0] header;

  assign header_enable = beat_valid && beat_index == 5'd0;

  mme_clkgate u_header_gate (
    .clk     (clk),
    .enable  (header_enable),
    .scan_en (scan_en),
    .gclk    (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header <= beat_data[HEADER_W-1:0];
  end

  assign slice_b = header[21];
  assign tmvp = header[22];
  assign low_delay = header[23];
  assign col_from_l0 = header[24];
  assign num_ref_l0 = header[26:25];
  assign num_ref_l1 = header[28:27];
  assign cache_ref_l0 = header[30:29];
  assign cache_ref_l1 = header[32:31];
  assign poc_delta_l0 = header[80:49];
  assign poc_delta_l1 = header[112:81];

  // running header
  logic        run_header_clk;
  logic [36:0] run_header;

  mme_clkgate u_run_header_gate (
    .clk     (clk),
    .enable  (job_start),
    .scan_en (scan_en),
    .gclk    (run_header_clk)
  );

  always_ff @(posedge run_header_clk) begin
    run_header <= {header[48:33], header[20:0]};
  end

  assign run_part = run_header[2:0];
  assign run_region_x = run_header[11:3];
  assign run_region_y = run_header[20:12];
  assign run_lambda = run_header[36:21];

  // source rows, held and running
  for (genvar row = 0; row < JOB_SRC_BEATS; row++) begin : g_source
    logic             next_enable;
    logic             next_clk;
    logic             run_clk;
    logic [JOB_W-1:0] next_row;
    logic [JOB_W-1:0] run_row_inverted;

    assign next_enable = beat_valid && beat_index == 5'(FIRST_SOURCE + row);

    mme_clkgate u_next_gate (
      .clk     (clk),
      .enable  (next_enable),
      .scan_en (scan_en),
      .gclk    (next_clk)
    );

    always_ff @(posedge next_clk) begin
      next_row <= beat_data;
    end


    mme_clkgate u_run_gate (
      .clk     (clk),
      .enable  (job_start),
      .scan_en (scan_en),
      .gclk    (run_clk)
    );

    // the running copy holds the complement: the kit's flops have an inverted
    // output only, so this copy then needs no inverter on either side
    always_ff @(posedge run_clk) begin
      run_row_inverted <= ~next_row;
    end

    assign source_rows[row] = ~run_row_inverted;
  end

  // spatial records
  motion_t beat_motion;
  motion_t beat_masked;

  assign beat_motion = beat_data[70:1];

  // fields of an unused list are cleared here, so that equal motions have equal bits
  always_comb begin
    beat_masked = beat_motion;
    if (!beat_data[0] || !beat_motion.pred_l0) begin
      beat_masked.pred_l0 = 1'b0;
      beat_masked.ref_l0 = '0;
      beat_masked.mv_l0_x = '0;
      beat_masked.mv_l0_y = '0;
    end
    if (!beat_data[0] || !beat_motion.pred_l1) begin
      beat_masked.pred_l1 = 1'b0;
      beat_masked.ref_l1 = '0;
      beat_masked.mv_l1_x = '0;
      beat_masked.mv_l1_y = '0;
    end
  end

  for (genvar record = 0; record < JOB_SPATIAL; record++) begin : g_spatial
    logic    record_enable;
    logic    record_clk;
    logic    record_avail;
    motion_t record_motion;

    assign record_enable = beat_valid && beat_index == 5'(FIRST_SPATIAL + record);

    mme_clkgate u_gate (
      .clk     (clk),
      .enable  (record_enable),
      .scan_en (scan_en),
      .gclk    (record_clk)
    );

    always_ff @(posedge record_clk) begin
      record_avail <= beat_data[0];
      record_motion <= beat_masked;
    end

    assign spatial_avail[record] = record_avail;
    assign spatial_motion[record] = record_motion;
  end

  // collocated records
  for (genvar record = 0; record < JOB_COL; record++) begin : g_col
    logic        record_enable;
    logic        record_clk;
    logic        record_avail;
    logic [1:0]  record_pred;
    logic [63:0] record_vector;
    logic [15:0] record_delta;

    assign record_enable = beat_valid && beat_index == 5'(FIRST_COL + record);

    mme_clkgate u_gate (
      .clk     (clk),
      .enable  (record_enable),
      .scan_en (scan_en),
      .gclk    (record_clk)
    );

    always_ff @(posedge record_clk) begin
      record_avail <= beat_data[0];
      record_pred <= beat_data[70:69];
      record_vector <= beat_data[64:1];
      record_delta <= beat_data[86:71];
    end

    // the reference indices of a collocated record are never used
    always_comb begin
      col_motion[record] = '0;
      {col_motion[record].pred_l1, col_motion[record].pred_l0} = record_pred;
      {col_motion[record].mv_l1_y, col_motion[record].mv_l1_x, col_motion[record].mv_l0_y, col_motion[record].mv_l0_x} = record_vector;
    end

    assign col_avail[record] = record_avail;
    assign col_delta_l0[record] = record_delta[7:0];
    assign col_delta_l1[record] = record_delta[15:8];
  end

  // packet framing checks
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_edges != 3'd6) !beat_valid || beat_last == (beat_index == 5'(JOB_BEATS - 1)));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_edges != 3'd6) !(beat_valid && packet_held));

endmodule
