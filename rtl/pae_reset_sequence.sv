module pae_reset_sequence (
  input  logic clk,
  input  logic rst_n,
  output logic reset_lo,
  output logic commands_open
);

  // edges counted from the first one that sees the core reset released
  localparam logic [8:0] LO_COUNT = 9'd4;
  localparam logic [8:0] OPEN_COUNT = 9'd266;

  logic [8:0] count;

  always_ff @(posedge clk) begin
    if (!rst_n)
      count <= '0;
    else if (count != OPEN_COUNT)
      count <= count + 9'd1;
  end

  assign reset_lo = count == LO_COUNT;
  assign commands_open = count == OPEN_COUNT;

endmodule
