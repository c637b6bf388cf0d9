module mme_hfilter (
  input  logic [63:0]        taps,
  input  logic               half,
  input  logic               whole,
  output logic signed [15:0] sample
);

  logic signed [15:0] tap [8];
  logic signed [15:0] filtered;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      tap[k] = $signed({8'd0, taps[8*k +: 8]});
    end
  end

  // one tree for both filters: quarter -1 4 -10 58 17 -5 1 0, half -1 4 -11 40 40 -11 4 -1
  assign filtered = (tap[1] <<< 2) - tap[0] - (tap[2] <<< 3) - (tap[2] <<< 1) - (half ? tap[2] : 16'sd0)
                    + (half ? tap[3] <<< 5 : tap[3] <<< 6) + (half ? tap[3] <<< 3 : -(tap[3] <<< 2))
                    - (half ? 16'sd0 : tap[3] <<< 1)
                    + (half ? tap[4] <<< 5 : tap[4] <<< 4) + (half ? tap[4] <<< 3 : tap[4])
                    - (half ? tap[5] <<< 3 : tap[5] <<< 2) - (half ? tap[5] <<< 1 : tap[5])
                    - (half ? tap[5] : 16'sd0)
                    + (half ? tap[6] <<< 2 : tap[6]) - (half ? tap[7] : 16'sd0);

  assign sample = whole ? tap[3] <<< 6 : filtered;

endmodule
