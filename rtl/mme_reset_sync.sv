module mme_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  // synchronous flops only: the kit has no scan flop with an asynchronous reset,
  // so assertion also waits two clock edges
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  // test mode bypasses the synchronizer. The raw reset passes a gate of its own, whose output is
  // constant with test mode low; folded into the reset logic, it stayed on the reset tree's paths.
  logic bypass;

  mme_test_pass u_bypass (
    .test_mode (test_mode),
    .in        (rst_n_in),
    .out       (bypass)
  );

  assign rst_n_out = bypass | (stage2 & !test_mode);

endmodule
