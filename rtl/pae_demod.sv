module pae_demod (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [23:0] word,
  input  logic [11:0] nco_cos,
  input  logic [11:0] nco_sin,
  input  logic        datapath_enable,
  input  logic        accumulate,
  input  logic        continue_sum,
  output logic [34:0] sum_re,
  output logic [34:0] sum_im
);

  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;
  logic signed [23:0] product_ic;
  logic signed [23:0] product_qs;
  logic signed [23:0] product_qc;
  logic signed [23:0] product_is;
  logic signed [24:0] term_re;
  logic signed [24:0] term_im;
  logic               datapath_clk;
  logic               sum_clk;

  assign sample_i = word[11:0];
  assign sample_q = word[23:12];

  // products
  pae_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  always_ff @(posedge datapath_clk) begin
    product_ic <= sample_i * $signed(nco_cos);
    product_qs <= sample_q * $signed(nco_sin);
    product_qc <= sample_q * $signed(nco_cos);
    product_is <= sample_i * $signed(nco_sin);
  end

  // terms
  always_ff @(posedge datapath_clk) begin
    term_re <= 25'(product_ic) + 25'(product_qs);
    term_im <= 25'(product_qc) - 25'(product_is);
  end

  // accumulators
  pae_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (accumulate),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk)
    if (accumulate) begin
      sum_re <= (continue_sum ? sum_re : 35'd0) + 35'(term_re);
      sum_im <= (continue_sum ? sum_im : 35'd0) + 35'(term_im);
    end

endmodule
