module mme_motions
  import mme_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // lists of the held packet, as they are written
  input  logic                                list_write,
  input  logic [2:0]                          write_cu,
  input  logic [2:0]                          write_idx,
  input  motion_t                             write_motion,
  input  motion_t [3:0]                       list_head,
  input  motion_t [CUS-1:0][MAX_CAND-1:0]     next_lists,
  input  logic [1:0]                          cache_ref_l0,
  input  logic [1:0]                          cache_ref_l1,

  output logic                                classify_busy,
  input  logic                                job_start,
  output logic                                job_empty,

  // evaluation requests
  output logic                                eval_valid,
  input  logic                                eval_ready,
  output logic                                eval_last,
  output logic                                eval_shape16,
  output logic [1:0]                          eval_cu8,
  output motion_t                             eval_motion,
  output logic [CUS-1:0]                      eval_use,
  output logic [CUS-1:0][2:0]                 eval_idx,

  // list read for the result
  input  logic                                lookup_valid,
  input  logic [2:0]                          lookup_cu,
  input  logic [2:0]                          lookup_idx,
  output motion_t                             lookup_motion
);

  // checks wait for six clock edges in reset, since registers can power up at any value
  logic [2:0] check_edges = 3'd0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1 && check_edges != 3'd6)
      check_edges <= check_edges + 3'd1;
  end

  localparam int ENTRIES = CUS * MAX_CAND;

  // window test of one block, relative to the region origin
  function automatic logic block_fits(input logic [1:0] pred, input logic [3:0][15:0] vector, input int offset_x, input int offset_y, input int size);
    logic signed [13:0] column_l0;
    logic signed [13:0] row_l0;
    logic signed [13:0] column_l1;
    logic signed [13:0] row_l1;
    logic               fits_l0;
    logic               fits_l1;
    column_l0 = 14'(vector[0] >> 2);
    row_l0 = 14'(vector[1] >> 2);
    column_l1 = 14'(vector[2] >> 2);
    row_l1 = 14'(vector[3] >> 2);
    fits_l0 = column_l0 >= 14'(-45 - offset_x) && column_l0 <= 14'(60 - size - offset_x)
              && row_l0 >= 14'(-21 - offset_y) && row_l0 <= 14'(36 - size - offset_y);
    fits_l1 = column_l1 >= 14'(-45 - offset_x) && column_l1 <= 14'(60 - size - offset_x)
              && row_l1 >= 14'(-21 - offset_y) && row_l1 <= 14'(36 - size - offset_y);
    return (!pred[0] || fits_l0) && (!pred[1] || fits_l1);
  endfunction

  // classification of each candidate as it is written, in two steps: the
  // comparisons, then the marks. The entries before it in its own list are
  // the head of the list being built, and list 0 is complete from cu 1 on.
  logic [3:0]          own_equal;
  logic [MAX_CAND-1:0] equal16;
  logic                cached;
  logic                fits16;
  logic [CUS-1:1]      fits8;
  logic                fits_own;
  logic [1:0]          write_pred;
  logic [3:0][15:0]    write_vector;

  always_comb begin
    for (int entry = 0; entry < 4; entry++) begin
      own_equal[entry] = list_head[entry] == write_motion && 3'(entry) < write_idx;
    end
    for (int entry = 0; entry < MAX_CAND; entry++) begin
      equal16[entry] = next_lists[0][entry] == write_motion;
    end
  end

  assign cached = (!write_motion.pred_l0 || write_motion.ref_l0 == cache_ref_l0)
                  && (!write_motion.pred_l1 || write_motion.ref_l1 == cache_ref_l1);
  assign write_pred = {write_motion.pred_l1, write_motion.pred_l0};
  assign write_vector = {write_motion.mv_l1_y, write_motion.mv_l1_x, write_motion.mv_l0_y, write_motion.mv_l0_x};
  assign fits16 = block_fits(write_pred, write_vector, 0, 0, 16);
  assign fits8[1] = block_fits(write_pred, write_vector, 0, 0, 8);
  assign fits8[2] = block_fits(write_pred, write_vector, 8, 0, 8);
  assign fits8[3] = block_fits(write_pred, write_vector, 0, 8, 8);
  assign fits8[4] = block_fits(write_pred, write_vector, 8, 8, 8);

  always_comb begin
    fits_own = 1'b0;
    for (int unit = 1; unit < CUS; unit++) begin
      if (3'(unit) == write_cu) begin
        fits_own = fits8[unit];
      end
    end
  end

  logic                class_valid;
  logic [2:0]          class_cu;
  logic [2:0]          class_idx;
  logic [3:0]          class_own;
  logic [MAX_CAND-1:0] class_equal16;
  logic                class_cached;
  logic                class_fits16;
  logic                class_fits_own;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      class_valid <= 1'b0;
    end else begin
      class_valid <= list_write;
    end
  end

  always_ff @(posedge clk) begin
    if (list_write) begin
      class_cu <= write_cu;
      class_idx <= write_idx;
      class_own <= own_equal;
      class_equal16 <= equal16;
      class_cached <= cached;
      class_fits16 <= fits16;
      class_fits_own <= fits_own;
    end
  end

  assign classify_busy = class_valid;

  logic [MAX_CAND-1:0] match16;
  logic                first_own;
  logic                covered;

  assign first_own = class_own == '0;
  assign match16 = class_equal16 & (~class_equal16 + 5'd1);
  assign covered = |match16 && class_cached && class_fits16;

  // issue marks and the sharing of each 16x16 motion
  logic [ENTRIES-1:0]                   next_issue;
  logic [MAX_CAND-1:0][CUS-1:1]         next_share;
  logic [MAX_CAND-1:0][CUS-1:1][2:0]    next_share_idx;

  always_ff @(posedge clk) begin
    if (class_valid) begin
      for (int unit = 0; unit < CUS; unit++) begin
        for (int entry = 0; entry < MAX_CAND; entry++) begin
          if (3'(unit) == class_cu && 3'(entry) == class_idx) begin
            if (unit == 0) begin
              next_issue[entry] <= first_own && class_cached && class_fits16;
              next_share[entry] <= '0;
            end else begin
              next_issue[unit * MAX_CAND + entry] <= first_own && class_cached && class_fits_own && !covered;
            end
          end
        end
      end
      for (int entry = 0; entry < MAX_CAND; entry++) begin
        for (int unit = 1; unit < CUS; unit++) begin
          if (3'(unit) == class_cu && match16[entry] && first_own) begin
            next_share[entry][unit] <= 1'b1;
            next_share_idx[entry][unit] <= class_idx;
          end
        end
      end
    end
  end

  // running lists
  motion_t [CUS-1:0][MAX_CAND-1:0] lists;

  for (genvar unit = 0; unit < CUS; unit++) begin : g_list
    logic                           list_clk;
    logic [MAX_CAND-1:0][$bits(motion_t)-1:0] list_inverted;

    mme_clkgate u_gate (
      .clk     (clk),
      .enable  (job_start),
      .scan_en (scan_en),
      .gclk    (list_clk)
    );

    // held as the complement, as the running source rows are
    always_ff @(posedge list_clk) begin
      list_inverted <= ~next_lists[unit];
    end

    assign lists[unit] = ~list_inverted;
  end

  logic [MAX_CAND-1:0][CUS-1:1]      share;
  logic [MAX_CAND-1:0][CUS-1:1][2:0] share_idx;
  logic [ENTRIES-1:0]                remaining;

  always_ff @(posedge clk) begin
    if (job_start) begin
      share <= next_share;
      share_idx <= next_share_idx;
    end
  end

  // request issue, 16x16 motions first since they hold the low entries
  logic [ENTRIES-1:0] pick;
  logic [ENTRIES-1:0] lookup_select;
  logic [ENTRIES-1:0] select;
  logic               load;
  motion_t            selected;

  assign pick = remaining & (~remaining + ENTRIES'(1));
  assign load = |remaining && (!eval_valid || eval_ready);
  assign job_empty = remaining == '0;

  always_comb begin
    lookup_select = '0;
    for (int unit = 0; unit < CUS; unit++) begin
      for (int entry = 0; entry < MAX_CAND; entry++) begin
        lookup_select[unit * MAX_CAND + entry] = lookup_valid && lookup_cu == 3'(unit) && lookup_idx == 3'(entry);
      end
    end
    select = pick | lookup_select;
    selected = '0;
    for (int unit = 0; unit < CUS; unit++) begin
      for (int entry = 0; entry < MAX_CAND; entry++) begin
        selected = selected | ({$bits(motion_t){select[unit * MAX_CAND + entry]}} & lists[unit][entry]);
      end
    end
  end

  assign lookup_motion = selected;

  logic [MAX_CAND-1:0] pick_entry;
  logic [CUS-1:0]      pick_list;
  logic [2:0]          pick_idx;
  logic [CUS-1:1]      pick_share;
  logic [CUS-1:1][2:0] pick_share_idx;

  always_comb begin
    pick_entry = '0;
    for (int unit = 0; unit < CUS; unit++) begin
      pick_list[unit] = |pick[unit * MAX_CAND +: MAX_CAND];
      pick_entry = pick_entry | pick[unit * MAX_CAND +: MAX_CAND];
    end
    pick_idx = '0;
    for (int entry = 0; entry < MAX_CAND; entry++) begin
      pick_idx = pick_idx | ({3{pick_entry[entry]}} & 3'(entry));
    end
    pick_share = '0;
    pick_share_idx = '0;
    for (int entry = 0; entry < MAX_CAND; entry++) begin
      pick_share = pick_share | ({(CUS - 1){pick[entry]}} & share[entry]);
      for (int unit = 1; unit < CUS; unit++) begin
        pick_share_idx[unit] = pick_share_idx[unit] | ({3{pick[entry] && share[entry][unit]}} & share_idx[entry][unit]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= '0;
      eval_valid <= 1'b0;
    end else begin
      if (job_start) begin
        remaining <= next_issue;
      end else if (load) begin
        remaining <= remaining & ~pick;
      end
      if (load) begin
        eval_valid <= 1'b1;
      end else if (eval_ready) begin
        eval_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      eval_last <= (remaining & ~pick) == '0;
      eval_motion <= selected;
      eval_shape16 <= pick_list[0];
      eval_cu8 <= {pick_list[3] || pick_list[4], pick_list[2] || pick_list[4]};
      if (pick_list[0]) begin
        eval_use <= {pick_share, 1'b1};
        eval_idx <= {pick_share_idx, pick_idx};
      end else begin
        eval_use <= {pick_list[CUS-1:1], 1'b0};
        for (int unit = 0; unit < CUS; unit++) begin
          eval_idx[unit] <= pick_list[unit] ? pick_idx : 3'd0;
        end
      end
    end
  end

  // a job starts only once its requests are all out
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_edges != 3'd6) !job_start || (remaining == '0 && !eval_valid));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_edges != 3'd6) !lookup_valid || remaining == '0);

endmodule
