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
  logic        macro_enable;
  logic        read_half;
  logic [23:0] live_sample;
  logic [23:0] capture_sample;
  logic [23:0] held_sample;
  logic [47:0] sram_wdata;
  logic [47:0] sram_rdata;
  logic        control_enable;
  logic        control_clk;
  logic        hold_enable;
  logic        hold_clk;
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

  // Sample addresses as when every address was written. The macro is
  // enabled for a write at the odd address of a pair and for a read at the
  // even one; reads always start at 0 and step by one, so the odd address
  // finds its word still on the macro output.
  always_ff @(posedge control_clk)
    if (!rst_n) begin
      capturing <= 1'b0;
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      sram_addr <= '0;
      macro_enable <= 1'b0;
    end else if (cap_trigger) begin
      capturing <= 1'b1;
      sram_enable <= 1'b1;
      sram_write <= 1'b1;
      sram_addr <= '0;
      macro_enable <= 1'b0;
    end else if (capturing) begin
      capturing <= !capture_last;
      sram_enable <= !capture_last;
      sram_write <= !capture_last;
      sram_addr <= sram_addr + 9'd1;
      macro_enable <= !capture_last && !sram_addr[0];
    end else if (read_request || sram_enable) begin
      sram_enable <= read_request;
      sram_write <= 1'b0;
      sram_addr <= sram_enable ? sram_addr + 9'd1 : 9'd0;
      macro_enable <= read_request && (!sram_enable || sram_addr[0]);
    end

  // half of the word last read, for the read register
  always_ff @(posedge control_clk)
    read_half <= sram_addr[0];

  // The reference inputs change in every cycle, so the memory's data pins
  // and the hold register see them only while the capture writes.
  assign live_sample = {ref_q, ref_i};
  assign capture_sample = live_sample & {24{sram_write}};

  // even sample of a pair, held until its odd sample is written
  assign hold_enable = sram_enable && sram_write && !sram_addr[0];

  pae_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_enable),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk)
    held_sample <= capture_sample;

  always_comb
    for (int j = 0; j < 24; j++) begin
      sram_wdata[2*j] = held_sample[j];
      sram_wdata[2*j+1] = capture_sample[j];
    end

  pae_sram_256x48 u_sram (
    .clk    (clk),
    .enable (macro_enable),
    .write  (sram_write),
    .addr   (sram_addr[8:1]),
    .wdata  (sram_wdata),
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
    for (int j = 0; j < 24; j++)
      ref_word[j] <= read_half ? sram_rdata[2*j+1] : sram_rdata[2*j];

endmodule
