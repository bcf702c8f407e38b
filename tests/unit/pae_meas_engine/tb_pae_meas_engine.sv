module tb_pae_meas_engine;

  localparam int CASES = 7;
  localparam int WORDS = 512;
  localparam int REFERENCE_LINES = 576;
  localparam int LEAD_IN = 32;
  localparam int RESULT_LIMIT = 8900;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cap_trigger = 1'b0;
  logic [11:0] ref_i = '0;
  logic [11:0] ref_q = '0;
  logic [15:0] nco_step = 16'h5555;
  logic [3:0]  meas_en;
  logic [7:0]  meas_channel;
  logic [35:0] meas_addr;
  logic [95:0] meas_data = '0;
  logic        result_valid;
  logic [3:0]  result_channel;
  logic [15:0] result_phase;
  logic [6:0]  result_exponent;
  logic        result_zero;
  logic        busy;

  pae_meas_engine dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .cap_trigger     (cap_trigger),
    .ref_i           (ref_i),
    .ref_q           (ref_q),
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
    .busy            (busy)
  );

  always #5 clk = ~clk;

  int edge_count = 0;
  always @(posedge clk) edge_count <= edge_count + 1;

  logic [15:0] steps [CASES];
  logic [23:0] channel_lines [CASES * 16 * WORDS];
  logic [23:0] reference_lines [CASES * REFERENCE_LINES];
  logic [23:0] expect_lines [CASES * 16];

  // partitions: 512 x 24 per channel, word after edge r + 5
  logic [23:0] buffer [16][WORDS];
  logic        pipe_en [4][5];
  logic [1:0]  pipe_channel [4][5];
  logic [8:0]  pipe_addr [4][5];

  always @(posedge clk)
    for (int j = 0; j < 4; j++) begin
      meas_data[24 * j +: 24] <= pipe_en[j][4] ? buffer[4 * j + pipe_channel[j][4]][pipe_addr[j][4]] : 24'd0;
      for (int s = 4; s > 0; s--) begin
        pipe_en[j][s] <= pipe_en[j][s - 1];
        pipe_channel[j][s] <= pipe_channel[j][s - 1];
        pipe_addr[j][s] <= pipe_addr[j][s - 1];
      end
      pipe_en[j][0] <= meas_en[j];
      pipe_channel[j][0] <= meas_channel[2 * j +: 2];
      pipe_addr[j][0] <= meas_addr[9 * j +: 9];
    end

  initial
    for (int j = 0; j < 4; j++)
      for (int s = 0; s < 5; s++)
        pipe_en[j][s] = 1'b0;

  // request accounting
  int requests [16];
  int errors = 0;

  always @(posedge clk)
    if (rst_n) begin
      if ($countones(meas_en) > 1) begin
        $display("edge %0d: meas_en %b has more than one bit", edge_count, meas_en);
        errors++;
      end
      for (int j = 0; j < 4; j++)
        if (meas_en[j])
          requests[4 * j + meas_channel[2 * j +: 2]]++;
    end

  // no unknown output after the first reset edge
  always @(posedge clk)
    if (edge_count > 1) begin
      if ($isunknown({meas_en, meas_channel, meas_addr, result_valid, result_channel, busy}) ||
          (result_valid && $isunknown({result_phase, result_exponent, result_zero}))) begin
        $display("edge %0d: unknown output %b %b %b %b %b %b", edge_count, meas_en, meas_channel, meas_addr, result_valid, result_channel, busy);
        errors++;
      end
    end

  // reference stage-1 register
  int trigger_edge = -1000000;
  int reference_case = 0;

  always @(posedge clk) begin
    automatic int line = edge_count - trigger_edge + LEAD_IN;
    automatic logic [23:0] sample = $urandom();
    if (line >= 0 && line < REFERENCE_LINES)
      sample = reference_lines[reference_case * REFERENCE_LINES + line];
    #1;
    ref_i <= sample[11:0];
    ref_q <= sample[23:12];
  end

  // results
  int results = 0;
  int last_result_edge = 0;
  int result_case = 0;
  logic [15:0] first_phase;

  always @(posedge clk)
    if (rst_n && result_valid) begin
      automatic logic [23:0] expected = expect_lines[result_case * 16 + results];
      automatic logic [23:0] seen = {result_zero, result_exponent, result_phase};
      if (result_channel != 4'(results) || seen !== expected) begin
        $display("case %0d channel %0d (port %0d): zero %0d E %0d phase %0d, expected zero %0d E %0d phase %0d",
                 result_case, results, result_channel, result_zero, result_exponent, result_phase,
                 expected[23], expected[22:16], expected[15:0]);
        errors++;
      end
      if (results == 0)
        first_phase = result_phase;
      else if (result_case < 2 && result_phase != first_phase) begin
        $display("case %0d channel %0d: phase %0d differs from channel 0 (%0d)", result_case, results, result_phase, first_phase);
        errors++;
      end
      if (results > 0 && edge_count - last_result_edge < 500) begin
        $display("case %0d: results %0d cycles apart", result_case, edge_count - last_result_edge);
        errors++;
      end
      last_result_edge = edge_count;
      results++;
    end

  task automatic load_case(int index);
    for (int k = 0; k < 16; k++)
      for (int a = 0; a < WORDS; a++)
        buffer[k][a] = channel_lines[(index * 16 + k) * WORDS + a];
    nco_step = steps[index];
    reference_case = index;
    result_case = index;
    results = 0;
    for (int k = 0; k < 16; k++)
      requests[k] = 0;
  endtask

  task automatic trigger();
    @(posedge clk);
    #1;
    trigger_edge = edge_count;
    cap_trigger = 1'b1;
    @(posedge clk);
    #1;
    cap_trigger = 1'b0;
    if (!busy) begin
      $display("busy low after the trigger");
      errors++;
    end
  endtask

  task automatic run_case(int index);
    load_case(index);
    trigger();
    while (results < 16 && edge_count - trigger_edge < RESULT_LIMIT + 100)
      @(posedge clk);
    if (results < 16) begin
      $display("case %0d: %0d results", index, results);
      errors++;
    end
    if (last_result_edge - trigger_edge > RESULT_LIMIT) begin
      $display("case %0d: 16th result after edge T+%0d", index, last_result_edge - trigger_edge);
      errors++;
    end
    @(posedge clk);
    #1;
    if (busy) begin
      $display("case %0d: busy high after the 16th result", index);
      errors++;
    end
    for (int k = 0; k < 16; k++)
      if (requests[k] != WORDS) begin
        $display("case %0d channel %0d: %0d reads", index, k, requests[k]);
        errors++;
      end
    $display("case %0d: 16th result_valid after edge T+%0d", index, last_result_edge - trigger_edge);
    repeat (20) @(posedge clk);
  endtask

  initial begin
    string folder;
    if (!$value$plusargs("cases=%s", folder))
      folder = "cases";
    $readmemh({folder, "/steps.hex"}, steps);
    $readmemh({folder, "/channel.hex"}, channel_lines);
    $readmemh({folder, "/reference.hex"}, reference_lines);
    $readmemh({folder, "/expect.hex"}, expect_lines);

    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (10) @(posedge clk);

    for (int c = 0; c < CASES; c++)
      run_case(c);

    // reset in the middle of a pass, then a trigger in the first cycle after it
    load_case(2);
    trigger();
    repeat (3000) @(posedge clk);
    #1;
    rst_n = 1'b0;
    @(posedge clk);
    #1;
    if (busy || meas_en != '0 || meas_channel != '0 || meas_addr != '0 || result_valid || result_channel != '0 ||
        result_phase != '0 || result_exponent != '0 || result_zero) begin
      $display("outputs not cleared after the reset edge");
      errors++;
    end
    repeat (5) @(posedge clk);
    #1;
    rst_n = 1'b1;
    cap_trigger = 1'b1;
    trigger_edge = edge_count;
    load_case(2);
    @(posedge clk);
    #1;
    cap_trigger = 1'b0;
    while (results < 16 && edge_count - trigger_edge < RESULT_LIMIT + 100)
      @(posedge clk);
    if (results < 16 || last_result_edge - trigger_edge > RESULT_LIMIT) begin
      $display("after reset: %0d results, last after edge T+%0d", results, last_result_edge - trigger_edge);
      errors++;
    end
    $display("after reset: 16th result_valid after edge T+%0d", last_result_edge - trigger_edge);

    if (errors == 0)
      $display("PASS pae_meas_engine: %0d cases and a reset in a pass", CASES);
    else
      $fatal(1, "FAIL pae_meas_engine: %0d errors", errors);
    $finish;
  end

endmodule
