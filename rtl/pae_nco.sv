module pae_nco (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        load_step,
  input  logic        running,
  input  logic [15:0] nco_step,
  output logic [15:0] step,
  output logic [11:0] nco_cos,
  output logic [11:0] nco_sin
);

  logic        step_clk;
  logic [15:0] phase;
  logic [8:0]  near_index;
  logic [8:0]  far_index;
  logic [10:0] near_value;
  logic [10:0] far_value;
  logic [10:0] near;
  logic [10:0] far;
  logic [1:0]  quadrant;

  // step of the pass, kept until the next pass starts
  pae_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (load_step),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk)
    step <= nco_step;

  // phase of address a is a * step, so it restarts with every pass
  always_ff @(posedge clk)
    phase <= running ? phase + step : 16'd0;

  // quarter-wave lookup
  assign near_index = {1'b0, phase[13:6]};
  assign far_index = 9'd256 - near_index;

  pae_nco_table u_near (
    .index (near_index),
    .value (near_value)
  );

  pae_nco_table u_far (
    .index (far_index),
    .value (far_value)
  );

  always_ff @(posedge clk) begin
    near <= near_value;
    far <= far_value;
    quadrant <= phase[15:14];
  end

  // quadrant signs
  always_ff @(posedge clk)
    case (quadrant)
      2'd0: begin
        nco_cos <= {1'b0, far};
        nco_sin <= {1'b0, near};
      end
      2'd1: begin
        nco_cos <= -{1'b0, near};
        nco_sin <= {1'b0, far};
      end
      2'd2: begin
        nco_cos <= -{1'b0, far};
        nco_sin <= -{1'b0, near};
      end
      default: begin
        nco_cos <= {1'b0, near};
        nco_sin <= -{1'b0, far};
      end
    endcase

endmodule
