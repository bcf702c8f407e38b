module pae_meas_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cap_trigger,
  input  logic [11:0] ref_i,
  input  logic [11:0] ref_q,
  input  logic [15:0] nco_step,
  output logic [3:0]  meas_en,
  output logic [7:0]  meas_channel,
  output logic [35:0] meas_addr,
  input  logic [95:0] meas_data,
  output logic        result_valid,
  output logic [3:0]  result_channel,
  output logic [15:0] result_phase,
  output logic [6:0]  result_exponent,
  output logic        result_zero,
  output logic        busy
);

  logic        capture_last;
  logic        request_en;
  logic [3:0]  request_channel;
  logic [8:0]  request_addr;
  logic [19:1] read_valid;
  logic        pass_start;
  logic [15:0] pass_step;
  logic        reference_needed;
  logic        reference_pass;
  logic        reference_request;
  logic        channel_datapath;
  logic [23:0] channel_word;
  logic [23:0] reference_word;
  logic [11:0] nco_cos;
  logic [11:0] nco_sin;
  logic [34:0] channel_re;
  logic [34:0] channel_im;
  logic [34:0] reference_re;
  logic [34:0] reference_im;
  logic        pass_done;

  pae_ref_capture u_ref_capture (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .cap_trigger  (cap_trigger),
    .ref_i        (ref_i),
    .ref_q        (ref_q),
    .read_request (reference_request),
    .word_load    (read_valid[15] && reference_pass),
    .capture_last (capture_last),
    .ref_word     (reference_word)
  );

  pae_pass_sequencer u_sequencer (
    .clk             (clk),
    .rst_n           (rst_n),
    .cap_trigger     (cap_trigger),
    .capture_last    (capture_last),
    .request_en      (request_en),
    .request_channel (request_channel),
    .request_addr    (request_addr)
  );

  pae_read_chain u_read_chain (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .request_en      (request_en),
    .request_channel (request_channel),
    .request_addr    (request_addr),
    .read_valid      (read_valid[16:8]),
    .meas_en         (meas_en),
    .meas_channel    (meas_channel),
    .meas_addr       (meas_addr),
    .meas_data       (meas_data),
    .read_word       (channel_word)
  );

  // read_valid[k] is request_en k cycles late. Every partition's word
  // returns 16 cycles after its request, the reference word is read from
  // tap 13 to arrive with it, and the NCO starts from tap 14.
  always_ff @(posedge clk)
    if (!rst_n)
      read_valid <= '0;
    else
      read_valid <= {read_valid[18:1], request_en};

  // the NCO takes the pass's step in its first request cycle
  assign pass_start = read_valid[13] && !read_valid[14];

  pae_nco u_nco (
    .clk       (clk),
    .scan_en   (scan_en),
    .load_step (pass_start),
    .running   (read_valid[14]),
    .nco_step  (nco_step),
    .step      (pass_step),
    .nco_cos   (nco_cos),
    .nco_sin   (nco_sin)
  );

  // The reference sums depend only on the captured reference and the step,
  // so they are made in channel 0's pass and again only when a write has
  // changed the step since the pass before. Other passes leave the reference
  // memory, its read register and its demodulator idle and keep the sums.
  assign reference_needed = request_channel == 4'd0 || nco_step != pass_step;
  assign reference_request = read_valid[13] && (pass_start ? reference_needed : reference_pass);

  always_ff @(posedge clk)
    if (!rst_n)
      reference_pass <= 1'b0;
    else if (pass_start)
      reference_pass <= reference_needed;

  // demodulators
  assign channel_datapath = read_valid[16] || read_valid[17];

  pae_demod u_channel_demod (
    .clk             (clk),
    .scan_en         (scan_en),
    .word            (channel_word),
    .nco_cos         (nco_cos),
    .nco_sin         (nco_sin),
    .datapath_enable (channel_datapath),
    .accumulate      (read_valid[18]),
    .continue_sum    (read_valid[19]),
    .sum_re          (channel_re),
    .sum_im          (channel_im)
  );

  pae_demod u_reference_demod (
    .clk             (clk),
    .scan_en         (scan_en),
    .word            (reference_word),
    .nco_cos         (nco_cos),
    .nco_sin         (nco_sin),
    .datapath_enable (channel_datapath && reference_pass),
    .accumulate      (read_valid[18] && reference_pass),
    .continue_sum    (read_valid[19]),
    .sum_re          (reference_re),
    .sum_im          (reference_im)
  );

  // sums hold for 9 cycles after the last word
  assign pass_done = read_valid[19] && !read_valid[18];

  pae_phase_estimate u_estimate (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .start           (pass_done),
    .channel_re      (channel_re),
    .channel_im      (channel_im),
    .reference_re    (reference_re),
    .reference_im    (reference_im),
    .result_valid    (result_valid),
    .result_phase    (result_phase),
    .result_exponent (result_exponent),
    .result_zero     (result_zero)
  );

  // result channel and busy
  always_ff @(posedge clk)
    if (!rst_n || cap_trigger)
      result_channel <= '0;
    else if (result_valid)
      result_channel <= result_channel + 4'd1;

  always_ff @(posedge clk)
    if (!rst_n)
      busy <= 1'b0;
    else if (cap_trigger)
      busy <= 1'b1;
    else if (result_valid && result_channel == 4'd15)
      busy <= 1'b0;

endmodule
