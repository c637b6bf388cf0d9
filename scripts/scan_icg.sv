// behaviour shared by the kit's integrated clock gates: the enable is caught by a latch that is
// open while the clock is low, and the test enable opens the gate on its own
module scan_clock_gate (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open_gate;

  always_latch begin
    if (!CLK) open_gate = ENA | SE;
  end

  assign GCLK = CLK & open_gate;

endmodule
