module mme_ahb_regs (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_en,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [5:0]  ahb_index,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_write_value,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // handshake with the core side
  output logic        request,
  output logic [2:0]  request_index,
  output logic        request_write,
  output logic        request_data,
  input  logic        acknowledge,
  input  logic        command_busy,
  input  logic        response_error,
  input  logic [31:0] response_data,
  input  logic        core_rst_n
);

  localparam logic [31:0] ID_VALUE = 32'h4D4D_4501;
  localparam logic [5:0] INDEX_ID = 6'd0;
  localparam logic [5:0] INDEX_RESET_STATUS = 6'd6;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_FREE,
    REQUEST,
    ERROR
  } state_t;

  state_t      state;
  logic        acknowledge_seen;
  logic        busy_seen;
  logic        core_up_seen;
  logic        core_down;
  logic        address_phase;
  logic        core_register;
  logic        size_ok;
  logic [31:0] local_value;
  logic [2:0]  transfer_index;
  logic        transfer_write;
  logic        request_load;
  logic        request_clock;

  // Acknowledge and busy reset to 1, so that after a fabric reset no new
  // request is raised before the core has dropped the previous one.
  mme_sync #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  mme_sync #(
    .RESET_VALUE (1'b1)
  ) u_busy_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (command_busy),
    .q     (busy_seen)
  );

  mme_sync #(
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_rst_n),
    .q     (core_up_seen)
  );

  assign core_down = !core_up_seen;

  // address phase decode
  assign address_phase = ahb_hsel && ahb_hready && ((ahb_htrans == 2'b10) || (ahb_htrans == 2'b11));
  assign core_register = (ahb_index >= 6'd1) && (ahb_index <= 6'd5);
  assign size_ok = (ahb_hsize == 3'b010);

  always_comb begin
    if (ahb_hwrite) begin
      local_value = '0;
    end else if (ahb_index == INDEX_ID) begin
      local_value = ID_VALUE;
    end else if (ahb_index == INDEX_RESET_STATUS) begin
      local_value = {31'd0, core_down};
    end else begin
      local_value = '0;
    end
  end

  // transfer state
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
      request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b0;
          if (address_phase) begin
            ahb_hrdata <= '0;
            if (!size_ok || (core_register && core_down)) begin
              state <= ERROR;
              ahb_hreadyout <= 1'b0;
              ahb_hresp <= 1'b1;
            end else if (core_register) begin
              state <= WAIT_FREE;
              ahb_hreadyout <= 1'b0;
            end else begin
              ahb_hrdata <= local_value;
            end
          end
        end
        WAIT_FREE: begin
          if (core_down) begin
            state <= ERROR;
            ahb_hresp <= 1'b1;
          end else if (!acknowledge_seen && !busy_seen) begin
            state <= REQUEST;
            request <= 1'b1;
          end
        end
        REQUEST: begin
          if (acknowledge_seen) begin
            request <= 1'b0;
            if (response_error) begin
              state <= ERROR;
              ahb_hresp <= 1'b1;
            end else begin
              state <= IDLE;
              ahb_hreadyout <= 1'b1;
              ahb_hrdata <= transfer_write ? '0 : response_data;
            end
          end else if (core_down) begin
            state <= ERROR;
            request <= 1'b0;
            ahb_hresp <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    if (address_phase && (state == IDLE)) begin
      transfer_index <= ahb_index[2:0];
      transfer_write <= ahb_hwrite;
    end
  end

  // Request fields have no reset, so that a fabric reset while the core
  // reads them cannot change the command under it. A load in the first
  // cycle of a fabric reset raises no request, so hresetn stays out of the
  // gate's enable.
  assign request_load = (state == WAIT_FREE) && !core_down && !acknowledge_seen && !busy_seen;

  mme_clkgate u_request_gate (
    .clk     (hclk),
    .enable  (request_load),
    .scan_en (scan_en),
    .gclk    (request_clock)
  );

  always_ff @(posedge request_clock) begin
    request_index <= transfer_index;
    request_write <= transfer_write;
    request_data <= ahb_write_value;
  end

  // the core reads the request fields while request is high
  assert property (@(posedge hclk) disable iff (hresetn !== 1'b1) !($past(request) && request) || ({request_index, request_write, request_data} == $past({request_index, request_write, request_data})));

endmodule
