module pae_multiply_16x16 (
  input  logic        clk,
  input  logic [15:0] operand_a,
  input  logic [15:0] operand_b,
  output logic [31:0] product
);

  logic signed [24:0] partial_low;
  logic signed [23:0] partial_high;

  // two 16x8 partial products, then their sum
  always_ff @(posedge clk) begin
    partial_low <= $signed(operand_a) * $signed({1'b0, operand_b[7:0]});
    partial_high <= $signed(operand_a) * $signed(operand_b[15:8]);
  end

  always_ff @(posedge clk)
    product <= {partial_high, 8'd0} + 32'(partial_low);

endmodule
