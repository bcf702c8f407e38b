module pae_pass_sequencer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       cap_trigger,
  input  logic       capture_last,
  output logic       request_en,
  output logic [3:0] request_channel,
  output logic [8:0] request_addr
);

  logic       sequencing;
  logic [2:0] idle_count;

  // 16 passes of 512 reads, each after 8 idle cycles
  always_ff @(posedge clk)
    if (!rst_n || cap_trigger) begin
      sequencing <= 1'b0;
      idle_count <= '0;
      request_en <= 1'b0;
      request_channel <= '0;
      request_addr <= '0;
    end else if (capture_last) begin
      sequencing <= 1'b1;
      idle_count <= '0;
      request_en <= 1'b0;
      request_channel <= '0;
      request_addr <= '0;
    end else if (request_en) begin
      request_addr <= request_addr + 9'd1;
      if (request_addr == 9'd511) begin
        request_en <= 1'b0;
        request_channel <= request_channel + 4'd1;
        sequencing <= (request_channel != 4'd15);
      end
    end else if (sequencing) begin
      idle_count <= idle_count + 3'd1;
      request_en <= (idle_count == 3'd7);
    end

endmodule
