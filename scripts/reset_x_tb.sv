`timescale 1ns / 1ps

module reset_x_tb;

  logic          clk = 1'b0;
  logic          hclk = 1'b0;
  logic          rst_n = 1'b0;
  logic          hresetn = 1'b0;
  logic          job_ready;
  logic          fill_ready;
  logic          res_valid;
  logic          res_last;
  logic [63:0]   res_data;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic [31:0]   ahb_hrdata;
  logic [33:0]   scan_out;
  int            unknown;
  int            samples;
  int            last_unknown;
  bit            judging;

  // every input is known from time 0 and idle: no job, no fill, no bus transfer, scan off
  mme_top dut (
    .clk           (clk),
    .hclk          (hclk),
    .rst_n         (rst_n),
    .hresetn       (hresetn),
    .job_valid     (1'b0),
    .job_last      (1'b0),
    .job_data      (128'd0),
    .job_ready     (job_ready),
    .fill_valid    (1'b0),
    .fill_last     (1'b0),
    .fill_part     (3'd0),
    .fill_list     (1'b0),
    .fill_col      (3'd0),
    .fill_row      (5'd0),
    .fill_data     (256'd0),
    .fill_ready    (fill_ready),
    .res_valid     (res_valid),
    .res_last      (res_last),
    .res_data      (res_data),
    .res_ready     (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (32'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd3),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (34'd0),
    .scan_out      (scan_out)
  );

  function automatic int unknown_bits(input logic [63:0] value);
    int count = 0;
    foreach (value[bit_index]) count += $isunknown(value[bit_index]);
    return count;
  endfunction

  always #0.4715 clk = ~clk;

  initial begin
    #0.31;
    forever #1.25 hclk = ~hclk;
  end

  // core outputs, once rst_n has passed its synchronizer. res_last is read only with res_valid, so
  // it counts whenever res_valid is not low.
  always @(negedge clk) begin
    if (judging) begin
      samples++;
      if ($isunknown({job_ready, fill_ready, res_valid}) || (res_valid !== 1'b0 && $isunknown(res_last))) begin
        unknown++;
        if (unknown <= 10)
          $display("RESETX %0.0f ps: job_ready %b fill_ready %b res_valid %b res_last %b", $realtime * 1000, job_ready, fill_ready, res_valid, res_last);
      end
      if ($isunknown(res_last)) last_unknown++;
    end
  end

  // bus outputs
  always @(negedge hclk) begin
    if (judging) begin
      samples++;
      if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
        unknown++;
        if (unknown <= 10)
          $display("RESETX %0.0f ps: ahb_hreadyout %b ahb_hresp %b", $realtime * 1000, ahb_hreadyout, ahb_hresp);
      end
    end
  end

  initial begin
    // both resets from power-up; the core's acts from the third clk edge, the bus's at the first hclk edge
    repeat (4) @(posedge clk);
    repeat (2) @(posedge hclk);
    judging = 1'b1;
    repeat (16) @(posedge clk);
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (64) @(posedge clk);
    judging = 1'b0;

    $display("RESETX qualified and data outputs: res_last unknown in %0d cycles with res_valid low; unknown bits of res_data %0d, ahb_hrdata %0d, scan_out %0d",
             last_unknown, unknown_bits(res_data), unknown_bits(ahb_hrdata), unknown_bits(scan_out));
    if (samples == 0) begin
      $error("RESETX no sample was taken");
    end else if (unknown != 0) begin
      $error("RESETX FAIL: %0d of %0d samples of the control outputs were unknown", unknown, samples);
    end else begin
      $display("RESETX PASS: %0d samples, no control output unknown", samples);
    end
    $finish;
  end

endmodule
