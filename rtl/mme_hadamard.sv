module mme_hadamard (
  input  logic signed [8:0]  residual [16],
  output logic signed [12:0] coefficient [16]
);

  logic signed [10:0] rows [16];

  // rows, then columns
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      logic signed [9:0] sum01;
      logic signed [9:0] difference01;
      logic signed [9:0] sum23;
      logic signed [9:0] difference23;
      sum01 = 10'(residual[4*r]) + 10'(residual[4*r+1]);
      difference01 = 10'(residual[4*r]) - 10'(residual[4*r+1]);
      sum23 = 10'(residual[4*r+2]) + 10'(residual[4*r+3]);
      difference23 = 10'(residual[4*r+2]) - 10'(residual[4*r+3]);
      rows[4*r] = 11'(sum01) + 11'(sum23);
      rows[4*r+1] = 11'(difference01) + 11'(difference23);
      rows[4*r+2] = 11'(sum01) - 11'(sum23);
      rows[4*r+3] = 11'(difference01) - 11'(difference23);
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic signed [11:0] sum01;
      logic signed [11:0] difference01;
      logic signed [11:0] sum23;
      logic signed [11:0] difference23;
      sum01 = 12'(rows[c]) + 12'(rows[4+c]);
      difference01 = 12'(rows[c]) - 12'(rows[4+c]);
      sum23 = 12'(rows[8+c]) + 12'(rows[12+c]);
      difference23 = 12'(rows[8+c]) - 12'(rows[12+c]);
      coefficient[c] = 13'(sum01) + 13'(sum23);
      coefficient[4+c] = 13'(difference01) + 13'(difference23);
      coefficient[8+c] = 13'(sum01) - 13'(sum23);
      coefficient[12+c] = 13'(difference01) - 13'(difference23);
    end
  end

endmodule
