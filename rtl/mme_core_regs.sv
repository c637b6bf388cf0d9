module mme_core_regs
  import mme_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // handshake with the fabric side
  input  logic                   request,
  input  logic [2:0]             request_index,
  input  logic                   request_write,
  input  logic                   request_data,
  output logic                   acknowledge,
  output logic                   command_busy,
  output logic                   response_error,
  output logic [31:0]            response_data,

  // core state
  input  logic                   cluster_idle,
  input  logic                   bist_busy,
  input  logic                   bist_done,
  input  logic                   bist_refused,
  input  logic [PARTS*BANKS-1:0] bist_fail,
  input  logic [PARTS-1:0]       part_busy,
  input  logic [PARTS-1:0]       pending,
  input  logic                   start_accepted,
  input  logic                   start_refused,
  output logic                   bist_start_request,
  output logic                   halt
);

  localparam logic [2:0] INDEX_CTRL = 3'd1;
  localparam logic [2:0] INDEX_STATUS = 3'd2;
  localparam logic [2:0] INDEX_BIST = 3'd3;
  localparam logic [2:0] INDEX_FAIL0 = 3'd4;
  localparam logic [2:0] INDEX_FAIL1 = 3'd5;

  typedef enum logic [2:0] {
    ARM,
    IDLE,
    EXECUTE,
    VERDICT,
    ANSWER
  } state_t;

  state_t      state;
  logic        request_seen;
  logic [1:0]  stale_count;
  logic        capture;
  logic        command_clock;
  logic [2:0]  command_index;
  logic        command_write;
  logic        command_data;
  logic        bist_command;
  logic [31:0] read_value;
  logic        response_load;
  logic        response_clock;
  logic [31:0] response_next;

  // The synchronizer resets to 1, so a request still high from before a
  // core reset is never mistaken for a new one.
  mme_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // command capture
  assign capture = (state == IDLE) && request_seen;

  mme_clkgate u_command_gate (
    .clk     (clk),
    .enable  (capture),
    .scan_en (scan_en),
    .gclk    (command_clock)
  );

  always_ff @(posedge command_clock) begin
    command_index <= request_index;
    command_write <= request_write;
    command_data <= request_data;
  end

  // read data
  always_comb begin
    case (command_index)
      INDEX_CTRL: read_value = {31'd0, halt};
      INDEX_STATUS: read_value = {8'd0, pending, part_busy, 4'd0, bist_refused, bist_done, bist_busy, cluster_idle && !bist_busy};
      INDEX_FAIL0: read_value = bist_fail[31:0];
      INDEX_FAIL1: read_value = bist_fail[63:32];
      default: read_value = '0;
    endcase
  end

  assign bist_command = command_write && (command_index == INDEX_BIST) && command_data;

  // handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ARM;
      stale_count <= '0;
      acknowledge <= 1'b0;
      command_busy <= 1'b0;
      response_error <= 1'b0;
      bist_start_request <= 1'b0;
      halt <= 1'b0;
    end else begin
      bist_start_request <= 1'b0;
      case (state)
        ARM: begin
          if (!request_seen) begin
            state <= IDLE;
            stale_count <= '0;
          end else if (stale_count == 2'd2) begin
            state <= ANSWER;
            acknowledge <= 1'b1;
            command_busy <= 1'b1;
            response_error <= 1'b1;
          end else begin
            stale_count <= stale_count + 1'b1;
          end
        end
        IDLE: begin
          if (request_seen) begin
            state <= EXECUTE;
            command_busy <= 1'b1;
          end
        end
        EXECUTE: begin
          if (bist_command) begin
            state <= VERDICT;
            bist_start_request <= 1'b1;
          end else begin
            state <= ANSWER;
            acknowledge <= 1'b1;
            response_error <= 1'b0;
            if (command_write && (command_index == INDEX_CTRL)) begin
              halt <= command_data;
            end
          end
        end
        VERDICT: begin
          if (start_accepted || start_refused) begin
            state <= ANSWER;
            acknowledge <= 1'b1;
            response_error <= start_refused;
          end
        end
        default: begin
          if (!request_seen) begin
            state <= IDLE;
            acknowledge <= 1'b0;
            command_busy <= 1'b0;
          end
        end
      endcase
    end
  end

  // response data, held while acknowledge is high
  assign response_load = (state == EXECUTE) || (state == ARM) || (state == VERDICT);
  assign response_next = ((state == EXECUTE) && !command_write) ? read_value : '0;

  mme_clkgate u_response_gate (
    .clk     (clk),
    .enable  (response_load),
    .scan_en (scan_en),
    .gclk    (response_clock)
  );

  always_ff @(posedge response_clock) begin
    response_data <= response_next;
  end

endmodule
