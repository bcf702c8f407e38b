module chirripo_pae (
  input  logic         smp_clk,
  input  logic [191:0] smp_i,
  input  logic [191:0] smp_q,
  input  logic [11:0]  ref_i,
  input  logic [11:0]  ref_q,
  output logic [191:0] out_i,
  output logic [191:0] out_q,
  input  logic         rst_n,
  input  logic [7:0]   cmd_data,
  input  logic         cmd_valid,
  output logic         cmd_ready,
  output logic [7:0]   sts_data,
  output logic         sts_valid,
  input  logic         sts_ready,
  output logic         lo_valid,
  output logic [47:0]  lo_phase,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int COEF_WIDTH = 14;
  localparam int W = COEF_WIDTH;

  logic [2:0]      rst_pipe;
  logic            core_rst_n;
  logic [191:0]    port_i;
  logic [191:0]    port_q;
  logic [11:0]     port_ref_i;
  logic [11:0]     port_ref_q;
  logic            reset_lo;
  logic            commands_open;
  logic            message_held;
  logic            busy;
  logic            command_accept;
  logic            command_refused;
  logic            start_trigger;
  logic            start_apply;
  logic            write_strobe;
  logic [5:0]      write_address;
  logic [15:0]     write_data;
  logic            read_strobe;
  logic [5:0]      read_address;
  logic [15:0]     read_data;
  logic            refuse_strobe;
  logic [7:0]      refused_header;
  logic            sense;
  logic [2:0]      shift;
  logic [7:0]      settle;
  logic [6:0]      floor;
  logic [11:0]     hysteresis;
  logic [15:0]     nco_step;
  logic [3:0]      corr_channel;
  logic [15:0]     corr_value;
  logic            corr_write;
  logic [15:0]     corr_result;
  logic            measure_write;
  logic [15:0]     measure_phase;
  logic            measure_held;
  logic [6:0]      measure_exponent;
  logic            coef_write;
  logic [3:0]      coef_channel;
  logic [W-1:0]    coef_cos;
  logic [W-1:0]    coef_sin;
  logic            trigger;
  logic            apply;
  logic [15:0]     held_mask;
  logic            result_valid;
  logic [3:0]      result_channel;
  logic [15:0]     result_phase;
  logic [6:0]      result_exponent;
  logic            result_zero;
  logic            meas_busy;
  logic [3:0]      meas_en;
  logic [7:0]      meas_channel;
  logic [35:0]     meas_addr;
  logic [95:0]     meas_data;
  logic [16*W-1:0] staged_cos;
  logic [16*W-1:0] staged_sin;
  logic [7:0]      quad_scan_out;

  // chains are stitched after placement
  assign scan_out = 8'h00;

  // reset pipeline
  pae_reset_pipe u_reset_pipe (
    .clk      (smp_clk),
    .rst_n    (rst_n),
    .rst_pipe (rst_pipe)
  );

  assign core_rst_n = rst_pipe[0];

  pae_reset_sequence u_reset_sequence (
    .clk           (smp_clk),
    .rst_n         (core_rst_n),
    .reset_lo      (reset_lo),
    .commands_open (commands_open)
  );

  // sample port registers
  for (genvar j = 0; j < 4; j++) begin : g_port
    pae_sample_port #(
      .WIDTH (48)
    ) u_port (
      .clk    (smp_clk),
      .smp_i  (smp_i[48*j +: 48]),
      .smp_q  (smp_q[48*j +: 48]),
      .port_i (port_i[48*j +: 48]),
      .port_q (port_q[48*j +: 48])
    );
  end

  pae_sample_port #(
    .WIDTH (12)
  ) u_port_ref (
    .clk    (smp_clk),
    .smp_i  (ref_i),
    .smp_q  (ref_q),
    .port_i (port_ref_i),
    .port_q (port_ref_q)
  );

  // command and status streams
  pae_cmd_decoder u_cmd_decoder (
    .clk             (smp_clk),
    .rst_n           (core_rst_n),
    .rst_pin         (rst_n),
    .cmd_data        (cmd_data),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .commands_open   (commands_open),
    .message_held    (message_held),
    .busy            (busy),
    .command_accept  (command_accept),
    .command_refused (command_refused),
    .start_trigger   (start_trigger),
    .start_apply     (start_apply),
    .write_strobe    (write_strobe),
    .write_address   (write_address),
    .write_data      (write_data),
    .read_strobe     (read_strobe),
    .read_address    (read_address),
    .refuse_strobe   (refuse_strobe),
    .refused_header  (refused_header)
  );

  pae_regfile u_regfile (
    .clk              (smp_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .write_strobe     (write_strobe),
    .write_address    (write_address),
    .write_data       (write_data),
    .read_address     (read_address),
    .read_data        (read_data),
    .corr_channel     (corr_channel),
    .corr_value       (corr_value),
    .corr_write       (corr_write),
    .corr_result      (corr_result),
    .result_write     (measure_write),
    .result_channel   (corr_channel),
    .result_phase     (measure_phase),
    .result_held      (measure_held),
    .result_exponent  (measure_exponent),
    .busy             (busy),
    .command_refused  (command_refused),
    .command_taken    (command_accept),
    .update_done      (apply),
    .sense            (sense),
    .shift            (shift),
    .settle           (settle),
    .floor            (floor),
    .hysteresis       (hysteresis),
    .nco_step         (nco_step)
  );

  pae_status u_status (
    .clk            (smp_clk),
    .rst_n          (core_rst_n),
    .rst_pin        (rst_n),
    .scan_en        (scan_en),
    .read_load      (read_strobe),
    .read_data      (read_data),
    .refuse_load    (refuse_strobe),
    .refused_header (refused_header),
    .done_load      (apply),
    .done_payload   (held_mask),
    .sts_ready      (sts_ready),
    .sts_valid      (sts_valid),
    .sts_data       (sts_data),
    .message_held   (message_held)
  );

  // tracking loop, trigger, lo command and apply
  pae_track_loop #(
    .COEF_WIDTH (W)
  ) u_track_loop (
    .clk              (smp_clk),
    .rst_n            (core_rst_n),
    .rst_pin          (rst_n),
    .scan_en          (scan_en),
    .command_accept   (command_accept),
    .start_trigger    (start_trigger),
    .start_apply      (start_apply),
    .busy             (busy),
    .result_valid     (result_valid),
    .result_channel   (result_channel),
    .result_phase     (result_phase),
    .result_exponent  (result_exponent),
    .result_zero      (result_zero),
    .sense            (sense),
    .shift            (shift),
    .floor            (floor),
    .hysteresis       (hysteresis),
    .settle           (settle),
    .corr_channel     (corr_channel),
    .corr_value       (corr_value),
    .corr_write       (corr_write),
    .corr_result      (corr_result),
    .measure_write    (measure_write),
    .measure_phase    (measure_phase),
    .measure_held     (measure_held),
    .measure_exponent (measure_exponent),
    .reset_lo         (reset_lo),
    .coef_write       (coef_write),
    .coef_channel     (coef_channel),
    .coef_cos         (coef_cos),
    .coef_sin         (coef_sin),
    .trigger          (trigger),
    .apply            (apply),
    .lo_valid         (lo_valid),
    .lo_phase         (lo_phase),
    .held_mask        (held_mask)
  );

  // coefficient staging, one bank beside each partition
  for (genvar j = 0; j < 4; j++) begin : g_staging
    pae_coef_staging #(
      .COEF_WIDTH (W),
      .QUAD       (j)
    ) u_staging (
      .clk      (smp_clk),
      .rst_n    (core_rst_n),
      .scan_en  (scan_en),
      .write    (coef_write),
      .channel  (coef_channel),
      .cosine   (coef_cos),
      .sine     (coef_sin),
      .coef_cos (staged_cos[4*W*j +: 4*W]),
      .coef_sin (staged_sin[4*W*j +: 4*W])
    );
  end

  // measurement engine
  pae_meas_engine u_meas (
    .clk             (smp_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .cap_trigger     (trigger),
    .ref_i           (port_ref_i),
    .ref_q           (port_ref_q),
    .nco_step        (nco_step),
    .meas_en         (meas_en),
    .meas_channel    (meas_channel),
    .meas_addr       (meas_addr),
    .meas_data       (meas_data),
    .result_valid    (result_valid),
    .result_channel  (result_channel),
    .result_phase    (result_phase),
    .result_exponent (result_exponent),
    .result_zero     (result_zero),
    .busy            (meas_busy)
  );

  // partitions, u_quad0 at the south end
  pae_quad u_quad0 (
    .smp_clk      (smp_clk),
    .rst_n        (rst_pipe[2]),
    .scan_en      (scan_en),
    .smp_i        (port_i[47:0]),
    .smp_q        (port_q[47:0]),
    .coef_cos     (staged_cos[4*W-1:0]),
    .coef_sin     (staged_sin[4*W-1:0]),
    .coef_apply   (apply),
    .cap_trigger  (trigger),
    .meas_en      (meas_en[0]),
    .meas_channel (meas_channel[1:0]),
    .meas_addr    (meas_addr[8:0]),
    .meas_data    (meas_data[23:0]),
    .scan_in      (scan_in[1:0]),
    .scan_out     (quad_scan_out[1:0]),
    .out_i        (out_i[47:0]),
    .out_q        (out_q[47:0])
  );

  pae_quad u_quad1 (
    .smp_clk      (smp_clk),
    .rst_n        (rst_pipe[2]),
    .scan_en      (scan_en),
    .smp_i        (port_i[95:48]),
    .smp_q        (port_q[95:48]),
    .coef_cos     (staged_cos[8*W-1:4*W]),
    .coef_sin     (staged_sin[8*W-1:4*W]),
    .coef_apply   (apply),
    .cap_trigger  (trigger),
    .meas_en      (meas_en[1]),
    .meas_channel (meas_channel[3:2]),
    .meas_addr    (meas_addr[17:9]),
    .meas_data    (meas_data[47:24]),
    .scan_in      (scan_in[3:2]),
    .scan_out     (quad_scan_out[3:2]),
    .out_i        (out_i[95:48]),
    .out_q        (out_q[95:48])
  );

  pae_quad u_quad2 (
    .smp_clk      (smp_clk),
    .rst_n        (rst_pipe[2]),
    .scan_en      (scan_en),
    .smp_i        (port_i[143:96]),
    .smp_q        (port_q[143:96]),
    .coef_cos     (staged_cos[12*W-1:8*W]),
    .coef_sin     (staged_sin[12*W-1:8*W]),
    .coef_apply   (apply),
    .cap_trigger  (trigger),
    .meas_en      (meas_en[2]),
    .meas_channel (meas_channel[5:4]),
    .meas_addr    (meas_addr[26:18]),
    .meas_data    (meas_data[71:48]),
    .scan_in      (scan_in[5:4]),
    .scan_out     (quad_scan_out[5:4]),
    .out_i        (out_i[143:96]),
    .out_q        (out_q[143:96])
  );

  pae_quad u_quad3 (
    .smp_clk      (smp_clk),
    .rst_n        (rst_pipe[2]),
    .scan_en      (scan_en),
    .smp_i        (port_i[191:144]),
    .smp_q        (port_q[191:144]),
    .coef_cos     (staged_cos[16*W-1:12*W]),
    .coef_sin     (staged_sin[16*W-1:12*W]),
    .coef_apply   (apply),
    .cap_trigger  (trigger),
    .meas_en      (meas_en[3]),
    .meas_channel (meas_channel[7:6]),
    .meas_addr    (meas_addr[35:27]),
    .meas_data    (meas_data[95:72]),
    .scan_in      (scan_in[7:6]),
    .scan_out     (quad_scan_out[7:6]),
    .out_i        (out_i[191:144]),
    .out_q        (out_q[191:144])
  );

endmodule
