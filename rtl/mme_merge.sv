module mme_merge
  import mme_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  input  logic                                   packet_held,
  input  logic                                   job_start,

  // header of the held packet
  input  logic                                   slice_b,
  input  logic                                   tmvp,
  input  logic                                   low_delay,
  input  logic                                   col_from_l0,
  input  logic [1:0]                             num_ref_l0,
  input  logic [1:0]                             num_ref_l1,
  input  logic [3:0][7:0]                        poc_delta_l0,
  input  logic [3:0][7:0]                        poc_delta_l1,

  // records of the held packet
  input  logic [JOB_SPATIAL-1:0]                 spatial_avail,
  input  motion_t [JOB_SPATIAL-1:0]              spatial_motion,
  input  logic [JOB_COL-1:0]                     col_avail,
  input  motion_t [JOB_COL-1:0]                  col_motion,
  input  logic [JOB_COL-1:0][7:0]                col_delta_l0,
  input  logic [JOB_COL-1:0][7:0]                col_delta_l1,

  // lists of the held packet
  output logic                                   lists_ready,
  output logic                                   list_write,
  output logic [2:0]                             write_cu,
  output logic [2:0]                             write_idx,
  output motion_t                                write_motion,
  output motion_t [3:0]                          list_head,
  output motion_t [CUS-1:0][MAX_CAND-1:0]        lists
);

  // checks wait for six clock edges in reset, since registers can power up at any value
  logic [2:0] check_edges = 3'd0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1 && check_edges != 3'd6)
      check_edges <= check_edges + 3'd1;
  end

  // record numbers
  localparam int A1_16 = 0;
  localparam int B1_16 = 1;
  localparam int B0_16 = 2;
  localparam int A0_16 = 3;
  localparam int B2_16 = 4;
  localparam int A1_CU1 = 5;
  localparam int B1_CU1 = 6;
  localparam int B0_CU1 = 7;
  localparam int A0_CU1 = 8;
  localparam int COL_C = 0;
  localparam int COL_R = 1;
  localparam int COL_B = 2;
  localparam int COL_BR = 3;

  // sources of a candidate: nine spatial records, then the temporal motion of each collocated record
  localparam int SOURCES = JOB_SPATIAL + JOB_COL;

  // candidate order within a list
  localparam int SRC_A1 = 0;
  localparam int SRC_B1 = 1;
  localparam int SRC_B0 = 2;
  localparam int SRC_A0 = 3;
  localparam int SRC_B2 = 4;
  localparam int SRC_COL = 5;

  localparam int PAIRS = 12;
  localparam int PAIR_L0 [PAIRS] = '{0, 1, 0, 2, 1, 2, 0, 3, 1, 3, 2, 3};
  localparam int PAIR_L1 [PAIRS] = '{1, 0, 2, 0, 2, 1, 3, 0, 3, 1, 3, 2};

  localparam int SCALE_OPS_B = 16;
  localparam int SCALE_OPS_P = 8;
  localparam int SCALE_DEPTH = 6;

  typedef enum logic [2:0] {
    IDLE,
    PRUNE,
    SCALE,
    ORIGINAL,
    PAIR_TEST,
    COMBINED,
    ZERO,
    FINISH
  } state_t;

  state_t     state;
  logic [2:0] cu;
  logic [2:0] count;
  logic [2:0] zero_index;
  logic [4:0] scale_op;
  logic [SRC_COL:0] source_mask;
  logic [PAIRS-1:0] pair_mask;
  logic [CUS-1:0][SRC_COL:0] source_valid;

  // pruning
  function automatic logic same(input int first, input int second);
    return spatial_motion[first] == spatial_motion[second];
  endfunction

  logic [CUS-1:0][SRC_COL:0] prune_valid;
  logic                      four_16;
  logic                      four_cu1;
  logic [JOB_COL-1:0]        col_usable;
  logic [CUS-1:0]            col_found;

  always_comb begin
    prune_valid = '0;

    prune_valid[0][SRC_A1] = spatial_avail[A1_16];
    prune_valid[0][SRC_B1] = spatial_avail[B1_16] && !(spatial_avail[A1_16] && same(B1_16, A1_16));
    prune_valid[0][SRC_B0] = spatial_avail[B0_16] && !(spatial_avail[B1_16] && same(B0_16, B1_16));
    prune_valid[0][SRC_A0] = spatial_avail[A0_16] && !(spatial_avail[A1_16] && same(A0_16, A1_16));
    four_16 = &prune_valid[0][SRC_A0:SRC_A1];
    prune_valid[0][SRC_B2] = spatial_avail[B2_16] && !four_16
                             && !(spatial_avail[A1_16] && same(B2_16, A1_16))
                             && !(spatial_avail[B1_16] && same(B2_16, B1_16));

    prune_valid[1][SRC_A1] = spatial_avail[A1_CU1];
    prune_valid[1][SRC_B1] = spatial_avail[B1_CU1] && !(spatial_avail[A1_CU1] && same(B1_CU1, A1_CU1));
    prune_valid[1][SRC_B0] = spatial_avail[B0_CU1] && !(spatial_avail[B1_CU1] && same(B0_CU1, B1_CU1));
    prune_valid[1][SRC_A0] = spatial_avail[A0_CU1] && !(spatial_avail[A1_CU1] && same(A0_CU1, A1_CU1));
    four_cu1 = &prune_valid[1][SRC_A0:SRC_A1];
    prune_valid[1][SRC_B2] = spatial_avail[B2_16] && !four_cu1
                             && !(spatial_avail[A1_CU1] && same(B2_16, A1_CU1))
                             && !(spatial_avail[B1_CU1] && same(B2_16, B1_CU1));

    prune_valid[2][SRC_B1] = spatial_avail[B1_16];
    prune_valid[2][SRC_B0] = spatial_avail[B0_16] && !(spatial_avail[B1_16] && same(B0_16, B1_16));
    prune_valid[2][SRC_B2] = spatial_avail[B1_CU1] && !(spatial_avail[B1_16] && same(B1_CU1, B1_16));

    prune_valid[3][SRC_A1] = spatial_avail[A1_16];
    prune_valid[3][SRC_A0] = spatial_avail[A0_16] && !(spatial_avail[A1_16] && same(A0_16, A1_16));
    prune_valid[3][SRC_B2] = spatial_avail[A1_CU1] && !(spatial_avail[A1_16] && same(A1_CU1, A1_16));

    for (int record = 0; record < JOB_COL; record++) begin
      col_usable[record] = col_avail[record] && (col_motion[record].pred_l0 || col_motion[record].pred_l1);
    end
    col_found[0] = col_avail[COL_BR] ? col_usable[COL_BR] : col_usable[COL_C];
    col_found[1] = col_usable[COL_C];
    col_found[2] = col_avail[COL_R] ? col_usable[COL_R] : col_usable[COL_C];
    col_found[3] = col_avail[COL_B] ? col_usable[COL_B] : col_usable[COL_C];
    col_found[4] = col_avail[COL_BR] ? col_usable[COL_BR] : col_usable[COL_C];
    for (int unit = 0; unit < CUS; unit++) begin
      prune_valid[unit][SRC_COL] = tmvp && col_found[unit];
    end
  end

  // temporal scaling, one vector component per op
  logic       op_issue;
  logic [4:0] scale_last;

  assign scale_last = slice_b ? 5'(SCALE_OPS_B + SCALE_DEPTH - 1) : 5'(SCALE_OPS_P + SCALE_DEPTH - 1);
  assign op_issue = state == SCALE && tmvp && scale_op < (slice_b ? 5'(SCALE_OPS_B) : 5'(SCALE_OPS_P));

  motion_t [JOB_COL-1:0] temporal_motion;

  mme_temporal u_temporal (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .op_issue        (op_issue),
    .op              (scale_op[3:0]),
    .slice_b         (slice_b),
    .low_delay       (low_delay),
    .col_from_l0     (col_from_l0),
    .tb_l0           (poc_delta_l0[0]),
    .tb_l1           (poc_delta_l1[0]),
    .col_motion      (col_motion),
    .col_delta_l0    (col_delta_l0),
    .col_delta_l1    (col_delta_l1),
    .temporal_motion (temporal_motion)
  );

  // original candidates
  logic [SRC_COL:0]   source_pick;
  logic [SOURCES-1:0] source_select;
  motion_t            source_motion;

  always_comb begin
    source_pick = source_mask & (~source_mask + 6'd1);
  end

  always_comb begin
    source_select = '0;
    case (cu)
      3'd0: begin
        source_select[A1_16] = source_pick[SRC_A1];
        source_select[B1_16] = source_pick[SRC_B1];
        source_select[B0_16] = source_pick[SRC_B0];
        source_select[A0_16] = source_pick[SRC_A0];
        source_select[B2_16] = source_pick[SRC_B2];
        source_select[JOB_SPATIAL + COL_BR] = source_pick[SRC_COL] && col_avail[COL_BR];
        source_select[JOB_SPATIAL + COL_C] = source_pick[SRC_COL] && !col_avail[COL_BR];
      end
      3'd1: begin
        source_select[A1_CU1] = source_pick[SRC_A1];
        source_select[B1_CU1] = source_pick[SRC_B1];
        source_select[B0_CU1] = source_pick[SRC_B0];
        source_select[A0_CU1] = source_pick[SRC_A0];
        source_select[B2_16] = source_pick[SRC_B2];
        source_select[JOB_SPATIAL + COL_C] = source_pick[SRC_COL];
      end
      3'd2: begin
        source_select[B1_16] = source_pick[SRC_B1];
        source_select[B0_16] = source_pick[SRC_B0];
        source_select[B1_CU1] = source_pick[SRC_B2];
        source_select[JOB_SPATIAL + COL_R] = source_pick[SRC_COL] && col_avail[COL_R];
        source_select[JOB_SPATIAL + COL_C] = source_pick[SRC_COL] && !col_avail[COL_R];
      end
      3'd3: begin
        source_select[A1_16] = source_pick[SRC_A1];
        source_select[A0_16] = source_pick[SRC_A0];
        source_select[A1_CU1] = source_pick[SRC_B2];
        source_select[JOB_SPATIAL + COL_B] = source_pick[SRC_COL] && col_avail[COL_B];
        source_select[JOB_SPATIAL + COL_C] = source_pick[SRC_COL] && !col_avail[COL_B];
      end
      default: begin
        source_select[JOB_SPATIAL + COL_BR] = source_pick[SRC_COL] && col_avail[COL_BR];
        source_select[JOB_SPATIAL + COL_C] = source_pick[SRC_COL] && !col_avail[COL_BR];
      end
    endcase
  end

  always_comb begin
    source_motion = '0;
    for (int source = 0; source < JOB_SPATIAL; source++) begin
      source_motion = source_motion | ({$bits(motion_t){source_select[source]}} & spatial_motion[source]);
    end
    for (int record = 0; record < JOB_COL; record++) begin
      source_motion = source_motion | ({$bits(motion_t){source_select[JOB_SPATIAL + record]}} & temporal_motion[record]);
    end
  end

  logic    emit;
  motion_t emit_motion;

  // the first four entries of the list being built, for the combined candidates
  // and for the duplicate search of the motion set
  motion_t [3:0] head;

  for (genvar entry = 0; entry < 4; entry++) begin : g_head
    logic    entry_enable;
    logic    entry_clk;
    motion_t entry_motion;

    assign entry_enable = emit && count == 3'(entry);

    mme_clkgate u_gate (
      .clk     (clk),
      .enable  (entry_enable),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_motion <= emit_motion;
    end

    assign head[entry] = entry_motion;
  end

  assign list_head = head;

  logic [PAIRS-1:0] pair_valid;
  logic [PAIRS-1:0] pair_limit;

  always_comb begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      logic poc_differ;
      logic vector_differ;
      poc_differ = poc_delta_l0[head[PAIR_L0[pair]].ref_l0] != poc_delta_l1[head[PAIR_L1[pair]].ref_l1];
      vector_differ = {head[PAIR_L0[pair]].mv_l0_y, head[PAIR_L0[pair]].mv_l0_x}
                      != {head[PAIR_L1[pair]].mv_l1_y, head[PAIR_L1[pair]].mv_l1_x};
      pair_valid[pair] = head[PAIR_L0[pair]].pred_l0 && head[PAIR_L1[pair]].pred_l1 && (poc_differ || vector_differ);
    end
    case (count)
      3'd2: pair_limit = 12'h003;
      3'd3: pair_limit = 12'h03f;
      default: pair_limit = 12'hfff;
    endcase
  end

  logic [PAIRS-1:0] pair_pick;
  logic [3:0]       pick_l0;
  logic [3:0]       pick_l1;
  motion_t          combined_motion;
  motion_t          first_pick;
  motion_t          second_pick;

  always_comb begin
    pair_pick = pair_mask & (~pair_mask + 12'd1);
    pick_l0 = '0;
    pick_l1 = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      pick_l0[PAIR_L0[pair]] = pick_l0[PAIR_L0[pair]] | pair_pick[pair];
      pick_l1[PAIR_L1[pair]] = pick_l1[PAIR_L1[pair]] | pair_pick[pair];
    end
    first_pick = '0;
    second_pick = '0;
    for (int entry = 0; entry < 4; entry++) begin
      first_pick = first_pick | ({$bits(motion_t){pick_l0[entry]}} & head[entry]);
      second_pick = second_pick | ({$bits(motion_t){pick_l1[entry]}} & head[entry]);
    end
    combined_motion = '0;
    combined_motion.pred_l0 = 1'b1;
    combined_motion.pred_l1 = 1'b1;
    combined_motion.ref_l0 = first_pick.ref_l0;
    combined_motion.mv_l0_x = first_pick.mv_l0_x;
    combined_motion.mv_l0_y = first_pick.mv_l0_y;
    combined_motion.ref_l1 = second_pick.ref_l1;
    combined_motion.mv_l1_x = second_pick.mv_l1_x;
    combined_motion.mv_l1_y = second_pick.mv_l1_y;
  end

  // zero candidates
  logic [2:0] zero_refs;
  logic [1:0] zero_ref;
  motion_t    zero_motion;

  always_comb begin
    if (slice_b && num_ref_l1 < num_ref_l0) begin
      zero_refs = {1'b0, num_ref_l1} + 3'd1;
    end else begin
      zero_refs = {1'b0, num_ref_l0} + 3'd1;
    end
    zero_ref = zero_index < zero_refs ? zero_index[1:0] : 2'd0;
    zero_motion = '0;
    zero_motion.pred_l0 = 1'b1;
    zero_motion.ref_l0 = zero_ref;
    if (slice_b) begin
      zero_motion.pred_l1 = 1'b1;
      zero_motion.ref_l1 = zero_ref;
    end
  end

  // list building
  logic             list_full;
  logic             last_cu;
  logic             cu_done;
  logic [SRC_COL:0] sources_left;
  logic [PAIRS-1:0] pairs_left;
  logic [2:0]       next_count;
  state_t           after_cu;

  assign list_full = count == 3'd4;
  assign last_cu = cu == 3'(CUS - 1);
  assign cu_done = emit && list_full;
  assign after_cu = last_cu ? FINISH : ORIGINAL;
  assign sources_left = source_mask & ~source_pick;
  assign pairs_left = pair_mask & ~pair_pick;
  assign next_count = emit ? count + 3'd1 : count;

  logic [SRC_COL:0] next_sources;

  always_comb begin
    next_sources = '0;
    for (int unit = 1; unit < CUS; unit++) begin
      if (cu == 3'(unit - 1)) begin
        next_sources = source_valid[unit];
      end
    end
  end

  always_comb begin
    emit = 1'b0;
    emit_motion = source_motion;
    case (state)
      ORIGINAL: begin
        emit = |source_mask;
      end
      COMBINED: begin
        emit = |pair_mask;
        emit_motion = combined_motion;
      end
      ZERO: begin
        emit = 1'b1;
        emit_motion = zero_motion;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      lists_ready <= 1'b0;
      cu <= '0;
      count <= '0;
      zero_index <= '0;
      scale_op <= '0;
      source_mask <= '0;
      pair_mask <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (packet_held && !lists_ready) begin
            state <= PRUNE;
          end
        end
        PRUNE: begin
          state <= SCALE;
          scale_op <= '0;
        end
        SCALE: begin
          scale_op <= scale_op + 5'd1;
          if (!tmvp || scale_op == scale_last) begin
            state <= ORIGINAL;
            cu <= '0;
            count <= '0;
            zero_index <= '0;
            source_mask <= source_valid[0];
          end
        end
        ORIGINAL: begin
          source_mask <= sources_left;
          count <= next_count;
          if (cu_done) begin
            state <= after_cu;
          end else if (sources_left == '0) begin
            state <= slice_b && next_count >= 3'd2 ? PAIR_TEST : ZERO;
          end
        end
        PAIR_TEST: begin
          pair_mask <= pair_valid & pair_limit;
          state <= COMBINED;
        end
        COMBINED: begin
          pair_mask <= pairs_left;
          count <= next_count;
          if (cu_done) begin
            state <= after_cu;
          end else if (pairs_left == '0) begin
            state <= ZERO;
          end
        end
        ZERO: begin
          count <= count + 3'd1;
          zero_index <= zero_index + 3'd1;
          if (cu_done) begin
            state <= after_cu;
          end
        end
        FINISH: begin
          state <= IDLE;
          lists_ready <= 1'b1;
        end
        default: begin
          state <= IDLE;
        end
      endcase

      // next cu
      if (cu_done && !last_cu) begin
        cu <= cu + 3'd1;
        count <= '0;
        zero_index <= '0;
        source_mask <= next_sources;
      end

      if (job_start) begin
        lists_ready <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == PRUNE) begin
      source_valid <= prune_valid;
    end
  end

  // candidate register, written into its list one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_write <= 1'b0;
    end else begin
      list_write <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      write_cu <= cu;
      write_idx <= count;
      write_motion <= emit_motion;
    end
  end

  for (genvar unit = 0; unit < CUS; unit++) begin : g_list
    for (genvar entry = 0; entry < MAX_CAND; entry++) begin : g_entry
      logic    entry_enable;
      logic    entry_clk;
      motion_t entry_motion;

      assign entry_enable = list_write && write_cu == 3'(unit) && write_idx == 3'(entry);

      mme_clkgate u_gate (
        .clk     (clk),
        .enable  (entry_enable),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_motion <= write_motion;
      end

      assign lists[unit][entry] = entry_motion;
    end
  end

  // every list is full before the lists are offered
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_edges != 3'd6) !emit || count < 3'd5);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_edges != 3'd6) !(state == ORIGINAL && count == 3'd5) || source_mask == '0);

endmodule
