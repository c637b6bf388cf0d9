module mme_bist
  import mme_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             start,
  output logic             done,
  output logic [BANKS-1:0] fail,

  // collar controls, broadcast to every bank
  output logic             bist_mode,
  output logic             bist_enable,
  output logic             bist_write,
  output logic [7:0]       bist_address,
  output logic             bist_data,
  output logic             bist_check,
  output logic             bist_expect,
  input  logic [BANKS-1:0] bist_mismatch
);

  // march c- elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  localparam logic [2:0] ELEMENT_LAST = 3'd5;

  logic       running;
  logic [2:0] element;
  logic [7:0] address;
  logic       phase;
  logic [1:0] drain;
  logic       read_now;
  logic       write_now;
  logic       read_value;
  logic       write_value;
  logic       descending;
  logic       element_end;
  logic       address_end;
  logic       read_q;
  logic       expect_q;
  logic       check_q;

  // element decode
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign read_value = (element == 3'd2) || (element == 3'd4);
  assign write_value = (element == 3'd1) || (element == 3'd3);
  assign read_now = running && (element != 3'd0) && !phase;
  assign write_now = running && (element != 3'd0 && element != ELEMENT_LAST ? phase : element == 3'd0);
  assign address_end = descending ? (address == 8'd0) : (address == 8'hFF);
  assign element_end = address_end && (phase || element == 3'd0 || element == ELEMENT_LAST);

  // address and element sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      element <= 3'd0;
      address <= 8'd0;
      phase <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      element <= 3'd0;
      address <= 8'd0;
      phase <= 1'b0;
    end else if (running) begin
      if (element == 3'd0 || element == ELEMENT_LAST) begin
        phase <= 1'b0;
      end else begin
        phase <= !phase;
      end
      if (element_end) begin
        if (element == ELEMENT_LAST) begin
          running <= 1'b0;
        end
        element <= element + 3'd1;
        address <= (element == 3'd2 || element == 3'd3) ? 8'hFF : 8'd0;
      end else if (phase || element == 3'd0 || element == ELEMENT_LAST) begin
        address <= descending ? address - 8'd1 : address + 8'd1;
      end
    end
  end

  // read data is compared one cycle after the read, the result lands one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      expect_q <= 1'b0;
      check_q <= 1'b0;
      drain <= 2'd0;
      done <= 1'b0;
      fail <= '0;
    end else if (start) begin
      read_q <= 1'b0;
      expect_q <= 1'b0;
      check_q <= 1'b0;
      drain <= 2'd0;
      done <= 1'b0;
      fail <= '0;
    end else begin
      read_q <= read_now;
      expect_q <= read_value;
      check_q <= read_q;
      if (check_q) begin
        fail <= fail | bist_mismatch;
      end
      if (running) begin
        drain <= 2'd3;
      end else if (drain != 2'd0) begin
        drain <= drain - 2'd1;
        if (drain == 2'd1) begin
          done <= 1'b1;
        end
      end
    end
  end

  assign bist_mode = running || (drain != 2'd0);
  assign bist_enable = read_now || write_now;
  assign bist_write = write_now;
  assign bist_address = address;
  assign bist_data = write_value;
  assign bist_check = read_q;
  assign bist_expect = expect_q;

endmodule
