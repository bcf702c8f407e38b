module tb_pae_channel;

  parameter int COEF_WIDTH = 14;
  parameter int SEED = 1;

  localparam int WORDS = 512;
  localparam int CAPTURE_TO_WRITE = 5;
  localparam int LAST_WRITE = CAPTURE_TO_WRITE + WORDS - 1;

  logic                  clk = 1'b0;
  logic                  reset_n = 1'b0;
  logic                  scan_en = 1'b0;
  logic [11:0]           smp_i = '0;
  logic [11:0]           smp_q = '0;
  logic [COEF_WIDTH-1:0] coef_cos = '0;
  logic [COEF_WIDTH-1:0] coef_sin = '0;
  logic                  coef_apply = 1'b0;
  logic                  capture_trigger = 1'b0;
  logic                  read_request = 1'b0;
  logic [8:0]            read_address = '0;
  logic [11:0]           out_i;
  logic [11:0]           out_q;
  logic [23:0]           read_word;

  pae_channel #(
    .COEF_WIDTH (COEF_WIDTH)
  ) dut (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .smp_i           (smp_i),
    .smp_q           (smp_q),
    .coef_cos        (coef_cos),
    .coef_sin        (coef_sin),
    .coef_apply      (coef_apply),
    .capture_trigger (capture_trigger),
    .read_request    (read_request),
    .read_address    (read_address),
    .out_i           (out_i),
    .out_q           (out_q),
    .read_word       (read_word)
  );

  always #5 clk = ~clk;

  // The model follows the capture timing: the trigger sampled at edge t puts
  // the sample taken at edge t + a into address a, written at edge t + 5 + a.
  // At the reset coefficients and COEF_WIDTH 14 the rotator passes every
  // sample unchanged. Memory words pair addresses 2k and 2k + 1, both written
  // at the edge that writes 2k + 1, so a reset between the two loses both.
  typedef struct {
    int          address;
    logic [23:0] data;
    int          due;
  } write_t;

  typedef struct {
    int          address;
    string       check;
    int          due;
    logic [23:0] data;
    logic [23:0] base_data;
  } read_t;

  int          edge_n = 0;
  int          capture_edge = -1;
  bit          capturing = 1'b0;
  logic [23:0] memory [WORDS];
  logic [23:0] base_memory [WORDS];
  logic [23:0] held;
  write_t      writes [$];
  read_t       reads [$];
  read_t       loads [$];
  logic [23:0] history [$];
  int          reset_edges [$];
  bit          last_reset_low = 1'b1;
  int          last_reset_edge = 0;
  int          written_words = 0;

  // checks
  string       phase = "setup";
  string       checks [$] = '{"samples_0_1", "samples_510_511", "held_half", "first_read", "read_tag"};
  int          minimum [string] = '{"samples_0_1": 12, "samples_510_511": 12, "held_half": 40, "first_read": 30, "read_tag": 200};
  int          check_count [string];
  int          error_count [string];
  int          path_errors = 0;
  int          path_checks = 0;

  initial begin
    foreach (checks[c]) begin
      check_count[checks[c]] = 0;
      error_count[checks[c]] = 0;
    end
    check_count["setup"] = 0;
    error_count["setup"] = 0;
  end

  // the model, on the values that each edge samples
  always @(posedge clk) begin
    edge_n++;
    history.push_back({smp_q, smp_i});

    // writes due at this edge happen even when it takes a reset
    while (writes.size() > 0 && writes[0].due == edge_n) begin
      base_memory[writes[0].address] = writes[0].data;
      if (writes[0].address % 2 == 0) begin
        held = writes[0].data;
      end else begin
        memory[writes[0].address - 1] = held;
        memory[writes[0].address] = writes[0].data;
        written_words++;
      end
      void'(writes.pop_front());
    end

    // the macro reads at the edge after the request and the read register
    // loads one edge later, unless a reset comes between
    while (loads.size() > 0 && loads[0].due < edge_n) void'(loads.pop_front());
    if (reads.size() > 0 && reads[0].due == edge_n) begin
      if (reset_n) begin
        read_t load;
        load = reads[0];
        load.data = memory[load.address];
        load.base_data = base_memory[load.address];
        load.due = edge_n + 1;
        loads.push_back(load);
      end
      void'(reads.pop_front());
    end

    if (!reset_n) begin
      if (!last_reset_low) reset_edges.push_back(edge_n);
      last_reset_edge = edge_n;
      writes.delete();
      reads.delete();
      capturing = 1'b0;
    end else begin
      if (capture_trigger) begin
        capture_edge = edge_n;
        capturing = 1'b1;
      end
      if (capturing) begin
        writes.push_back('{address: edge_n - capture_edge, data: {smp_q, smp_i}, due: edge_n + CAPTURE_TO_WRITE});
        if (edge_n - capture_edge == WORDS - 1) capturing = 1'b0;
      end
      if (read_request) reads.push_back('{address: int'(read_address), check: phase, due: edge_n + 1, data: 'x, base_data: 'x});
    end
    last_reset_low = !reset_n;
  end

  // after each edge: the read register after a read, and the sample path

  always @(negedge clk) begin
    if (loads.size() > 0 && loads[0].due == edge_n) begin
      check_count[loads[0].check]++;
      if (read_word !== loads[0].data) begin
        error_count[loads[0].check]++;
        if (error_count[loads[0].check] <= 6)
          $display("%s: edge %0d, read of address %0d (word %0d, half %0d) gave %h, expected %h (the base's model %h)",
                   loads[0].check, edge_n, loads[0].address, loads[0].address / 2, loads[0].address % 2, read_word,
                   loads[0].data, loads[0].base_data);
      end
    end

    if (edge_n >= last_reset_edge + 5 && reset_edges.size() > 0) begin
      path_checks++;
      if ({out_q, out_i} !== history[history.size() - 5]) begin
        path_errors++;
        if (path_errors <= 4)
          $display("setup: edge %0d, out %h, expected %h (sample of edge %0d)", edge_n, {out_q, out_i},
                   history[history.size() - 5], edge_n - 4);
      end
    end
  end

  // Stimulus: each call waits for the falling edge after edge n and drives
  // the inputs that edge n + 1 samples. reset_left counts the reset edges
  // still to come.
  int reset_left = 0;

  task automatic cycle(bit read = 1'b0, int address = 0, bit trigger = 1'b0);
    @(negedge clk);
    smp_i = 12'($urandom);
    smp_q = 12'($urandom);
    coef_cos = COEF_WIDTH'($urandom);
    coef_sin = COEF_WIDTH'($urandom);
    reset_n = reset_left == 0;
    if (reset_left > 0) reset_left--;
    capture_trigger = trigger;
    read_request = read;
    read_address = read ? 9'(address) : 9'($urandom);
  endtask

  task automatic idle(int count);
    repeat (count) cycle();
  endtask

  task automatic read(int address, int gap = 0);
    cycle(1'b1, address);
    repeat (gap) cycle();
  endtask

  // the trigger, sampled at edge t = the returned value
  task automatic trigger(output int edge_t);
    cycle(1'b0, 0, 1'b1);
    edge_t = edge_n + 1;
  endtask

  task automatic capture();
    int edge_t;
    trigger(edge_t);
    idle(WORDS + CAPTURE_TO_WRITE);
  endtask

  // reset_n low at the edges from e to e + length - 1; where e is the next
  // edge, the inputs already driven for it are kept
  task automatic reset_at(int e, int length);
    while (edge_n < e - 1) cycle();
    reset_n = 1'b0;
    reset_left = length - 1;
    repeat (length - 1) cycle();
  endtask

  task automatic reset_for(int length);
    reset_at(edge_n + 2, length);
  endtask

  // a capture stopped by a reset whose first edge is t + offset
  task automatic stopped_capture(int offset, int length);
    int edge_t;
    trigger(edge_t);
    reset_at(edge_t + offset, length);
  endtask

  task automatic read_words(int first, int last, int gap_percent);
    for (int address = first; address <= last; address++) begin
      while ($urandom_range(0, 99) < gap_percent) cycle();
      read(address);
    end
  endtask

  task automatic read_around(int address);
    for (int neighbour = address - 2; neighbour <= address + 3; neighbour++)
      if (neighbour >= 0 && neighbour < WORDS) read(neighbour, $urandom_range(0, 1));
  endtask

  initial begin
    int edge_t;
    int order [WORDS];
    void'($urandom(SEED));

    // reset from X, then two captures, so that every address holds a
    // sample and then another
    repeat (3) cycle();
    reset_for(4);
    idle(10);
    capture();
    capture();

    // samples 0 and 1: alone, repeated, in both orders, from another word,
    // and from the first read after the capture's last write
    phase = "samples_0_1";
    read(0, 2);
    read(1, 2);
    read(1);
    read(0);
    read(0);
    read(1);
    read(0);
    read(1);
    read(2);
    read(1);
    read(0, 3);
    trigger(edge_t);
    while (edge_n < edge_t + LAST_WRITE - 2) cycle();
    read(0);
    read(1);
    read(300);
    read(1, 1);
    read(0, 1);

    // samples 510 and 511, from the first cycle after the last write
    phase = "samples_510_511";
    trigger(edge_t);
    while (edge_n < edge_t + LAST_WRITE - 2) cycle();
    read(511);
    read(510);
    read(510);
    read(511);
    read(509);
    read(510);
    read(511);
    read(0);
    read(511);
    read(510, 2);
    trigger(edge_t);
    while (edge_n < edge_t + LAST_WRITE - 2) cycle();
    read(510);
    read(511);
    read(511, 3);
    read(510, 1);

    // A reset whose first edge writes an even sample in the base stops the
    // capture with that sample held: its word keeps the older pair. The odd
    // offsets write the pair, and offsets 0 to 5 write nothing.
    phase = "held_half";
    foreach (order[j]) order[j] = j;
    for (int k = 0; k < 10; k++) begin
      int pair;
      int offset;
      pair = k == 0 ? 0 : k == 1 ? 255 : k == 2 ? 1 : k == 3 ? 254 : $urandom_range(2, 253);
      offset = CAPTURE_TO_WRITE + 2 * pair + (k % 2 == 1 && k > 4 ? 1 : 0);
      capture();
      stopped_capture(offset, 1 + k % 3);
      read_around(2 * pair);
      read_around(2 * pair + 2);
    end
    for (int offset = 0; offset <= 9; offset++) begin
      capture();
      stopped_capture(offset, 1 + offset % 2);
      read_words(0, 5, 30);
    end
    capture();
    read_words(0, 7, 0);
    read_words(504, 511, 0);

    // the first read after a reset, with the reset at the request's edge or
    // up to three edges later, so that the access before it is cancelled,
    // made or made and its load cancelled
    phase = "first_read";
    for (int lag = 0; lag < 4; lag++)
      for (int half = 0; half < 2; half++) begin
        int word;
        int other;
        word = $urandom_range(0, 255);
        other = (word + $urandom_range(1, 254)) % 256;
        read(2 * other + $urandom_range(0, 1), 2);
        cycle(1'b1, 2 * word + half);
        reset_at(edge_n + 1 + lag, 1 + half);
        read(2 * word + half);
        read(2 * word + 1 - half);
        read(2 * other);
        read(2 * word + half, 2);
        reset_for(2);
        read(2 * word + half);
        read(2 * other + 1, 2);
      end
    reset_for(3);
    read(0);
    read(511);
    capture();
    read(77);
    reset_for(1);
    read(77);
    read(76, 2);

    // repeated reads of a held word, reads after writes, random reads
    phase = "read_tag";
    for (int j = 0; j < 20; j++) begin
      int word;
      word = $urandom_range(0, 255);
      read(2 * word);
      read(2 * word);
      read(2 * word + 1);
      read(2 * word, $urandom_range(0, 2));
      read(2 * word + 1);
      read(2 * word + 1, 1);
      read(2 * word);
      // The capture leaves the last pair's word in the address register that
      // the tag compares with, so that word is read first after some captures.
      capture();
      if (j % 2 == 0) read(510 + $urandom_range(0, 1));
      read(2 * word + $urandom_range(0, 1));
      read(2 * word + $urandom_range(0, 1));
    end
    trigger(edge_t);
    while (edge_n < edge_t + LAST_WRITE - 2) cycle();
    read_words(0, 511, 0);
    order.shuffle();
    foreach (order[j]) read(order[j], $urandom_range(0, 99) < 15 ? 1 : 0);
    for (int j = 0; j < 100; j++) read(($urandom_range(0, 1) ? 0 : 2) + $urandom_range(0, 3) + 2 * $urandom_range(0, 2));
    idle(8);

    report();
    $finish;
  end

  task automatic report();
    int failed;
    failed = 0;
    if (path_errors > 0 || path_checks < 1000) begin
      $display("FAIL setup: %0d sample path errors in %0d checks", path_errors, path_checks);
      failed++;
    end
    foreach (checks[c]) begin
      if (error_count[checks[c]] > 0 || check_count[checks[c]] < minimum[checks[c]]) begin
        $display("FAIL %s: %0d errors in %0d reads", checks[c], error_count[checks[c]], check_count[checks[c]]);
        failed++;
      end else begin
        $display("pass %s: %0d reads", checks[c], check_count[checks[c]]);
      end
    end
    if (failed == 0)
      $display("PASS pae_channel: %0d reads checked, %0d pair writes, %0d resets", check_count.sum(), written_words, reset_edges.size());
    else
      $display("FAIL pae_channel: %0d of %0d checks failed", failed, checks.size() + 1);
  endtask

endmodule
