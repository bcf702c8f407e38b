module pae_reset_pipe (
  input  logic       clk,
  input  logic       rst_n,
  output logic [2:0] rst_pipe
);

  always_ff @(posedge clk) begin
    rst_pipe <= {rst_pipe[1:0], rst_n};
  end

endmodule
