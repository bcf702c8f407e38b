module pae_rotator #(
  parameter int COEF_WIDTH = 12
) (
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic signed [11:0]           sample_i,
  input  logic signed [11:0]           sample_q,
  input  logic signed [COEF_WIDTH-1:0] cosine,
  input  logic signed [COEF_WIDTH-1:0] sine,
  output logic signed [11:0]           result_i,
  output logic signed [11:0]           result_q
);

  localparam int PRODUCT_WIDTH = COEF_WIDTH + 12;
  localparam int LOW_WIDTH = COEF_WIDTH - 2;

  logic signed [PRODUCT_WIDTH-1:0] full_i_cos;
  logic signed [PRODUCT_WIDTH-1:0] full_q_sin;
  logic signed [PRODUCT_WIDTH-1:0] full_i_sin;
  logic signed [PRODUCT_WIDTH-1:0] full_q_cos;
  logic [LOW_WIDTH:0]              low_sum_q;
  logic signed [13:0]              product_i_cos;
  logic signed [13:0]              product_q_sin;
  logic signed [13:0]              product_i_sin;
  logic signed [13:0]              product_q_cos;
  logic                            borrow_i;
  logic                            carry_q;
  logic signed [14:0]              exact_i;
  logic signed [14:0]              exact_q;
  logic signed [14:0]              sum_i;
  logic signed [14:0]              sum_q;

  // a sum of two products can reach 2^(COEF_WIDTH+11), one bit more than a
  // product. The stage-4 registers keep it from the rounding half upwards,
  // because the bits below the half never carry into the rounded result.
  function automatic logic signed [11:0] round_saturate(input logic signed [14:0] value);
    logic signed [14:0] rounded;
    logic signed [13:0] scaled;
    rounded = value + 15'sd1;
    scaled = rounded[14:1];
    if (scaled[13:11] == 3'b000 || scaled[13:11] == 3'b111)
      return scaled[11:0];
    else if (scaled[13])
      return 12'sh800;
    else
      return 12'sh7ff;
  endfunction

  // stage 3: products
  assign full_i_cos = sample_i * cosine;
  assign full_q_sin = sample_q * sine;
  assign full_i_sin = sample_i * sine;
  assign full_q_cos = sample_q * cosine;

  // Below the rounding half the two products of a sum meet only through one
  // borrow or carry, so stage 3 registers that bit beside the high parts. It
  // is formed from the low product bits, which settle well before the top bits.
  assign low_sum_q = (LOW_WIDTH+1)'(full_i_sin[LOW_WIDTH-1:0]) + (LOW_WIDTH+1)'(full_q_cos[LOW_WIDTH-1:0]);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      product_i_cos <= '0;
      product_q_sin <= '0;
      product_i_sin <= '0;
      product_q_cos <= '0;
      borrow_i <= 1'b0;
      carry_q <= 1'b0;
    end else begin
      product_i_cos <= full_i_cos[PRODUCT_WIDTH-1:LOW_WIDTH];
      product_q_sin <= full_q_sin[PRODUCT_WIDTH-1:LOW_WIDTH];
      product_i_sin <= full_i_sin[PRODUCT_WIDTH-1:LOW_WIDTH];
      product_q_cos <= full_q_cos[PRODUCT_WIDTH-1:LOW_WIDTH];
      borrow_i <= full_i_cos[LOW_WIDTH-1:0] < full_q_sin[LOW_WIDTH-1:0];
      carry_q <= low_sum_q[LOW_WIDTH];
    end
  end

  // stage 4: sums
  assign exact_i = 15'(product_i_cos) - 15'(product_q_sin) - 15'(borrow_i);
  assign exact_q = 15'(product_i_sin) + 15'(product_q_cos) + 15'(carry_q);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sum_i <= '0;
      sum_q <= '0;
    end else begin
      sum_i <= exact_i;
      sum_q <= exact_q;
    end
  end

  // stage 5: round and saturate
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_i <= '0;
      result_q <= '0;
    end else begin
      result_i <= round_saturate(sum_i);
      result_q <= round_saturate(sum_q);
    end
  end

endmodule
