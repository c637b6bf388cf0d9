module mme_seq
  import mme_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // job
  input  logic                 job_go,
  input  logic                 job_empty,
  input  logic [2:0]           job_region_x,
  input  logic [1:0]           job_region_y,
  output logic                 reads_done,
  output logic                 job_done,
  output logic                 job_reading,
  output logic [2:0]           region_column,

  // evaluation requests
  input  logic                 eval_valid,
  output logic                 eval_ready,
  input  logic                 eval_last,
  input  logic                 eval_shape16,
  input  logic [1:0]           eval_cu8,
  /* verilator lint_off UNUSEDSIGNAL */
  input  motion_t              eval_motion,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [4:0]           eval_use,
  input  logic [4:0][2:0]      eval_idx,

  // evaluation table, freed by the cost unit
  output logic [3:0]           slot_shape16,
  output logic [3:0][1:0]      slot_cu8,
  output logic [3:0][4:0]      slot_use,
  output logic [3:0][4:0][2:0] slot_idx,
  input  logic                 retire,

  // row reads
  input  logic [1:0]           write_busy,
  output logic                 read_valid,
  output logic [1:0]           read_lists,
  output logic [1:0][5:0]      read_row,
  output logic [1:0][6:0]      read_x,
  output logic [2:0]           read_offset,
  output logic                 read_wide,

  // lane steps
  output logic                 step,
  output logic                 step_consume,
  output logic [LANES/2-1:0]   step_from_a,
  output logic [LANES/2-1:0]   step_output,
  output logic [1:0][LANES/2-1:0][1:0] step_fraction_x,
  output logic [1:0][1:0]      step_fraction_y,
  output logic [1:0]           step_lists,
  output logic                 step_wide,
  output logic                 step_line_wide,
  output logic [1:0]           step_slot,
  output logic [3:0]           step_split,
  output logic [3:0]           step_column,
  output logic [3:0]           step_row_a,
  output logic [3:0]           step_row_b
);

  // checks wait for six clock edges in reset, since registers can power up at any value
  logic [2:0] check_edges = 3'd0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1 && check_edges != 3'd6)
      check_edges <= check_edges + 3'd1;
  end

  localparam int HALF = LANES / 2;
  localparam logic [4:0] HALF_COUNT = 5'(HALF);
  localparam logic [2:0] WRAP_NARROW = 3'(8 % HALF);
  localparam logic [2:0] WRAP_WIDE = 3'(16 % HALF);

  typedef struct packed {
    logic [1:0]      slot;
    logic [4:0]      row;
    logic            wide;
    logic [2:0]      offset;
    logic [1:0][1:0] fraction_x;
    logic [1:0][1:0] fraction_y;
    logic [1:0]      lists;
  } row_tag_t;

  // job state
  logic            job_active;
  logic            last_seen;
  logic            reads_sent;
  logic [2:0]      region_x;
  logic [1:0]      region_y;
  logic [2:0]      region_x_now;
  logic [1:0]      region_y_now;

  // accepted request waiting for the reader
  logic            accept;
  logic            next_valid;
  logic [1:0]      next_slot;
  logic            next_wide;
  logic [1:0]      next_lists;
  logic [1:0][1:0] next_fraction_x;
  logic [1:0][1:0] next_fraction_y;
  logic [1:0][6:0] next_x;
  logic [1:0][5:0] next_y;

  // evaluation being read
  logic            reader_valid;
  logic [1:0]      reader_slot;
  logic            reader_wide;
  logic [1:0]      reader_lists;
  logic [1:0][1:0] reader_fraction_x;
  logic [1:0][1:0] reader_fraction_y;
  logic [1:0][6:0] reader_x;
  logic [1:0][5:0] reader_y;
  logic [4:0]      reader_row;
  logic            reader_last_row;
  logic            reader_take;

  logic [1:0]      slot_write;
  logic [2:0]      slot_count;
  logic [2:0]      lane_offset;
  logic [3:0]      offset_sum;

  // rows on their way to the lanes: the read in flight, the next row (b) and
  // the current row (a)
  logic            issue;
  logic            land_valid;
  row_tag_t        land_tag;
  logic            b_valid;
  row_tag_t        b_tag;
  logic            b_valid_next;
  logic [4:0]      a_remaining;
  logic [3:0]      a_column;
  row_tag_t        a_tag;
  logic [4:0]      a_remaining_next;
  logic            a_only;
  logic            a_finish;
  logic            partial;
  logic            flush_ready;
  logic [4:0]      b_size;
  logic            out_from_b;
  row_tag_t        a_tag_next;
  row_tag_t        b_tag_next;
  logic [HALF-1:0] from_a;
  logic [1:0][HALF-1:0][1:0] lane_fraction;

  // assertion bookkeeping
  logic            job_seen;
  logic            reads_seen;

  // request intake
  assign eval_ready = !next_valid && (slot_count != 3'd4);
  assign accept = eval_valid && eval_ready;
  assign region_x_now = job_go ? job_region_x : region_x;
  assign region_y_now = job_go ? job_region_y : region_y;

  always_ff @(posedge clk) begin
    if (accept) begin
      slot_shape16[slot_write] <= eval_shape16;
      slot_cu8[slot_write] <= eval_cu8;
      slot_use[slot_write] <= eval_use;
      slot_idx[slot_write] <= eval_idx;
    end
  end

  // block origin of each list, x mod 128 and y mod 64
  always_ff @(posedge clk) begin
    if (accept) begin
      logic [6:0] origin_x;
      logic [5:0] origin_y;
      origin_x = {region_x_now, 4'b0000} + (eval_shape16 ? 7'd0 : {3'b000, eval_cu8[0], 3'b000}) - 7'd3;
      origin_y = {region_y_now, 4'b0000} + (eval_shape16 ? 6'd0 : {2'b00, eval_cu8[1], 3'b000}) - 6'd3;
      next_slot <= slot_write;
      next_wide <= eval_shape16;
      next_lists <= {eval_motion.pred_l1, eval_motion.pred_l0};
      next_fraction_x <= {eval_motion.mv_l1_x[1:0], eval_motion.mv_l0_x[1:0]};
      next_fraction_y <= {eval_motion.mv_l1_y[1:0], eval_motion.mv_l0_y[1:0]};
      next_x[0] <= origin_x + eval_motion.mv_l0_x[8:2];
      next_x[1] <= origin_x + eval_motion.mv_l1_x[8:2];
      next_y[0] <= origin_y + eval_motion.mv_l0_y[7:2];
      next_y[1] <= origin_y + eval_motion.mv_l1_y[7:2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      slot_write <= 2'd0;
      slot_count <= 3'd0;
    end else begin
      if (accept) begin
        next_valid <= 1'b1;
        slot_write <= slot_write + 2'd1;
      end else if (reader_take) begin
        next_valid <= 1'b0;
      end
      slot_count <= slot_count + 3'(accept) - 3'(retire);
    end
  end

  // reader
  assign reader_last_row = reader_row == (reader_wide ? 5'd22 : 5'd14);
  assign reader_take = next_valid && (!reader_valid || (issue && reader_last_row));

  assign b_size = b_tag.wide ? 5'd16 : 5'd8;
  assign a_only = a_remaining > HALF_COUNT;
  assign a_finish = a_remaining == HALF_COUNT;
  assign step_consume = (a_remaining < HALF_COUNT) && b_valid;
  assign flush_ready = !reader_valid && !next_valid && !land_valid && !b_valid;
  assign partial = (a_remaining != 5'd0) && (a_remaining < HALF_COUNT) && flush_ready;
  assign step = a_only || a_finish || step_consume || partial;

  always_comb begin
    if (a_only) begin
      a_remaining_next = a_remaining - HALF_COUNT;
    end else if (a_finish || partial) begin
      a_remaining_next = 5'd0;
    end else if (step_consume) begin
      a_remaining_next = b_size - HALF_COUNT + a_remaining;
    end else begin
      a_remaining_next = a_remaining;
    end
  end

  // a read lands in b one cycle after it is issued, so b must be empty or emptied then
  assign b_valid_next = land_valid || (b_valid && !step_consume);
  assign issue = reader_valid && (reader_lists & write_busy) == 2'b00
                 && (!b_valid_next || a_remaining_next < HALF_COUNT);

  assign read_valid = issue;
  assign read_lists = reader_lists;
  assign read_row = reader_y;
  assign read_x = reader_x;
  assign read_offset = lane_offset;
  assign read_wide = reader_wide;

  assign offset_sum = {1'b0, lane_offset} + {1'b0, reader_wide ? WRAP_WIDE : WRAP_NARROW};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reader_valid <= 1'b0;
      lane_offset <= 3'd0;
    end else begin
      if (reader_take) begin
        reader_valid <= 1'b1;
      end else if (issue && reader_last_row) begin
        reader_valid <= 1'b0;
      end
      if (issue) begin
        lane_offset <= 3'((offset_sum >= 4'(HALF)) ? offset_sum - 4'(HALF) : offset_sum);
      end else if (partial) begin
        lane_offset <= 3'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reader_take) begin
      reader_slot <= next_slot;
      reader_wide <= next_wide;
      reader_lists <= next_lists;
      reader_fraction_x <= next_fraction_x;
      reader_fraction_y <= next_fraction_y;
      reader_x <= next_x;
      reader_y <= next_y;
      reader_row <= 5'd0;
    end else if (issue) begin
      reader_y[0] <= reader_y[0] + 6'd1;
      reader_y[1] <= reader_y[1] + 6'd1;
      reader_row <= reader_row + 5'd1;
    end
  end

  // row tags
  always_ff @(posedge clk) begin
    if (issue) begin
      land_tag <= '{slot: reader_slot, row: reader_row, wide: reader_wide, offset: lane_offset,
                    fraction_x: reader_fraction_x, fraction_y: reader_fraction_y, lists: reader_lists};
    end
    b_tag <= b_tag_next;
    a_tag <= a_tag_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_valid <= 1'b0;
      b_valid <= 1'b0;
      a_remaining <= 5'd0;
      a_column <= 4'd0;
    end else begin
      land_valid <= issue;
      b_valid <= b_valid_next;
      a_remaining <= a_remaining_next;
      if (a_only) begin
        a_column <= a_column + 4'(HALF);
      end else if (step_consume) begin
        a_column <= 4'(HALF) - a_remaining[3:0];
      end
    end
  end

  // lanes below the split take the current row, the others the next row; the
  // split and the filter phase of each lane are registered to keep the lanes short
  assign a_tag_next = step_consume ? b_tag : a_tag;
  assign b_tag_next = land_valid ? land_tag : b_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      from_a <= '0;
    end else begin
      for (int lane = 0; lane < HALF; lane++) begin
        from_a[lane] <= 5'(lane) < a_remaining_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int list = 0; list < 2; list++) begin
      for (int lane = 0; lane < HALF; lane++) begin
        lane_fraction[list][lane] <= (5'(lane) < a_remaining_next) ? a_tag_next.fraction_x[list]
                                                                   : b_tag_next.fraction_x[list];
      end
    end
  end

  assign step_from_a = from_a;
  assign step_fraction_x = lane_fraction;

  always_comb begin
    for (int lane = 0; lane < HALF; lane++) begin
      step_output[lane] = step && (step_from_a[lane] || step_consume)
                          && (step_from_a[lane] ? a_tag.row >= 5'd7 : b_tag.row >= 5'd7);
    end
  end

  // rows that give output in one step always belong to one evaluation
  assign out_from_b = a_remaining == 5'd0;
  assign step_fraction_y = out_from_b ? b_tag.fraction_y : a_tag.fraction_y;
  assign step_lists = out_from_b ? b_tag.lists : a_tag.lists;
  assign step_wide = out_from_b ? b_tag.wide : a_tag.wide;
  assign step_line_wide = step_consume ? b_tag.wide : a_tag.wide;
  assign step_slot = out_from_b ? b_tag.slot : a_tag.slot;
  assign step_split = a_only ? 4'(HALF) : a_remaining[3:0];
  assign step_column = a_column;
  assign step_row_a = 4'(a_tag.row - 5'd7);
  assign step_row_b = 4'(b_tag.row - 5'd7);

  // job
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_active <= 1'b0;
      last_seen <= 1'b0;
      reads_sent <= 1'b0;
      reads_done <= 1'b0;
      job_done <= 1'b0;
    end else begin
      reads_done <= 1'b0;
      job_done <= 1'b0;
      if (job_go) begin
        job_active <= 1'b1;
        last_seen <= job_empty || (accept && eval_last);
        reads_sent <= 1'b0;
      end else begin
        if (accept && eval_last) begin
          last_seen <= 1'b1;
        end
        if (job_active && last_seen && !reads_sent && !next_valid && !reader_valid) begin
          reads_done <= 1'b1;
          reads_sent <= 1'b1;
        end
        if (job_active && reads_sent && slot_count == 3'd0) begin
          job_done <= 1'b1;
          job_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_go) begin
      region_x <= job_region_x;
      region_y <= job_region_y;
    end
  end

  assign job_reading = job_active && !reads_sent;
  assign region_column = region_x;

  // every job gives exactly one reads_done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_seen <= 1'b0;
      reads_seen <= 1'b0;
    end else if (job_go) begin
      job_seen <= 1'b1;
      reads_seen <= 1'b0;
    end else if (reads_done) begin
      reads_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && check_edges == 3'd6) begin
      if (reads_done) begin
        assert (job_seen && !reads_seen);
      end
      if (job_go) begin
        assert (!job_seen || reads_seen);
      end
    end
  end

  // a row joins the lanes exactly at the offset it was shifted for
  always_ff @(posedge clk) begin
    if (rst_n && check_edges == 3'd6) begin
      if (step_consume) begin
        assert (a_remaining[2:0] == b_tag.offset);
      end
      if (land_valid) begin
        assert (!b_valid || step_consume);
      end
      if (a_remaining != 5'd0) begin
        assert ((32'(a_column) + 32'(a_tag.offset)) % HALF == 0);
      end
      for (int lane = 0; lane < HALF; lane++) begin
        assert (from_a[lane] == (5'(lane) < a_remaining));
      end
    end
  end

endmodule
