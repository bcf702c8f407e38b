module pae_normalize (
  input  logic        clk,
  input  logic [34:0] value_re,
  input  logic [34:0] value_im,
  output logic [5:0]  exponent,
  output logic        zero,
  output logic [15:0] scaled_re,
  output logic [15:0] scaled_im
);

  logic [34:0] magnitude_re;
  logic [34:0] magnitude_im;
  logic [34:0] magnitude;
  logic [5:0]  leading;
  logic signed [48:0] extended_re;
  logic signed [48:0] extended_im;
  logic signed [48:0] shifted_re;
  logic signed [48:0] shifted_im;

  // leading bit of the larger magnitude
  assign magnitude_re = value_re[34] ? -value_re : value_re;
  assign magnitude_im = value_im[34] ? -value_im : value_im;
  assign magnitude = magnitude_re | magnitude_im;

  always_comb begin
    leading = '0;
    for (int k = 1; k < 35; k++)
      if (magnitude[k])
        leading = 6'(k);
  end

  always_ff @(posedge clk) begin
    exponent <= leading;
    zero <= (magnitude == '0);
  end

  // the caller holds the input for a second cycle, in which the shift uses the exponent
  assign extended_re = {value_re, 14'd0};
  assign extended_im = {value_im, 14'd0};
  assign shifted_re = extended_re >>> exponent;
  assign shifted_im = extended_im >>> exponent;
  assign scaled_re = shifted_re[15:0];
  assign scaled_im = shifted_im[15:0];

endmodule
