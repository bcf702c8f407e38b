module pae_quad #(
  parameter int COEF_WIDTH = 14
) (
  input  logic                    smp_clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [47:0]             smp_i,
  input  logic [47:0]             smp_q,
  input  logic [4*COEF_WIDTH-1:0] coef_cos,
  input  logic [4*COEF_WIDTH-1:0] coef_sin,
  input  logic                    coef_apply,
  input  logic                    cap_trigger,
  input  logic                    meas_en,
  input  logic [1:0]              meas_channel,
  input  logic [8:0]              meas_addr,
  output logic [23:0]             meas_data,
  input  logic [1:0]              scan_in,
  output logic [1:0]              scan_out,
  output logic [47:0]             out_i,
  output logic [47:0]             out_q
);

  logic        reset_n;
  logic        trigger;
  logic        request_enable;
  logic        request_clk;
  logic [1:0]  request_channel;
  logic [8:0]  request_address;
  logic [3:0]  read_request;
  logic [4:0]  pending_enable;
  logic        pending_shift;
  logic        pending_clk;
  logic [1:0]  pending_channel [3];
  logic [23:0] read_word [4];
  logic        return_enable;
  logic        return_clk;
  logic [23:0] selected_word;

  // chains are stitched after placement
  assign scan_out = 2'b00;

  // reset register
  always_ff @(posedge smp_clk) begin
    reset_n <= rst_n;
  end

  // trigger register
  always_ff @(posedge smp_clk) begin
    if (!reset_n)
      trigger <= 1'b0;
    else
      trigger <= cap_trigger;
  end

  // read request register
  always_ff @(posedge smp_clk) begin
    if (!reset_n)
      request_enable <= 1'b0;
    else
      request_enable <= meas_en;
  end

  pae_clock_gate u_request_gate (
    .clk         (smp_clk),
    .enable      (meas_en),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_channel <= meas_channel;
    request_address <= meas_addr;
  end

  for (genvar k = 0; k < 4; k++) begin : g_request
    assign read_request[k] = request_enable && request_channel == 2'(k);
  end

  // channels
  for (genvar k = 0; k < 4; k++) begin : g_channel
    pae_channel #(
      .COEF_WIDTH (COEF_WIDTH)
    ) u_channel (
      .clk             (smp_clk),
      .reset_n         (reset_n),
      .scan_en         (scan_en),
      .smp_i           (smp_i[12*k +: 12]),
      .smp_q           (smp_q[12*k +: 12]),
      .coef_cos        (coef_cos[COEF_WIDTH*k +: COEF_WIDTH]),
      .coef_sin        (coef_sin[COEF_WIDTH*k +: COEF_WIDTH]),
      .coef_apply      (coef_apply),
      .capture_trigger (trigger),
      .read_request    (read_request[k]),
      .read_address    (request_address),
      .out_i           (out_i[12*k +: 12]),
      .out_q           (out_q[12*k +: 12]),
      .read_word       (read_word[k])
    );
  end

  // request delay, matching the sram control, macro and pin registers
  // bits 3 and 4 follow the select and return registers, whose gate stays
  // open until both have loaded the zero after the last word
  always_ff @(posedge smp_clk) begin
    if (!reset_n)
      pending_enable <= '0;
    else
      pending_enable <= {pending_enable[3:0], request_enable};
  end

  assign pending_shift = request_enable | pending_enable[0] | pending_enable[1];

  pae_clock_gate u_pending_gate (
    .clk         (smp_clk),
    .enable      (pending_shift),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_channel[0] <= request_channel;
    pending_channel[1] <= pending_channel[0];
    pending_channel[2] <= pending_channel[1];
  end

  // channel select and return registers
  // the gate also opens during reset, because the reset value is loaded through D
  assign return_enable = |pending_enable[4:2] | !reset_n;

  pae_clock_gate u_return_gate (
    .clk         (smp_clk),
    .enable      (return_enable),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    if (!reset_n || !pending_enable[2])
      selected_word <= '0;
    else
      selected_word <= read_word[pending_channel[2]];
  end

  always_ff @(posedge return_clk) begin
    if (!reset_n)
      meas_data <= '0;
    else
      meas_data <= selected_word;
  end

endmodule
