module mme_bist_seq
  import mme_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // command from the registers
  input  logic                     start_request,
  input  logic                     cluster_idle,
  output logic                     start_accepted,
  output logic                     start_refused,

  // status
  output logic                     port_hold_next,
  output logic                     busy,
  output logic                     done,
  output logic                     refused,
  output logic [PARTS*BANKS-1:0]   fail,

  // partitions
  output logic                     part_bist_start,
  input  logic [PARTS-1:0]         part_bist_done,
  input  logic [PARTS*BANKS-1:0]   part_bist_fail
);

  // checks wait for six clock edges in reset, since registers can power up at any value
  logic [2:0] check_edges = 3'd0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1 && check_edges != 3'd6)
      check_edges <= check_edges + 3'd1;
  end

  typedef enum logic [1:0] {
    IDLE,
    HOLD,
    CHECK,
    RUN
  } state_t;

  state_t           state;
  logic             port_hold;
  logic             idle_q;
  logic [PARTS-1:0] done_q;
  logic [PARTS-1:0] seen_low;
  logic             accept;
  logic             finish;
  logic             fail_clock;

  assign accept = (state == CHECK) && idle_q;
  assign finish = (state == RUN) && (&seen_low) && (&done_q);

  // ports are held from the start request until the test ends or is refused
  always_comb begin
    case (state)
      IDLE: port_hold_next = start_request;
      HOLD: port_hold_next = 1'b1;
      CHECK: port_hold_next = accept;
      default: port_hold_next = !finish;
    endcase
  end

  // Every engine must first be seen with done low, so that a done level
  // left from the previous test is not taken for the end of this one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      port_hold <= 1'b0;
      idle_q <= 1'b0;
      done_q <= '0;
      seen_low <= '0;
      busy <= 1'b0;
      done <= 1'b0;
      refused <= 1'b0;
      part_bist_start <= 1'b0;
      start_accepted <= 1'b0;
      start_refused <= 1'b0;
    end else begin
      idle_q <= cluster_idle;
      done_q <= part_bist_done;
      port_hold <= port_hold_next;
      part_bist_start <= 1'b0;
      start_accepted <= 1'b0;
      start_refused <= 1'b0;
      case (state)
        IDLE: begin
          if (start_request) begin
            state <= HOLD;
          end
        end
        HOLD: begin
          state <= CHECK;
        end
        CHECK: begin
          if (accept) begin
            state <= RUN;
            seen_low <= '0;
            busy <= 1'b1;
            done <= 1'b0;
            refused <= 1'b0;
            part_bist_start <= 1'b1;
            start_accepted <= 1'b1;
          end else begin
            state <= IDLE;
            refused <= 1'b1;
            start_refused <= 1'b1;
          end
        end
        default: begin
          seen_low <= seen_low | ~done_q;
          if (finish) begin
            state <= IDLE;
            busy <= 1'b0;
            done <= 1'b1;
          end
        end
      endcase
      if (start_request && (state != IDLE)) begin
        refused <= 1'b1;
        start_refused <= 1'b1;
      end
    end
  end

  // fail bits, cleared at a start and taken at the end
  mme_clkgate u_fail_gate (
    .clk     (clk),
    .enable  (accept || finish || !rst_n),
    .scan_en (scan_en),
    .gclk    (fail_clock)
  );

  always_ff @(posedge fail_clock) begin
    if (!rst_n || accept) begin
      fail <= '0;
    end else begin
      fail <= part_bist_fail;
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_edges != 3'd6) !part_bist_start || port_hold);

endmodule
