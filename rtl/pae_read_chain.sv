module pae_read_chain (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        request_en,
  input  logic [3:0]  request_channel,
  input  logic [8:0]  request_addr,
  input  logic [16:8] read_valid,
  output logic [3:0]  meas_en,
  output logic [7:0]  meas_channel,
  output logic [35:0] meas_addr,
  input  logic [95:0] meas_data,
  output logic [23:0] read_word
);

  // stage j lies beside u_quadj
  logic [3:0]       south_en;
  logic [3:0][3:0]  south_channel;
  logic [3:0][8:0]  south_addr;
  logic [2:0]       north_en;
  logic [3:0][3:0]  north_channel;
  logic [3:0][8:0]  north_addr;
  logic [3:0][23:0] quad_word;
  logic [3:0][23:0] return_word;
  logic [1:0]       return_quad;
  logic [3:0]       flush_count;
  logic             flush;
  logic             flush_clk;
  logic [3:0]       quad_enable;
  logic [3:0]       return_enable;
  logic [3:0]       quad_clk;
  logic [3:0]       return_clk;

  // southbound, from u_quad3 to u_quad0
  always_ff @(posedge clk)
    if (!rst_n) begin
      south_en <= '0;
      south_channel <= '0;
      south_addr <= '0;
    end else begin
      south_en <= {request_en, south_en[3:1]};
      south_channel[3] <= request_channel;
      south_addr[3] <= request_addr;
      for (int j = 0; j < 3; j++) begin
        south_channel[j] <= south_channel[j + 1];
        south_addr[j] <= south_addr[j + 1];
      end
    end

  // northbound, from u_quad0 to u_quad3
  always_ff @(posedge clk)
    if (!rst_n) begin
      north_en <= '0;
      north_channel <= '0;
      north_addr <= '0;
      meas_en <= '0;
    end else begin
      north_en <= {north_en[1:0], south_en[0]};
      north_channel[0] <= south_channel[0];
      north_addr[0] <= south_addr[0];
      meas_en[0] <= south_en[0] && (south_channel[0][3:2] == 2'd0);
      for (int j = 1; j < 4; j++) begin
        north_channel[j] <= north_channel[j - 1];
        north_addr[j] <= north_addr[j - 1];
        meas_en[j] <= north_en[j - 1] && (north_channel[j - 1][3:2] == 2'(j));
      end
    end

  always_comb
    for (int j = 0; j < 4; j++) begin
      meas_channel[2 * j +: 2] = north_channel[j][1:0];
      meas_addr[9 * j +: 9] = north_addr[j];
    end

  // partition of the pass, taken between the return windows of two passes
  always_ff @(posedge clk)
    if (read_valid[8] && !read_valid[9])
      return_quad <= request_channel[3:2];

  // After a reset the partitions return zeros only once their own later
  // reset has cleared the words in flight, so every return register is
  // clocked through reset and for 8 cycles after it.
  assign flush = !rst_n || flush_count != '0;

  pae_clock_gate u_flush_gate (
    .clk         (clk),
    .enable      (flush),
    .test_enable (scan_en),
    .gated_clk   (flush_clk)
  );

  always_ff @(posedge flush_clk)
    flush_count <= rst_n ? flush_count - 4'd1 : 4'd8;

  // return: each partition's word is taken by a plain register beside it,
  // so the boundary path carries no logic, and then ored northward. The
  // word of u_quadj reaches quad_word[j] 11 + j cycles after its request,
  // and each register is clocked only while the pass's words, and the zero
  // after them, pass it.
  for (genvar j = 0; j < 4; j++) begin : g_return
    assign quad_enable[j] = flush || (return_quad == 2'(j) && (read_valid[11 + j] || read_valid[12 + j]));
    assign return_enable[j] = flush || (return_quad <= 2'(j) && (read_valid[12 + j] || read_valid[13 + j]));

    pae_clock_gate u_quad_gate (
      .clk         (clk),
      .enable      (quad_enable[j]),
      .test_enable (scan_en),
      .gated_clk   (quad_clk[j])
    );

    pae_clock_gate u_return_gate (
      .clk         (clk),
      .enable      (return_enable[j]),
      .test_enable (scan_en),
      .gated_clk   (return_clk[j])
    );

    always_ff @(posedge quad_clk[j])
      quad_word[j] <= meas_data[24 * j +: 24];
  end

  always_ff @(posedge return_clk[0])
    return_word[0] <= quad_word[0];

  for (genvar j = 1; j < 4; j++) begin : g_chain
    always_ff @(posedge return_clk[j])
      return_word[j] <= return_word[j - 1] | quad_word[j];
  end

  assign read_word = return_word[3];

endmodule
