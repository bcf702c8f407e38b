module pae_status (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_pin,
  input  logic        scan_en,
  input  logic        read_load,
  input  logic [15:0] read_data,
  input  logic        refuse_load,
  input  logic [7:0]  refused_header,
  input  logic        done_load,
  input  logic [15:0] done_payload,
  input  logic        sts_ready,
  output logic        sts_valid,
  output logic [7:0]  sts_data,
  output logic        message_held
);

  localparam logic [7:0] TYPE_READ_DATA = 8'h01;
  localparam logic [7:0] TYPE_UPDATE_DONE = 8'h02;
  localparam logic [7:0] TYPE_REFUSED = 8'h03;

  logic        reply_full;
  logic        reply_refused;
  logic [15:0] reply_payload;
  logic        done_full;
  logic [15:0] done_held_mask;
  logic        sending;
  logic        sending_done;
  logic [1:0]  byte_index;
  logic        transfer;
  logic        finish;
  logic        start;
  logic        reply_full_next;
  logic        done_full_next;
  logic        sending_next;
  logic [15:0] payload;
  logic        reply_load;
  logic        reply_clk;
  logic        done_clk;

  assign transfer = sts_valid && sts_ready && rst_pin;
  assign finish = transfer && byte_index == 2'd2;
  assign start = !sending && (reply_full || done_full);

  // slots
  assign reply_full_next = read_load || refuse_load || (reply_full && !(finish && !sending_done));
  assign done_full_next = done_load || (done_full && !(finish && sending_done));
  assign message_held = reply_full_next || done_full_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reply_full <= 1'b0;
      done_full <= 1'b0;
    end else begin
      reply_full <= reply_full_next;
      done_full <= done_full_next;
    end
  end

  // slot contents
  assign reply_load = read_load || refuse_load;

  pae_clock_gate u_reply_gate (
    .clk         (clk),
    .enable      (reply_load),
    .test_enable (scan_en),
    .gated_clk   (reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    reply_refused <= refuse_load;
    reply_payload <= refuse_load ? {8'h00, refused_header} : read_data;
  end

  pae_clock_gate u_done_gate (
    .clk         (clk),
    .enable      (done_load),
    .test_enable (scan_en),
    .gated_clk   (done_clk)
  );

  always_ff @(posedge done_clk)
    done_held_mask <= done_payload;

  // message being sent, a reply first when both slots wait
  assign sending_next = start || (sending && !finish);

  always_ff @(posedge clk) begin
    if (!rst_n)
      sending <= 1'b0;
    else
      sending <= sending_next;
  end

  always_ff @(posedge clk) begin
    if (start)
      sending_done <= !reply_full;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      byte_index <= 2'd0;
    else if (start)
      byte_index <= 2'd0;
    else if (transfer)
      byte_index <= byte_index + 2'd1;
  end

  // output bytes
  assign payload = sending_done ? done_held_mask : reply_payload;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_data <= '0;
    end else if (start) begin
      if (!reply_full)
        sts_data <= TYPE_UPDATE_DONE;
      else if (reply_refused)
        sts_data <= TYPE_REFUSED;
      else
        sts_data <= TYPE_READ_DATA;
    end else if (transfer && byte_index == 2'd0) begin
      sts_data <= payload[7:0];
    end else if (transfer && byte_index == 2'd1) begin
      sts_data <= payload[15:8];
    end
  end

  // valid, also taken low by the reset pin so that no byte is sent at the edge that sees it
  always_ff @(posedge clk) begin
    if (!rst_n)
      sts_valid <= 1'b0;
    else
      sts_valid <= rst_pin && sending_next;
  end

endmodule
