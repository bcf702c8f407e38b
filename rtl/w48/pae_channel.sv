module pae_channel #(
  parameter int COEF_WIDTH = 12
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,
  input  logic [11:0]           smp_i,
  input  logic [11:0]           smp_q,
  input  logic [COEF_WIDTH-1:0] coef_cos,
  input  logic [COEF_WIDTH-1:0] coef_sin,
  input  logic                  coef_apply,
  input  logic                  capture_trigger,
  input  logic                  read_request,
  input  logic [8:0]            read_address,
  output logic [11:0]           out_i,
  output logic [11:0]           out_q,
  output logic [23:0]           read_word
);

  localparam logic [COEF_WIDTH-1:0] COS_RESET = {1'b0, {(COEF_WIDTH-1){1'b1}}};

  logic signed [11:0]           stage2_i;
  logic signed [11:0]           stage2_q;
  logic signed [11:0]           stage5_i;
  logic signed [11:0]           stage5_q;
  logic signed [COEF_WIDTH-1:0] cosine;
  logic signed [COEF_WIDTH-1:0] sine;
  logic                         coef_enable;
  logic                         coef_clk;
  logic                         capture_write;
  logic [8:0]                   capture_address;
  logic                         pair_write;
  logic                         word_held;
  logic                         sram_enable;
  logic                         sram_write;
  logic                         hold_load;
  logic                         word_valid;
  logic                         read_pending;
  logic                         read_issued;
  logic                         address_enable;
  logic                         address_clk;
  logic [7:0]                   sram_address;
  logic                         read_half;
  logic                         select_half;
  logic                         hold_clk;
  logic [23:0]                  live_sample;
  logic [23:0]                  capture_sample;
  logic [23:0]                  held_sample;
  logic [47:0]                  sram_wdata;
  logic [47:0]                  sram_rdata;
  logic                         read_clk;

  // stage 2: input register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage2_i <= '0;
      stage2_q <= '0;
    end else begin
      stage2_i <= smp_i;
      stage2_q <= smp_q;
    end
  end

  // coefficient registers
  // the gate also opens during reset, because the reset value is loaded through D
  assign coef_enable = coef_apply | !reset_n;

  pae_clock_gate u_coef_gate (
    .clk         (clk),
    .enable      (coef_enable),
    .test_enable (scan_en),
    .gated_clk   (coef_clk)
  );

  always_ff @(posedge coef_clk) begin
    if (!reset_n) begin
      cosine <= COS_RESET;
      sine <= '0;
    end else if (coef_apply) begin
      cosine <= coef_cos;
      sine <= coef_sin;
    end
  end

  // stages 3 to 5
  pae_rotator #(
    .COEF_WIDTH (COEF_WIDTH)
  ) u_rotator (
    .clk      (clk),
    .reset_n  (reset_n),
    .sample_i (stage2_i),
    .sample_q (stage2_q),
    .cosine   (cosine),
    .sine     (sine),
    .result_i (stage5_i),
    .result_q (stage5_q)
  );

  // stage 6: output register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_i <= '0;
      out_q <= '0;
    end else begin
      out_i <= stage5_i;
      out_q <= stage5_q;
    end
  end

  // capture control
  pae_capture u_capture (
    .clk     (clk),
    .reset_n (reset_n),
    .scan_en (scan_en),
    .trigger (capture_trigger),
    .write   (capture_write),
    .address (capture_address)
  );

  // A pair is written at its odd count. A read of the word that the macro
  // output still holds makes no access, and a read that meets any capture
  // count is refused, as when every count wrote.
  assign pair_write = capture_write & capture_address[0];
  assign word_held = word_valid && sram_address == read_address[8:1];

  // sram control and read flags
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      hold_load <= 1'b0;
      word_valid <= 1'b0;
      read_pending <= 1'b0;
      read_issued <= 1'b0;
    end else begin
      sram_enable <= pair_write | (read_request & !capture_write & !word_held);
      sram_write <= capture_write;
      hold_load <= capture_write & !capture_address[0];
      word_valid <= !capture_write & (read_request | word_valid);
      read_pending <= read_request & !capture_write;
      read_issued <= read_pending;
    end
  end

  // sram word address and read half, loaded only for an access
  assign address_enable = capture_write | read_request;

  pae_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (address_enable),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (capture_write) begin
      sram_address <= capture_address[8:1];
      read_half <= capture_address[0];
    end else begin
      sram_address <= read_address[8:1];
      read_half <= read_address[0];
    end
  end

  // the next read reloads read_half before the read register takes its word
  always_ff @(posedge clk) begin
    select_half <= read_half;
  end

  // even sample of a pair, held until its odd sample is written
  pae_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  // The output registers change in every cycle, so the memory's data pins
  // and the hold register see them only while the capture writes.
  assign live_sample = {out_q, out_i};
  assign capture_sample = live_sample & {24{sram_write}};

  always_ff @(posedge hold_clk) begin
    held_sample <= capture_sample;
  end

  // even sample in the even bits, so that both halves of a bit meet at
  // neighbouring macro pins
  always_comb begin
    for (int j = 0; j < 24; j++) begin
      sram_wdata[2*j] = held_sample[j];
      sram_wdata[2*j+1] = capture_sample[j];
    end
  end

  pae_sram_256x48 u_sram (
    .clk    (clk),
    .enable (sram_enable),
    .write  (sram_write),
    .addr   (sram_address),
    .wdata  (sram_wdata),
    .rdata  (sram_rdata)
  );

  // read register at the macro pins
  pae_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_issued),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    for (int j = 0; j < 24; j++)
      read_word[j] <= select_half ? sram_rdata[2*j+1] : sram_rdata[2*j];
  end

endmodule
