module pae_capture (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       scan_en,
  input  logic       trigger,
  output logic       write,
  output logic [8:0] address
);

  // the count starts three below zero, which holds the first write back until
  // the stage-6 register carries the first sample after the trigger
  localparam logic [9:0] START = 10'h3fd;

  logic       busy;
  logic [9:0] count;
  logic       count_enable;
  logic       count_clk;

  always_ff @(posedge clk) begin
    if (!reset_n)
      busy <= 1'b0;
    else if (trigger)
      busy <= 1'b1;
    else if (busy && count == 10'd511)
      busy <= 1'b0;
  end

  // capture counter
  assign count_enable = trigger | busy;

  pae_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_enable),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (trigger)
      count <= START;
    else if (busy)
      count <= count + 10'd1;
  end

  assign write = busy & !count[9];
  assign address = count[8:0];

endmodule
