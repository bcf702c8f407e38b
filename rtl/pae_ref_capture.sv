module pae_ref_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cap_trigger,
  input  logic [11:0] ref_i,
  input  logic [11:0] ref_q,
  input  logic        read_request,
  input  logic        word_load,
  output logic        capture_last,
  output logic [23:0] ref_word
);

  logic        capturing;
  logic        sram_enable;
  logic        sram_write;
  logic [8:0]  sram_addr;
  logic [31:0] sram_rdata;
  logic        control_enable;
  logic        control_clk;
  logic        word_clk;

  assign capture_last = capturing && (sram_addr == 9'd511);

  // reset is taken through D, so it must open the gate
  assign control_enable = !rst_n || cap_trigger || capturing || read_request || sram_enable;

  pae_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // sram control, written at T+2+a and read for the passes
  always_ff @(posedge control_clk)
    if (!rst_n) begin
      capturing <= 1'b0;
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      sram_addr <= '0;
    end else if (cap_trigger) begin
      capturing <= 1'b1;
      sram_enable <= 1'b1;
      sram_write <= 1'b1;
      sram_addr <= '0;
    end else if (capturing) begin
      capturing <= !capture_last;
      sram_enable <= !capture_last;
      sram_write <= !capture_last;
      sram_addr <= sram_addr + 9'd1;
    end else if (read_request || sram_enable) begin
      sram_enable <= read_request;
      sram_write <= 1'b0;
      sram_addr <= sram_enable ? sram_addr + 9'd1 : 9'd0;
    end

  pae_sram_512x32 u_sram (
    .clk    (clk),
    .enable (sram_enable),
    .write  (sram_write),
    .addr   (sram_addr),
    .wdata  ({8'd0, ref_q, ref_i}),
    .rdata  (sram_rdata)
  );

  // read register at the macro pins
  pae_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_load),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk)
    ref_word <= sram_rdata[23:0];

endmodule
