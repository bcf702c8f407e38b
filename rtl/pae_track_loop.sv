module pae_track_loop #(
  parameter int COEF_WIDTH = 12
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  rst_pin,
  input  logic                  scan_en,
  input  logic                  command_accept,
  input  logic                  start_trigger,
  input  logic                  start_apply,
  output logic                  busy,
  input  logic                  result_valid,
  input  logic [3:0]            result_channel,
  input  logic [15:0]           result_phase,
  input  logic [6:0]            result_exponent,
  input  logic                  result_zero,
  input  logic                  sense,
  input  logic [2:0]            shift,
  input  logic [6:0]            floor,
  input  logic [11:0]           hysteresis,
  input  logic [7:0]            settle,
  output logic [3:0]            corr_channel,
  input  logic [15:0]           corr_value,
  output logic                  corr_write,
  output logic [15:0]           corr_result,
  output logic                  measure_write,
  output logic [15:0]           measure_phase,
  output logic                  measure_held,
  output logic [6:0]            measure_exponent,
  input  logic                  reset_lo,
  output logic                  coef_write,
  output logic [3:0]            coef_channel,
  output logic [COEF_WIDTH-1:0] coef_cos,
  output logic [COEF_WIDTH-1:0] coef_sin,
  output logic                  trigger,
  output logic                  apply,
  output logic                  lo_valid,
  output logic [47:0]           lo_phase,
  output logic [15:0]           held_mask
);

  typedef enum logic [3:0] {
    IDLE,
    WAIT,
    STEP,
    READ,
    SPLIT,
    ROTATE,
    LO,
    SETTLE,
    HOLD
  } state_t;

  localparam logic signed [15:0] HALF_STEP = 16'sd4096;
  localparam logic [11:0] HYSTERESIS_LIMIT = 12'd2048;

  state_t             state;
  logic               apply_mode;
  logic [3:0]         job_channel;
  logic               job_last;
  logic signed [15:0] theta;
  logic [6:0]         exponent;
  logic               zero;
  logic               held_now;
  logic signed [15:0] theta_scaled;
  logic signed [15:0] corr_sample;
  logic [2:0]         coarse_sample;
  logic signed [15:0] margin;
  logic signed [15:0] fine_kept;
  logic               fine_outside;
  logic [15:0]        corr_rounded;
  logic [2:0]         coarse_next;
  logic [15:0]        fine;
  logic               coef_done;
  logic               bank_enable;
  logic               bank_clk;
  logic               coarse_write;
  logic               sense_write;
  logic [2:0]         coarse [16];
  logic [15:0]        divider_sense;
  logic [47:0]        divider_phase;
  logic               lo_load;
  logic               lo_clk;
  logic               lo_enable;
  logic [7:0]         settle_count;
  logic [2:0]         hold_count;
  logic               result_take;
  logic               result_clk;
  logic               mask_clear;
  logic               mask_enable;
  logic               mask_clk;
  logic               read_clk;

  assign job_last = job_channel == 4'd15;

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:
          if (start_trigger)
            state <= WAIT;
          else if (start_apply)
            state <= READ;
        WAIT:
          if (result_valid)
            state <= STEP;
        STEP:
          if (!held_now)
            state <= READ;
          else if (job_last)
            state <= LO;
          else
            state <= WAIT;
        READ:
          state <= SPLIT;
        SPLIT:
          state <= ROTATE;
        ROTATE:
          if (coef_done) begin
            if (job_last)
              state <= LO;
            else if (apply_mode)
              state <= READ;
            else
              state <= WAIT;
          end
        LO:
          state <= SETTLE;
        SETTLE:
          if (settle_count == 8'd0)
            state <= HOLD;
        HOLD:
          if (hold_count == 3'd5)
            state <= IDLE;
        default:
          state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_mode <= 1'b0;
      job_channel <= '0;
    end else if (state == IDLE && start_apply) begin
      apply_mode <= 1'b1;
      job_channel <= '0;
    end else if (state == IDLE && start_trigger) begin
      apply_mode <= 1'b0;
    end else if (state == WAIT && result_valid) begin
      job_channel <= result_channel;
    end else if (state == ROTATE && coef_done && apply_mode) begin
      job_channel <= job_channel + 4'd1;
    end
  end

  // busy from the edge that takes the command until six edges after the apply edge
  always_ff @(posedge clk) begin
    if (!rst_n)
      busy <= 1'b0;
    else if (command_accept)
      busy <= 1'b1;
    else if (state == HOLD && hold_count == 3'd5)
      busy <= 1'b0;
  end

  // measurement result
  assign result_take = state == WAIT && result_valid;

  pae_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_take),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    theta <= result_phase;
    exponent <= result_exponent;
    zero <= result_zero;
  end

  // loop step
  assign held_now = zero || exponent < floor;
  assign theta_scaled = theta >>> shift;
  assign corr_channel = job_channel;
  assign corr_result = corr_value - theta_scaled;
  assign corr_write = state == STEP && !held_now;
  assign measure_write = state == STEP;
  assign measure_phase = theta;
  assign measure_held = held_now;
  assign measure_exponent = exponent;

  // held channels of this update, reset through D
  assign mask_clear = state == IDLE && (start_trigger || start_apply);
  assign mask_enable = !rst_n || mask_clear || state == STEP;

  pae_clock_gate u_mask_gate (
    .clk         (clk),
    .enable      (mask_enable),
    .test_enable (scan_en),
    .gated_clk   (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    if (!rst_n || mask_clear)
      held_mask <= '0;
    else
      held_mask[job_channel] <= held_now;
  end

  // split into divider step and fine angle
  pae_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (state == READ),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    corr_sample <= corr_value;
    coarse_sample <= coarse[job_channel];
    if (hysteresis > HYSTERESIS_LIMIT)
      margin <= HALF_STEP + 16'(HYSTERESIS_LIMIT);
    else
      margin <= HALF_STEP + 16'(hysteresis);
  end

  assign fine_kept = corr_sample - {coarse_sample, 13'd0};
  assign fine_outside = fine_kept > margin || fine_kept < -margin;
  assign corr_rounded = corr_sample + HALF_STEP;
  assign coarse_next = fine_outside ? corr_rounded[15:13] : coarse_sample;
  assign fine = corr_sample - {coarse_next, 13'd0};

  // divider step counts and the sense each was taken with
  assign coarse_write = state == SPLIT;
  assign sense_write = state == STEP || (state == READ && apply_mode);
  assign bank_enable = coarse_write || sense_write || !rst_n;

  pae_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (bank_enable),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 16; k++)
        coarse[k] <= '0;
      divider_sense <= '0;
    end else begin
      if (coarse_write)
        coarse[job_channel] <= coarse_next;
      if (sense_write)
        divider_sense[job_channel] <= sense;
    end
  end

  // coefficients, written to the staging registers by the generator's done register
  pae_coef_gen #(
    .COEF_WIDTH (COEF_WIDTH)
  ) u_coef_gen (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .start   (state == SPLIT),
    .angle   (fine),
    .done    (coef_done),
    .cosine  (coef_cos),
    .sine    (coef_sin)
  );

  assign coef_write = coef_done;
  assign coef_channel = job_channel;

  // trigger register, held low at the edge that sees the reset pin so that an update is abandoned there
  always_ff @(posedge clk) begin
    if (!rst_n)
      trigger <= 1'b0;
    else
      trigger <= rst_pin && start_trigger;
  end

  // lo command
  for (genvar k = 0; k < 16; k++) begin : g_divider
    assign divider_phase[3*k +: 3] = divider_sense[k] ? 3'd0 - coarse[k] : coarse[k];
  end

  assign lo_load = rst_pin && (reset_lo || state == LO);
  assign lo_enable = lo_load || !rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n)
      lo_valid <= 1'b0;
    else
      lo_valid <= lo_load;
  end

  pae_clock_gate u_lo_gate (
    .clk         (clk),
    .enable      (lo_enable),
    .test_enable (scan_en),
    .gated_clk   (lo_clk)
  );

  always_ff @(posedge lo_clk) begin
    if (!rst_n)
      lo_phase <= '0;
    else if (lo_load)
      lo_phase <= divider_phase;
  end

  // settling count and apply register
  always_ff @(posedge clk) begin
    if (!rst_n)
      settle_count <= '0;
    else if (state == LO)
      settle_count <= settle;
    else if (state == SETTLE && settle_count != 8'd0)
      settle_count <= settle_count - 8'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      apply <= 1'b0;
    else
      apply <= rst_pin && state == SETTLE && settle_count == 8'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      hold_count <= '0;
    else if (state == SETTLE)
      hold_count <= '0;
    else if (state == HOLD)
      hold_count <= hold_count + 3'd1;
  end

endmodule
