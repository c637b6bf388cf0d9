`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 34;

  logic          clk = 1'b0;
  logic          hclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] lfsr [CHAINS];
  int            cycles;

  // every functional input is held at 0 and both resets are released, so nothing but the shift moves
  mme_top dut (
    .clk           (clk),
    .hclk          (hclk),
    .rst_n         (1'b1),
    .hresetn       (1'b1),
    .job_valid     (1'b0),
    .job_last      (1'b0),
    .job_data      (128'd0),
    .job_ready     (),
    .fill_valid    (1'b0),
    .fill_last     (1'b0),
    .fill_part     (3'd0),
    .fill_list     (1'b0),
    .fill_col      (3'd0),
    .fill_row      (5'd0),
    .fill_data     (256'd0),
    .fill_ready    (),
    .res_valid     (),
    .res_last      (),
    .res_data      (),
    .res_ready     (1'b0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (32'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hrdata    (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // a 10 ns shift clock, the same edge on both clocks, since no chain mixes them
  always #5 clk = ~clk;
  always #5 hclk = ~hclk;

  // each chain gets its own maximal-length sequence, printed beside what comes out, so that the
  // comparison needs no model of the generator
  function automatic logic [33:0] step(input logic [33:0] value);
    return {value[32:0], value[33] ^ value[26] ^ value[1] ^ value[0]};
  endfunction

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN error: no +cycles");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 34'h1 + 34'(chain) * 34'h2545F491;
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      // sample before the edge, then drive the next bit well clear of it
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = step(lfsr[chain]);
      end
      #4;
      $display("SCAN %0d %b %b", cycle, scan_in, scan_out);
    end
    $display("SCAN done");
    $finish;
  end

endmodule
