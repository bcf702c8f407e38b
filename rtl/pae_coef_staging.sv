module pae_coef_staging #(
  parameter int COEF_WIDTH = 12,
  parameter int QUAD = 0
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    write,
  input  logic [3:0]              channel,
  input  logic [COEF_WIDTH-1:0]   cosine,
  input  logic [COEF_WIDTH-1:0]   sine,
  output logic [4*COEF_WIDTH-1:0] coef_cos,
  output logic [4*COEF_WIDTH-1:0] coef_sin
);

  localparam int W = COEF_WIDTH;
  localparam logic [W-1:0] COS_RESET = {1'b0, {(W-1){1'b1}}};

  for (genvar k = 0; k < 4; k++) begin : g_channel
    logic select;
    logic enable;
    logic gated_clk;
    logic [W-1:0] cos_held;
    logic [W-1:0] sin_held;

    assign select = write && channel == 4'(4 * QUAD + k);
    assign enable = select || !rst_n;

    pae_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        cos_held <= COS_RESET;
        sin_held <= '0;
      end else if (select) begin
        cos_held <= cosine;
        sin_held <= sine;
      end
    end

    assign coef_cos[W*k +: W] = cos_held;
    assign coef_sin[W*k +: W] = sin_held;
  end

endmodule
