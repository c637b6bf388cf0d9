module mme_vfilter (
  input  logic signed [15:0] samples [8],
  input  logic               mirror,
  input  logic               half,
  input  logic               whole,
  output logic signed [23:0] left,
  output logic signed [23:0] right
);

  logic signed [23:0] tap [8];

  // mirrored order as in the horizontal filter
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      tap[k] = 24'(mirror ? samples[7-k] : samples[k]);
    end
  end

  // the two halves of the tree are added in the next stage
  always_comb begin
    if (whole) begin
      left = tap[3] <<< 6;
      right = 24'sd0;
    end else begin
      left = (tap[1] <<< 2) - tap[0] - (tap[2] <<< 3) - (tap[2] <<< 1) - (half ? tap[2] : 24'sd0)
             + (half ? tap[3] <<< 5 : tap[3] <<< 6) + (half ? tap[3] <<< 3 : -(tap[3] <<< 2))
             - (half ? 24'sd0 : tap[3] <<< 1);
      right = (half ? tap[4] <<< 5 : tap[4] <<< 4) + (half ? tap[4] <<< 3 : tap[4])
              - (half ? tap[5] <<< 3 : tap[5] <<< 2) - (half ? tap[5] <<< 1 : tap[5])
              - (half ? tap[5] : 24'sd0)
              + (half ? tap[6] <<< 2 : tap[6]) - (half ? tap[7] : 24'sd0);
    end
  end

endmodule
