module pae_cordic_vector (
  input  logic        clk,
  input  logic        load,
  input  logic        iterate,
  input  logic [3:0]  iteration,
  input  logic [15:0] start_x,
  input  logic [15:0] start_y,
  output logic [15:0] angle
);

  logic signed [17:0] x;
  logic signed [17:0] y;
  logic signed [17:0] extended_x;
  logic signed [17:0] extended_y;
  logic signed [17:0] shifted_x;
  logic signed [17:0] shifted_y;
  logic [15:0]        arctangent;

  assign extended_x = 18'($signed(start_x));
  assign extended_y = 18'($signed(start_y));
  assign shifted_x = x >>> iteration;
  assign shifted_y = y >>> iteration;

  always_comb
    case (iteration)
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

  // left half plane turned by half a turn first
  always_ff @(posedge clk)
    if (load) begin
      x <= extended_x[17] ? -extended_x : extended_x;
      y <= extended_x[17] ? -extended_y : extended_y;
      angle <= extended_x[17] ? 16'd32768 : 16'd0;
    end else if (iterate) begin
      if (!y[17]) begin
        x <= x + shifted_y;
        y <= y - shifted_x;
        angle <= angle + arctangent;
      end else begin
        x <= x - shifted_y;
        y <= y + shifted_x;
        angle <= angle - arctangent;
      end
    end

endmodule
