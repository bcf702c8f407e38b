module tb_chirripo_pae_ctrl;

  localparam int W = 14;
  localparam int WORDS = 1024;

  // sample 0x7ff through the reset coefficients
  localparam logic [11:0] FIRST_Q = 12'((2047 * ((1 << (W - 1)) - 1) + (1 << (W - 2))) >>> (W - 1));

  logic         smp_clk = 1'b0;
  logic [191:0] smp_i = '0;
  logic [191:0] smp_q = '0;
  logic [11:0]  ref_i = '0;
  logic [11:0]  ref_q = '0;
  logic [191:0] out_i;
  logic [191:0] out_q;
  logic         rst_n = 1'b0;
  logic [7:0]   cmd_data = '0;
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [7:0]   sts_data;
  logic         sts_valid;
  logic         sts_ready = 1'b1;
  logic         lo_valid;
  logic [47:0]  lo_phase;
  logic [7:0]   scan_out;

  chirripo_pae dut (
    .smp_clk   (smp_clk),
    .smp_i     (smp_i),
    .smp_q     (smp_q),
    .ref_i     (ref_i),
    .ref_q     (ref_q),
    .out_i     (out_i),
    .out_q     (out_q),
    .rst_n     (rst_n),
    .cmd_data  (cmd_data),
    .cmd_valid (cmd_valid),
    .cmd_ready (cmd_ready),
    .sts_data  (sts_data),
    .sts_valid (sts_valid),
    .sts_ready (sts_ready),
    .lo_valid  (lo_valid),
    .lo_phase  (lo_phase),
    .scan_en   (1'b0),
    .scan_in   (8'h00),
    .scan_out  (scan_out)
  );

  always #5 smp_clk = ~smp_clk;

  // edge count, read at falling edges
  int edge_count = 0;
  always @(posedge smp_clk) edge_count <= edge_count + 1;

  int errors = 0;

  always @(negedge smp_clk)
    if ($test$plusargs("trace"))
      $fflush();

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("FAIL at edge %0d: %s", edge_count, what);
    end
  endtask

  // expected values from the reference model
  logic [63:0] expect_word [WORDS];
  int          expect_index = 0;

  function automatic logic [63:0] next_expect();
    next_expect = expect_word[expect_index];
    expect_index++;
  endfunction

  // port monitors, sampling what the next rising edge sees
  byte unsigned status_bytes [$];
  int           status_edges [$];
  int           lo_edges [$];
  logic [47:0]  lo_words [$];
  int           trigger_edge = -1;
  int           apply_edge = -1;
  int           apply_count = 0;
  int           take_count = 0;

  // sampled after the driver's changes, which come one unit after the falling edge
  always @(negedge smp_clk) begin
    #2;
    if (sts_valid && sts_ready && rst_n) begin
      if ($test$plusargs("trace"))
        $display("edge %0d: status byte 0x%02x", edge_count + 1, sts_data);
      status_bytes.push_back(sts_data);
      status_edges.push_back(edge_count + 1);
    end
    if (cmd_valid && cmd_ready && rst_n)
      take_count++;
    if (lo_valid) begin
      lo_edges.push_back(edge_count);
      lo_words.push_back(lo_phase);
    end
    if (dut.trigger)
      trigger_edge = edge_count;
    if (dut.apply) begin
      apply_edge = edge_count;
      apply_count++;
    end
  end

  // command driver; every drive happens just after a falling edge
  int take_edge;

  task automatic tick();
    @(negedge smp_clk);
    #1;
  endtask

  task automatic send_byte(input logic [7:0] value);
    cmd_data = value;
    cmd_valid = 1'b1;
    while (!(cmd_ready && rst_n))
      tick();
    take_edge = edge_count + 1;
    if ($test$plusargs("trace"))
      $display("edge %0d: command byte 0x%02x", take_edge, value);
    tick();
    cmd_valid = 1'b0;
  endtask

  task automatic write_register(input logic [5:0] address, input logic [15:0] value);
    send_byte({2'b00, address});
    send_byte(value[7:0]);
    send_byte(value[15:8]);
  endtask

  task automatic get_message(output logic [7:0] kind, output logic [15:0] payload);
    int waited = 0;
    while (status_bytes.size() < 3 && waited < 20000) begin
      tick();
      waited++;
    end
    check(status_bytes.size() >= 3, "status message missing");
    kind = status_bytes.pop_front();
    payload[7:0] = status_bytes.pop_front();
    payload[15:8] = status_bytes.pop_front();
    void'(status_edges.pop_front());
    void'(status_edges.pop_front());
    void'(status_edges.pop_front());
  endtask

  task automatic read_register(input logic [5:0] address, output logic [15:0] value);
    logic [7:0] kind;
    send_byte({2'b01, address});
    get_message(kind, value);
    check(kind == 8'h01, $sformatf("read 0x%02x: type 0x%02x", address, kind));
  endtask

  task automatic check_all_registers(input string label);
    logic [15:0] value;
    logic [15:0] expected;
    for (int address = 0; address < 64; address++) begin
      read_register(6'(address), value);
      expected = next_expect()[15:0];
      check(value == expected,
            $sformatf("%s: register 0x%02x read 0x%04x, model 0x%04x", label, address, value, expected));
    end
  endtask

  task automatic apply_writes();
    int count;
    logic [63:0] word;
    count = int'(next_expect());
    for (int k = 0; k < count; k++) begin
      word = next_expect();
      write_register(word[21:16], word[15:0]);
    end
  endtask

  task automatic load_results();
    logic [63:0] word;
    for (int k = 0; k < 16; k++) begin
      word = next_expect();
      stub_results::phase[k] = word[15:0];
      stub_results::exponent[k] = word[22:16];
      stub_results::zero[k] = word[32];
    end
  endtask

  task automatic check_outcome(input string label, input logic [15:0] mask);
    logic [15:0] expected_mask;
    logic [47:0] expected_phase;
    logic [63:0] word;
    expected_mask = next_expect()[15:0];
    expected_phase = next_expect()[47:0];
    check(mask == expected_mask, $sformatf("%s: held mask 0x%04x, model 0x%04x", label, mask, expected_mask));
    check(lo_words[$] == expected_phase,
          $sformatf("%s: lo_phase 0x%012x, model 0x%012x", label, lo_words[$], expected_phase));
    for (int k = 0; k < 16; k++) begin
      word = next_expect();
      check(dut.staged_cos[W*k +: W] == word[16 +: W] && dut.staged_sin[W*k +: W] == word[0 +: W],
            $sformatf("%s: channel %0d coefficients %0d %0d, model %0d %0d", label, k,
                      $signed(dut.staged_cos[W*k +: W]), $signed(dut.staged_sin[W*k +: W]),
                      $signed(word[16 +: W]), $signed(word[0 +: W])));
    end
    check_all_registers(label);
  endtask

  task automatic wait_edge(input int edge_number);
    while (edge_count < edge_number)
      tick();
  endtask

  // reset from a falling edge; returns E and F
  task automatic pulse_reset(input int low_edges, output int edge_e, output int edge_f);
    rst_n = 1'b0;
    edge_e = edge_count + 1;
    repeat (low_edges)
      tick();
    rst_n = 1'b1;
    edge_f = edge_count + 1;
  endtask

  // sample stream, a ramp so that every output is nonzero
  always @(negedge smp_clk) begin
    for (int n = 0; n < 16; n++) begin
      smp_i[12*n +: 12] <= 12'(edge_count + 100 * n + 1) | 12'h001;
      smp_q[12*n +: 12] <= 12'h7ff;
    end
  end

  // checks on the reset sequence
  task automatic check_reset_sequence(input int edge_e, input int edge_f, input string label);
    int lo_before;
    int first_lo;
    lo_before = lo_edges.size();
    while (edge_count < edge_f + 300) begin
      @(negedge smp_clk);
      if (edge_count >= edge_e && edge_count < edge_f + 267) begin
        check(!cmd_ready, $sformatf("%s: cmd_ready high after edge %0d", label, edge_count));
        check(!sts_valid, $sformatf("%s: sts_valid high after edge %0d", label, edge_count));
      end
      if (edge_count == edge_f + 267)
        check(cmd_ready, $sformatf("%s: cmd_ready low after edge %0d", label, edge_count));
      if (edge_count >= edge_e + 4 && edge_count <= edge_f + 7)
        check(out_i == '0 && out_q == '0, $sformatf("%s: outputs nonzero after edge %0d", label, edge_count));
      if (edge_count == edge_f + 8)
        check(out_q[11:0] == FIRST_Q, $sformatf("%s: first sample 0x%03x", label, out_q[11:0]));
    end
    #1;
    check(lo_edges.size() == lo_before + 1, $sformatf("%s: %0d lo commands", label, lo_edges.size() - lo_before));
    if (lo_edges.size() > lo_before) begin
      first_lo = lo_edges[lo_before];
      check(first_lo == edge_f + 5, $sformatf("%s: reset lo command after F+%0d", label, first_lo - edge_f));
      check(lo_words[lo_before] == '0, $sformatf("%s: reset lo_phase nonzero", label));
    end
    $display("%s: E=%0d F=%0d, lo command after F+%0d, cmd_ready after F+267", label, edge_e, edge_f,
             first_lo - edge_f);
  endtask

  int          edge_e;
  int          edge_f;
  int          edge_t;
  int          edge_l;
  int          edge_p;
  int          settle;
  int          trigger_take;
  int          apply_take;
  int          apply_to_lo;
  int          takes;
  logic [7:0]  kind;
  logic [15:0] payload;
  logic [15:0] value;

  initial begin
    string expect_file;
    if (!$value$plusargs("expect=%s", expect_file))
      expect_file = "expect.hex";
    if ($bits(dut.staged_cos) != 16 * W)
      $fatal(1, "FAIL chirripo_pae_ctrl: the block's coefficients are %0d bits wide, not %0d", $bits(dut.staged_cos) / 16, W);
    $readmemh(expect_file, expect_word);

    // power-up reset
    tick();
    pulse_reset(8, edge_e, edge_f);
    fork
      check_reset_sequence(edge_e, edge_f, "power-up reset");
      begin
        // the first byte is taken at F + 268
        send_byte(8'h45);
        check(take_edge == edge_f + 268, $sformatf("first byte taken at F+%0d", take_edge - edge_f));
        get_message(kind, payload);
        check(kind == 8'h01 && payload == 16'h0000, "first read of STATE");
      end
    join

    // reset values, writes of every kind
    check_all_registers("reset values");
    apply_writes();
    check_all_registers("after writes");

    // status back-pressure stops the command stream after a read
    sts_ready = 1'b0;
    send_byte(8'h41);
    takes = take_count;
    cmd_data = 8'h42;
    cmd_valid = 1'b1;
    repeat (40)
      tick();
    check(!cmd_ready && take_count == takes, "command taken while a reply waits");
    check(sts_valid && sts_data == 8'h01, "reply not offered");
    sts_ready = 1'b1;
    cmd_valid = 1'b0;
    get_message(kind, payload);
    check(kind == 8'h01 && payload == 16'h0034, $sformatf("back-pressured read gave 0x%02x 0x%04x", kind, payload));
    send_byte(8'h42);
    get_message(kind, payload);
    check(kind == 8'h01 && payload == 16'h007f, "read after back-pressure");

    // first update, with refusals while busy and at P + 6
    apply_writes();
    load_results();
    settle = 20;
    send_byte(8'h80);
    trigger_take = take_edge;
    tick();
    tick();
    check(trigger_edge == trigger_take + 1, $sformatf("trigger register set at take+%0d", trigger_edge - trigger_take));
    edge_t = trigger_edge;
    send_byte(8'h80);
    get_message(kind, payload);
    check(kind == 8'h03 && payload == 16'h0080, "trigger refused while busy");
    send_byte(8'hc7);
    get_message(kind, payload);
    check(kind == 8'h03 && payload == 16'h00c7, "apply refused while busy");
    while (lo_edges.size() == 0 || lo_edges[$] < edge_t)
      tick();
    edge_l = lo_edges[$];
    edge_p = edge_l + settle + 1;
    get_message(kind, payload);
    check(kind == 8'h02, "update done message");
    check(apply_edge == edge_p, $sformatf("apply at L+%0d", apply_edge - edge_l));
    $display("update: trigger byte taken at %0d, T=%0d, L=T+%0d, P=T+%0d, update time %0d cycles",
             trigger_take, edge_t, edge_l - edge_t, edge_p - edge_t, edge_p - trigger_take);
    check(edge_l - edge_t <= 8963, "lo command later than T+8963");
    wait_edge(edge_p + 5);
    send_byte(8'h80);
    check(take_edge == edge_p + 6, $sformatf("boundary trigger taken at P+%0d", take_edge - edge_p));
    begin
      logic [7:0]  boundary_kind;
      logic [15:0] boundary_payload;
      get_message(boundary_kind, boundary_payload);
      check(boundary_kind == 8'h03, "trigger at P+6 not refused");
    end
    check_outcome("update 1", payload);

    // apply command, then another one taken at P + 7
    apply_writes();
    send_byte(8'hc0);
    apply_take = take_edge;
    while (lo_edges[$] < apply_take)
      tick();
    edge_l = lo_edges[$];
    apply_to_lo = edge_l - apply_take;
    $display("apply command: lo command %0d cycles after the take edge", apply_to_lo);
    check(apply_to_lo <= 400, "apply lo command later than 400 cycles");
    get_message(kind, payload);
    check(kind == 8'h02 && payload == 16'h0000, "apply done message");
    edge_p = apply_edge;
    check(edge_p == edge_l + 21, "apply edge after the apply command");
    wait_edge(apply_edge + 6);
    send_byte(8'hc0);
    check(take_edge == apply_edge + 7, $sformatf("apply taken at P+%0d", take_edge - apply_edge));
    get_message(kind, payload);
    check(kind == 8'h02 && payload == 16'h0000, "second apply done message");
    check_outcome("second apply", payload);

    // second update: a read taken at edge P is answered before UPDATE_DONE, and
    // a stalled status stream does not delay the apply
    apply_writes();
    load_results();
    send_byte(8'h80);
    trigger_take = take_edge;
    while (lo_edges[$] < trigger_take)
      tick();
    edge_l = lo_edges[$];
    sts_ready = 1'b0;
    wait_edge(edge_l + settle);
    send_byte(8'h41);
    check(take_edge == edge_l + settle + 1, "read not taken at P");
    repeat (40)
      tick();
    check(apply_edge == edge_l + settle + 1, "apply delayed by the status stream");
    sts_ready = 1'b1;
    get_message(kind, payload);
    check(kind == 8'h01, $sformatf("reply not first: type 0x%02x", kind));
    get_message(kind, payload);
    check(kind == 8'h02, "update done not second");
    check_outcome("update 2", payload);

    // reset in the middle of an update, with a byte offered at E
    send_byte(8'h80);
    repeat (3000)
      tick();
    cmd_data = 8'h45;
    cmd_valid = 1'b1;
    takes = take_count;
    pulse_reset(3, edge_e, edge_f);
    check(take_count == takes, "byte taken at the reset edge");
    fork
      check_reset_sequence(edge_e, edge_f, "reset during update");
      begin
        while (!(cmd_ready && rst_n))
          tick();
        take_edge = edge_count + 1;
        tick();
        cmd_valid = 1'b0;
        check(take_edge == edge_f + 268, $sformatf("first byte after reset taken at F+%0d", take_edge - edge_f));
        get_message(kind, payload);
        check(kind == 8'h01 && payload == 16'h0000, "STATE after reset");
      end
    join
    read_register(6'h10, value);
    check(value == 16'h0000, "CORR0 after reset");

    // reset at the edge that would set lo_valid, with a refusal waiting
    write_register(6'h01, 16'd10);
    send_byte(8'hc0);
    apply_take = take_edge;
    sts_ready = 1'b0;
    send_byte(8'h80);
    wait_edge(apply_take + apply_to_lo - 1);
    check(sts_valid, "refusal not offered");
    sts_ready = 1'b1;
    begin
      int count_before;
      count_before = lo_edges.size();
      pulse_reset(1, edge_e, edge_f);
      check(edge_e == apply_take + apply_to_lo, "reset edge is not the lo edge");
      tick();
      check(lo_edges.size() == count_before, "lo_valid rose at the reset edge");
      check(status_bytes.size() == 0, "status byte sent at the reset edge");
      check_reset_sequence(edge_e, edge_f, "reset at lo command");
    end

    if (errors == 0)
      $display("PASS chirripo_pae_ctrl");
    else
      $fatal(1, "FAIL chirripo_pae_ctrl: %0d errors", errors);
    $finish;
  end

endmodule
