module pae_sample_port #(
  parameter int WIDTH = 48
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] smp_i,
  input  logic [WIDTH-1:0] smp_q,
  output logic [WIDTH-1:0] port_i,
  output logic [WIDTH-1:0] port_q
);

  always_ff @(posedge clk) begin
    port_i <= smp_i;
    port_q <= smp_q;
  end

endmodule
