module pae_phase_estimate (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [34:0] channel_re,
  input  logic [34:0] channel_im,
  input  logic [34:0] reference_re,
  input  logic [34:0] reference_im,
  output logic        result_valid,
  output logic [15:0] result_phase,
  output logic [6:0]  result_exponent,
  output logic        result_zero
);

  // steps of one estimate
  localparam logic [4:0] STEP_CHANNEL = 5'd2;
  localparam logic [4:0] STEP_REFERENCE = 5'd4;
  localparam logic [4:0] STEP_PRODUCT_FIRST = 5'd7;
  localparam logic [4:0] STEP_VECTOR_LOAD = 5'd12;
  localparam logic [4:0] STEP_VECTOR_LAST = 5'd28;
  localparam logic [4:0] STEP_RESULT = 5'd29;

  logic [4:0]  step;
  logic [34:0] norm_re;
  logic [34:0] norm_im;
  logic [5:0]  norm_exponent;
  logic        norm_zero;
  logic [15:0] scaled_re;
  logic [15:0] scaled_im;
  logic [15:0] channel_scaled_re;
  logic [15:0] channel_scaled_im;
  logic [5:0]  channel_exponent;
  logic        channel_zero;
  logic [15:0] reference_scaled_re;
  logic [15:0] reference_scaled_im;
  logic [5:0]  reference_exponent;
  logic        reference_zero;
  logic [15:0] operand_a;
  logic [15:0] operand_b;
  logic [31:0] product;
  logic [32:0] correlation_re;
  logic [32:0] correlation_im;
  logic        vector_load;
  logic        vector_iterate;
  logic [3:0]  iteration;
  logic [15:0] angle;
  logic [7:0]  exponent_sum;
  logic        datapath_clk;
  logic        result_enable;
  logic        result_clk;

  always_ff @(posedge clk)
    if (!rst_n)
      step <= '0;
    else if (step == STEP_RESULT)
      step <= '0;
    else if (step != '0 || start)
      step <= step + 5'd1;

  // datapath clocked in steps 1 to 29, whose last edge loads the values
  // that an idle cycle would
  pae_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (step != '0),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // C in steps 1 and 2, R in 3 and 4, P otherwise, so that eP holds to the result
  always_comb
    if (step == 5'd1 || step == STEP_CHANNEL) begin
      norm_re = channel_re;
      norm_im = channel_im;
    end else if (step == 5'd3 || step == STEP_REFERENCE) begin
      norm_re = reference_re;
      norm_im = reference_im;
    end else begin
      norm_re = 35'($signed(correlation_re));
      norm_im = 35'($signed(correlation_im));
    end

  pae_normalize u_normalize (
    .clk       (datapath_clk),
    .value_re  (norm_re),
    .value_im  (norm_im),
    .exponent  (norm_exponent),
    .zero      (norm_zero),
    .scaled_re (scaled_re),
    .scaled_im (scaled_im)
  );

  always_ff @(posedge datapath_clk) begin
    if (step == STEP_CHANNEL) begin
      channel_scaled_re <= scaled_re;
      channel_scaled_im <= scaled_im;
      channel_exponent <= norm_exponent;
      channel_zero <= norm_zero;
    end
    if (step == STEP_REFERENCE) begin
      reference_scaled_re <= scaled_re;
      reference_scaled_im <= scaled_im;
      reference_exponent <= norm_exponent;
      reference_zero <= norm_zero;
    end
  end

  // Cn x conj(Rn), one product a cycle in steps 5 to 8
  assign operand_a = (step == 5'd6 || step == 5'd7) ? channel_scaled_im : channel_scaled_re;
  assign operand_b = (step == 5'd5 || step == 5'd7) ? reference_scaled_re : reference_scaled_im;

  pae_multiply_16x16 u_multiply (
    .clk       (datapath_clk),
    .operand_a (operand_a),
    .operand_b (operand_b),
    .product   (product)
  );

  always_ff @(posedge datapath_clk)
    case (step)
      STEP_PRODUCT_FIRST: correlation_re <= 33'($signed(product));
      STEP_PRODUCT_FIRST + 5'd1: correlation_re <= correlation_re + 33'($signed(product));
      STEP_PRODUCT_FIRST + 5'd2: correlation_im <= 33'($signed(product));
      STEP_PRODUCT_FIRST + 5'd3: correlation_im <= correlation_im - 33'($signed(product));
      default: ;
    endcase

  // angle of Pn
  assign vector_load = (step == STEP_VECTOR_LOAD);
  assign vector_iterate = (step > STEP_VECTOR_LOAD) && (step <= STEP_VECTOR_LAST);
  assign iteration = step[3:0] + 4'd3;

  pae_cordic_vector u_cordic (
    .clk       (datapath_clk),
    .load      (vector_load),
    .iterate   (vector_iterate),
    .iteration (iteration),
    .start_x   (scaled_re),
    .start_y   (scaled_im),
    .angle     (angle)
  );

  // E = eP + eC + eR - 28, with eP still in the normalizer
  assign exponent_sum = 8'(norm_exponent) + 8'(channel_exponent) + 8'(reference_exponent) - 8'd28;

  // result registers, also clocked in the cycle after the result so that valid falls
  assign result_enable = !rst_n || step == STEP_RESULT || result_valid;

  pae_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_enable),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk)
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_phase <= '0;
      result_exponent <= '0;
      result_zero <= 1'b0;
    end else begin
      result_valid <= (step == STEP_RESULT);
      if (step == STEP_RESULT) begin
        result_phase <= angle;
        result_zero <= channel_zero || reference_zero || norm_zero;
        result_exponent <= (channel_zero || reference_zero || norm_zero) ? 7'd0 : exponent_sum[6:0];
      end
    end

endmodule
