module tb_pae_quad;

  parameter int COEF_WIDTH = 12;
  parameter int SEED = 1;

  localparam int W = COEF_WIDTH;
  localparam int COS_MAX = (1 << (W - 1)) - 1;
  localparam int COS_MIN = -(1 << (W - 1));
  localparam int EDGES = 12000;
  localparam int RANDOM = 99999;

  logic              smp_clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              scan_en = 1'b0;
  logic [47:0]       smp_i = '0;
  logic [47:0]       smp_q = '0;
  logic [4*W-1:0]    coef_cos = '0;
  logic [4*W-1:0]    coef_sin = '0;
  logic              coef_apply = 1'b0;
  logic              cap_trigger = 1'b0;
  logic              meas_en = 1'b0;
  logic [1:0]        meas_channel = '0;
  logic [8:0]        meas_addr = '0;
  logic [23:0]       meas_data;
  logic [1:0]        scan_out;
  logic [47:0]       out_i;
  logic [47:0]       out_q;

  pae_quad #(
    .COEF_WIDTH (W)
  ) dut (
    .smp_clk      (smp_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .smp_i        (smp_i),
    .smp_q        (smp_q),
    .coef_cos     (coef_cos),
    .coef_sin     (coef_sin),
    .coef_apply   (coef_apply),
    .cap_trigger  (cap_trigger),
    .meas_en      (meas_en),
    .meas_channel (meas_channel),
    .meas_addr    (meas_addr),
    .meas_data    (meas_data),
    .scan_in      (2'b00),
    .scan_out     (scan_out),
    .out_i        (out_i),
    .out_q        (out_q)
  );

  always #5 smp_clk = ~smp_clk;

  int edge_count = 0;
  always @(posedge smp_clk) edge_count <= edge_count + 1;

  // model state
  int          cos_now [4];
  int          sin_now [4];
  logic [11:0] expect_i [EDGES][4];
  logic [11:0] expect_q [EDGES][4];
  bit          expect_valid [EDGES];
  bit          expect_zero [EDGES];
  logic [23:0] read_expect [EDGES];
  bit          read_checked [EDGES];
  logic [23:0] buffer [4][512];
  bit          buffer_valid [4][512];
  int          trigger_edge = -1000;
  int          reset_edge = -1;
  int          release_edge = -1;
  int          errors = 0;
  int          checks_sample = 0;
  int          checks_read = 0;
  int          applies = 0;

  function automatic logic [11:0] rotate(input int a, input int b, input int c, input int d);
    longint value;
    longint scaled;
    value = longint'(a) * c + longint'(b) * d;
    scaled = (value + (longint'(1) << (W - 2))) >>> (W - 1);
    if (scaled > 2047)
      scaled = 2047;
    if (scaled < -2048)
      scaled = -2048;
    return 12'(scaled);
  endfunction

  function automatic int signed_coef(input logic [W-1:0] value);
    return int'($signed(value));
  endfunction

  function automatic int signed_sample(input logic [11:0] value);
    return int'($signed(value));
  endfunction

  function automatic int random_sample();
    int pick;
    pick = $urandom_range(0, 9);
    if (pick == 0)
      return 2047;
    if (pick == 1)
      return -2048;
    return $urandom_range(0, 4095) - 2048;
  endfunction

  function automatic int random_coef();
    int pick;
    pick = $urandom_range(0, 7);
    if (pick == 0)
      return COS_MAX;
    if (pick == 1)
      return COS_MIN;
    if (pick == 2)
      return 0;
    return $urandom_range(0, (1 << W) - 1) + COS_MIN;
  endfunction

  // checks of what left after edge n
  task automatic check_outputs(input int n);
    int m;
    m = n - 5;
    if (m >= 0 && expect_valid[m]) begin
      for (int k = 0; k < 4; k++) begin
        if (out_i[12*k +: 12] !== expect_i[m][k] || out_q[12*k +: 12] !== expect_q[m][k]) begin
          errors++;
          if (errors < 20)
            $display("edge %0d channel %0d: out %0d %0d, expected %0d %0d", n, k,
                     $signed(out_i[12*k +: 12]), $signed(out_q[12*k +: 12]),
                     $signed(expect_i[m][k]), $signed(expect_q[m][k]));
        end
      end
      checks_sample++;
    end
    if (scan_out !== 2'b00) begin
      errors++;
      $display("edge %0d: scan_out not tied low", n);
    end
    if (expect_zero[n] && (out_i !== '0 || out_q !== '0)) begin
      errors++;
      $display("edge %0d: output not zero in reset", n);
    end
    m = n - 6;
    if (m >= 0 && read_checked[m]) begin
      if (meas_data !== read_expect[m]) begin
        errors++;
        if (errors < 20)
          $display("edge %0d: meas_data %h, expected %h (request after edge %0d)", n, meas_data, read_expect[m], m);
      end
      checks_read++;
    end
  endtask

  // drive the inputs as registers set at edge n
  task automatic drive_samples(input int n, input int fixed_i, input int fixed_q);
    for (int k = 0; k < 4; k++) begin
      int a;
      int b;
      a = fixed_i == RANDOM ? random_sample() : fixed_i;
      b = fixed_q == RANDOM ? random_sample() : fixed_q;
      smp_i[12*k +: 12] = 12'(a);
      smp_q[12*k +: 12] = 12'(b);
      expect_i[n][k] = rotate(a, -b, cos_now[k], sin_now[k]);
      expect_q[n][k] = rotate(a, b, sin_now[k], cos_now[k]);
      if (n - trigger_edge - 1 >= 0 && n - trigger_edge - 1 < 512) begin
        buffer[k][n - trigger_edge - 1] = {expect_q[n][k], expect_i[n][k]};
        buffer_valid[k][n - trigger_edge - 1] = 1'b1;
      end
    end
    expect_valid[n] = release_edge >= 0 && n > release_edge;
  endtask

  task automatic drive_coefficients(input bit apply, input int fixed_cos, input int fixed_sin);
    for (int k = 0; k < 4; k++) begin
      int c;
      int s;
      c = fixed_cos == RANDOM ? random_coef() : fixed_cos;
      s = fixed_sin == RANDOM ? random_coef() : fixed_sin;
      coef_cos[W*k +: W] = W'(c);
      coef_sin[W*k +: W] = W'(s);
      if (apply) begin
        cos_now[k] = c;
        sin_now[k] = s;
      end
    end
    coef_apply = apply;
    if (apply)
      applies++;
  endtask

  task automatic drive_read(input int n, input bit enable, input int channel, input int address);
    meas_en = enable;
    meas_channel = 2'(channel);
    meas_addr = 9'(address);
    read_checked[n] = release_edge >= 0 && n > release_edge;
    read_expect[n] = enable ? buffer[channel][address] : 24'h0;
  endtask

  // one cycle: check what left at the edge before, then drive the next inputs
  int fixed_i = RANDOM;
  int fixed_q = RANDOM;
  task automatic cycle(input bit apply, input int c, input int s, input bit trigger,
                       input bit read, input int channel, input int address);
    int n;
    @(negedge smp_clk);
    n = edge_count;
    check_outputs(n);
    drive_coefficients(apply, c, s);
    cap_trigger = trigger;
    if (trigger)
      trigger_edge = n;
    drive_samples(n, fixed_i, fixed_q);
    drive_read(n, read, channel, address);
  endtask

  task automatic idle(input int count);
    for (int j = 0; j < count; j++)
      cycle(1'b0, RANDOM, RANDOM, 1'b0, 1'b0, $urandom_range(0, 3), $urandom_range(0, 511));
  endtask

  // rst_n falls after the edge of the last cycle, and rises after count more
  task automatic reset_for(input int count);
    rst_n = 1'b0;
    reset_edge = edge_count;
    release_edge = -1;
    trigger_edge = -1000;
    for (int m = reset_edge - 5; m <= reset_edge; m++) begin
      expect_valid[m] = 1'b0;
      read_checked[m] = 1'b0;
    end
    for (int k = 0; k < 4; k++) begin
      cos_now[k] = COS_MAX;
      sin_now[k] = 0;
    end
    for (int j = 0; j < count; j++) begin
      cycle(1'b0, RANDOM, RANDOM, 1'b0, 1'b0, 0, 0);
      if (edge_count >= reset_edge + 2)
        expect_zero[edge_count] = 1'b1;
    end
    rst_n = 1'b1;
    release_edge = edge_count;
    for (int j = 1; j <= 5; j++)
      expect_zero[edge_count + j] = 1'b1;
  endtask

  task automatic read_buffers(input int gap_percent);
    int order [2048];
    for (int j = 0; j < 2048; j++)
      order[j] = j;
    order.shuffle();
    for (int j = 0; j < 2048; j++) begin
      while ($urandom_range(0, 99) < gap_percent)
        cycle(1'b0, RANDOM, RANDOM, 1'b0, 1'b0, $urandom_range(0, 3), $urandom_range(0, 511));
      if (!buffer_valid[order[j] / 512][order[j] % 512])
        $fatal(1, "read of an unwritten address");
      cycle(1'b0, RANDOM, RANDOM, 1'b0, 1'b1, order[j] / 512, order[j] % 512);
    end
  endtask

  initial begin
    void'($urandom(SEED));
    if (W == 12 && (rotate(2047, 0, COS_MAX, 0) != 12'(2046) || rotate(-2048, 0, COS_MAX, 0) != 12'(-2047)))
      $fatal(1, "model misses the full-scale figures at reset coefficients");

    // reset with traffic in flight
    idle(8);
    reset_for(6);

    // reset coefficients on full-scale inputs
    fixed_i = 2047;
    fixed_q = -2048;
    idle(4);
    fixed_i = -2048;
    fixed_q = 2047;
    idle(4);
    fixed_i = RANDOM;
    fixed_q = RANDOM;
    idle(10);

    // directed coefficient sets
    cycle(1'b1, COS_MAX, 0, 1'b0, 1'b0, 0, 0);
    idle(8);
    cycle(1'b1, 0, COS_MAX, 1'b0, 1'b0, 0, 0);
    idle(8);
    cycle(1'b1, COS_MIN, COS_MIN, 1'b0, 1'b0, 0, 0);
    idle(8);
    cycle(1'b1, COS_MAX, COS_MAX, 1'b0, 1'b0, 0, 0);
    idle(8);
    cycle(1'b1, COS_MIN, 0, 1'b0, 1'b0, 0, 0);
    idle(8);
    cycle(1'b1, 1, -1, 1'b0, 1'b0, 0, 0);
    idle(8);

    // applies in consecutive cycles and at random
    for (int j = 0; j < 4; j++)
      cycle(1'b1, RANDOM, RANDOM, 1'b0, 1'b0, 0, 0);
    for (int j = 0; j < 300; j++)
      cycle($urandom_range(0, 9) == 0, RANDOM, RANDOM, 1'b0, 1'b0, 0, 0);

    // capture with an apply in the middle, then read back
    cycle(1'b0, RANDOM, RANDOM, 1'b1, 1'b0, 0, 0);
    idle(200);
    cycle(1'b1, RANDOM, RANDOM, 1'b0, 1'b0, 0, 0);
    idle(330);
    read_buffers(20);

    // back-to-back reads after a second capture
    cycle(1'b1, RANDOM, RANDOM, 1'b1, 1'b0, 0, 0);
    idle(520);
    read_buffers(0);
    idle(8);

    // reset in mid-capture, then a trigger in the first cycle after it
    cycle(1'b0, RANDOM, RANDOM, 1'b1, 1'b0, 0, 0);
    idle(100);
    for (int k = 0; k < 4; k++)
      for (int a = 0; a < 512; a++)
        buffer_valid[k][a] = 1'b0;
    reset_for(4);
    cycle(1'b0, RANDOM, RANDOM, 1'b1, 1'b0, 0, 0);
    idle(520);
    read_buffers(10);
    idle(8);

    if (edge_count >= EDGES)
      $fatal(1, "test longer than the expectation arrays");
    if (errors == 0 && checks_sample > 4000 && checks_read > 6000)
      $display("PASS COEF_WIDTH %0d: %0d sample checks, %0d read checks, %0d applies", W, checks_sample, checks_read, applies);
    else
      $fatal(1, "FAIL COEF_WIDTH %0d: %0d errors, %0d sample checks, %0d read checks", W, errors, checks_sample, checks_read);
    $finish;
  end

endmodule
