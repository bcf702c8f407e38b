module pae_coef_gen #(
  parameter int COEF_WIDTH = 12
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  start,
  input  logic [15:0]           angle,
  output logic                  done,
  output logic [COEF_WIDTH-1:0] cosine,
  output logic [COEF_WIDTH-1:0] sine
);

  localparam int W = COEF_WIDTH;
  localparam logic signed [17:0] X_START = 18'sd19898;
  localparam logic signed [17:0] ROUND_HALF = 18'sd1 <<< (15 - W);
  localparam logic signed [W+1:0] LIMIT_HIGH = (W+2)'((1 << (W - 1)) - 1);
  localparam logic signed [W+1:0] LIMIT_LOW = -(W+2)'(1 << (W - 1));

  logic                   running;
  logic                   rounding;
  logic [3:0]             step;
  logic                   datapath_enable;
  logic                   datapath_clk;
  logic signed [17:0]     x;
  logic signed [17:0]     y;
  logic signed [15:0]     z;
  logic signed [17:0]     x_shifted;
  logic signed [17:0]     y_shifted;
  logic [15:0]            arctangent;
  logic signed [17:0]     x_rounded;
  logic signed [17:0]     y_rounded;
  logic signed [W+1:0]    x_scaled;
  logic signed [W+1:0]    y_scaled;
  logic                   output_enable;
  logic                   output_clk;

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      rounding <= 1'b0;
      done <= 1'b0;
    end else begin
      running <= start || (running && step != 4'd15);
      rounding <= running && step == 4'd15;
      done <= rounding;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      step <= '0;
    else if (start)
      step <= '0;
    else if (running)
      step <= step + 4'd1;
  end

  // arctangent table, 2^16 to the turn
  always_comb begin
    case (step)
      4'd0: arctangent = 16'd8192;
      4'd1: arctangent = 16'd4836;
      4'd2: arctangent = 16'd2555;
      4'd3: arctangent = 16'd1297;
      4'd4: arctangent = 16'd651;
      4'd5: arctangent = 16'd326;
      4'd6: arctangent = 16'd163;
      4'd7: arctangent = 16'd81;
      4'd8: arctangent = 16'd41;
      4'd9: arctangent = 16'd20;
      4'd10: arctangent = 16'd10;
      4'd11: arctangent = 16'd5;
      4'd12: arctangent = 16'd3;
      4'd13: arctangent = 16'd1;
      4'd14: arctangent = 16'd1;
      default: arctangent = 16'd0;
    endcase
  end

  // rotation, one step a cycle
  assign x_shifted = x >>> step;
  assign y_shifted = y >>> step;
  assign datapath_enable = start || running;

  pae_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  always_ff @(posedge datapath_clk) begin
    if (start) begin
      x <= X_START;
      y <= '0;
      z <= angle;
    end else if (running) begin
      if (!z[15]) begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        z <= z - arctangent;
      end else begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        z <= z + arctangent;
      end
    end
  end

  // rounding and saturation to the coefficient width
  assign x_rounded = x + ROUND_HALF;
  assign y_rounded = y + ROUND_HALF;
  assign x_scaled = x_rounded[17:16-W];
  assign y_scaled = y_rounded[17:16-W];
  assign output_enable = rounding || !rst_n;

  pae_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_enable),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      cosine <= '0;
      sine <= '0;
    end else if (rounding) begin
      if (x_scaled > LIMIT_HIGH)
        cosine <= LIMIT_HIGH[W-1:0];
      else if (x_scaled < LIMIT_LOW)
        cosine <= LIMIT_LOW[W-1:0];
      else
        cosine <= x_scaled[W-1:0];
      if (y_scaled > LIMIT_HIGH)
        sine <= LIMIT_HIGH[W-1:0];
      else if (y_scaled < LIMIT_LOW)
        sine <= LIMIT_LOW[W-1:0];
      else
        sine <= y_scaled[W-1:0];
    end
  end

endmodule
