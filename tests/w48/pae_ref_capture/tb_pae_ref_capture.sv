module tb_pae_ref_capture;

  parameter int SEED = 1;

  localparam int WORDS = 512;
  localparam int LAST_WRITE = WORDS;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        cap_trigger = 1'b0;
  logic [11:0] ref_i = '0;
  logic [11:0] ref_q = '0;
  logic        read_request = 1'b0;
  logic        word_load = 1'b0;
  logic        capture_last;
  logic [23:0] ref_word;

  pae_ref_capture dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .cap_trigger  (cap_trigger),
    .ref_i        (ref_i),
    .ref_q        (ref_q),
    .read_request (read_request),
    .word_load    (word_load),
    .capture_last (capture_last),
    .ref_word     (ref_word)
  );

  always #5 clk = ~clk;

  // The model follows the capture timing: the trigger sampled at edge t
  // writes the reference sampled at edge t + 1 + a into address a at that
  // same edge. Memory words pair addresses 2k and 2k + 1, both written at the
  // edge that writes 2k + 1, so a reset between the two loses both. Reads
  // run from address 0 and go up by one while requests follow each other,
  // and the word is loaded two edges after its request, as the measurement
  // engine does.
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
  bit          writing = 1'b0;
  bit          last_end = 1'b0;
  logic [23:0] memory [WORDS];
  logic [23:0] base_memory [WORDS];
  logic [23:0] held;
  read_t       reads [$];
  read_t       loads [$];
  bit          access_before = 1'b0;
  int          next_address = 0;
  int          reset_count = 0;
  bit          last_reset_low = 1'b1;
  int          written_words = 0;
  bit          end_expected = 1'b0;

  // checks
  string       phase = "setup";
  string       checks [$] = '{"samples_0_1", "samples_510_511", "held_half", "first_read", "read_tag"};
  int          minimum [string] = '{"samples_0_1": 12, "samples_510_511": 12, "held_half": 40, "first_read": 20, "read_tag": 200};
  int          check_count [string];
  int          error_count [string];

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
    while (loads.size() > 0 && loads[0].due < edge_n) void'(loads.pop_front());

    // the macro reads at the edge after the request, and the word is loaded
    // one edge later unless that edge takes a reset
    if (reads.size() > 0 && reads[0].due == edge_n) begin
      if (rst_n) begin
        read_t load;
        load = reads[0];
        load.data = memory[load.address];
        load.base_data = base_memory[load.address];
        load.due = edge_n + 1;
        loads.push_back(load);
      end
      void'(reads.pop_front());
    end

    // a capture write at this edge, which happens even when it takes a reset
    end_expected = 1'b0;
    writing = capturing;
    if (writing) begin
      base_memory[edge_n - capture_edge - 1] = {ref_q, ref_i};
      if ((edge_n - capture_edge - 1) % 2 == 0) begin
        held = {ref_q, ref_i};
      end else begin
        memory[edge_n - capture_edge - 2] = held;
        memory[edge_n - capture_edge - 1] = {ref_q, ref_i};
        written_words++;
      end
      if (edge_n - capture_edge - 1 == WORDS - 1) capturing = 1'b0;
      else end_expected = rst_n && edge_n - capture_edge - 1 == WORDS - 2;
      access_before = 1'b0;
    end

    if (!rst_n) begin
      if (!last_reset_low) reset_count++;
      capturing = 1'b0;
      access_before = 1'b0;
      reads.delete();
    end else if (writing) begin
      if (cap_trigger) $fatal(1, "FAIL setup: trigger during a capture at edge %0d", edge_n);
    end else if (cap_trigger) begin
      capture_edge = edge_n;
      capturing = 1'b1;
      access_before = 1'b0;
    end else begin
      if (read_request) begin
        next_address = access_before ? (next_address + 1) % WORDS : 0;
        reads.push_back('{address: next_address, check: phase, due: edge_n + 1, data: 'x, base_data: 'x});
      end
      access_before = read_request;
    end
    last_reset_low = !rst_n;
  end

  // after each edge: the word after a load, and the capture's end
  always @(negedge clk) begin
    if (loads.size() > 0 && loads[0].due == edge_n) begin
      check_count[loads[0].check]++;
      if (ref_word !== loads[0].data) begin
        error_count[loads[0].check]++;
        if (error_count[loads[0].check] <= 6)
          $display("%s: edge %0d, read of address %0d (word %0d, half %0d) gave %h, expected %h (the base's model %h)",
                   loads[0].check, edge_n, loads[0].address, loads[0].address / 2, loads[0].address % 2, ref_word,
                   loads[0].data, loads[0].base_data);
      end
    end
    if (reset_count > 0 && capture_last !== end_expected) begin
      error_count[phase]++;
      if (error_count[phase] <= 6)
        $display("%s: edge %0d, capture_last %b, expected %b", phase, edge_n, capture_last, end_expected);
    end
  end

  // Stimulus: each call waits for the falling edge after edge n and drives
  // the inputs that edge n + 1 samples. word_load follows read_request by
  // two edges, and a reset empties its pipeline as it does the engine's.
  int reset_left = 0;
  bit load_next = 1'b0;

  task automatic cycle(bit read = 1'b0, bit trigger = 1'b0);
    @(negedge clk);
    word_load = load_next && rst_n;
    load_next = rst_n && read_request;
    ref_i = 12'($urandom);
    ref_q = 12'($urandom);
    rst_n = reset_left == 0;
    if (reset_left > 0) reset_left--;
    cap_trigger = trigger;
    read_request = read;
  endtask

  task automatic idle(int count);
    repeat (count) cycle();
  endtask

  // a run of reads from address 0, then a gap
  task automatic run(int length, int gap = 1);
    repeat (length) cycle(1'b1);
    repeat (gap) cycle();
  endtask

  task automatic trigger(output int edge_t);
    cycle(1'b0, 1'b1);
    edge_t = edge_n + 1;
  endtask

  task automatic capture();
    int edge_t;
    trigger(edge_t);
    idle(WORDS + 2);
  endtask

  // rst_n low at the edges from e to e + length - 1; where e is the next
  // edge, the inputs already driven for it are kept
  task automatic reset_at(int e, int length);
    while (edge_n < e - 1) cycle();
    rst_n = 1'b0;
    reset_left = length - 1;
    repeat (length - 1) cycle();
  endtask

  task automatic reset_for(int length);
    reset_at(edge_n + 2, length);
  endtask

  initial begin
    int edge_t;
    void'($urandom(SEED));

    // reset from X, then two captures
    repeat (3) cycle();
    reset_for(4);
    idle(10);
    capture();
    capture();

    // samples 0 and 1: runs of one, two and three reads, repeated
    phase = "samples_0_1";
    run(1);
    run(1);
    run(2);
    run(1, 0);
    run(2, 3);
    run(3);
    run(2);
    run(1);
    trigger(edge_t);
    while (edge_n < edge_t + LAST_WRITE - 1) cycle();
    run(2);
    run(1);

    // samples 510 and 511: whole passes, the first from the edge after the
    // capture's last write, and the capture's end
    phase = "samples_510_511";
    trigger(edge_t);
    while (edge_n < edge_t + LAST_WRITE - 1) cycle();
    run(WORDS, 8);
    run(WORDS, 0);
    run(WORDS - 1);
    capture();
    run(WORDS);

    // A reset whose first edge writes an even sample in the base stops the
    // capture with that sample held: its word keeps the older pair.
    phase = "held_half";
    for (int k = 0; k < 10; k++) begin
      int pair;
      int offset;
      pair = k == 0 ? 0 : k == 1 ? 255 : k == 2 ? 1 : k == 3 ? 254 : $urandom_range(2, 253);
      offset = 1 + 2 * pair + (k % 2 == 1 && k > 4 ? 1 : 0);
      capture();
      trigger(edge_t);
      reset_at(edge_t + offset, 1 + k % 3);
      run(2 * pair + 4 > WORDS ? WORDS : 2 * pair + 4);
    end
    for (int offset = 0; offset <= 6; offset++) begin
      capture();
      trigger(edge_t);
      reset_at(edge_t + offset, 1 + offset % 2);
      run(6);
    end
    capture();
    run(WORDS);

    // the first read after a reset, with the reset at the edge of a new
    // run's first request or up to three edges later
    phase = "first_read";
    for (int lag = 0; lag < 4; lag++)
      for (int length = 1; length <= 2; length++) begin
        run($urandom_range(3, 200), 2);
        cycle(1'b1);
        reset_at(edge_n + 1 + lag, length);
        run(1);
        run(2);
        run(1, 0);
        reset_for(1);
        run(3);
      end

    // repeated reads of a held word, reads after writes
    phase = "read_tag";
    for (int j = 0; j < 12; j++) begin
      run(1);
      run(1);
      run(2);
      run(1, 0);
      run($urandom_range(1, 40));
      capture();
      run(1);
      run($urandom_range(1, 3));
      run(WORDS);
    end
    trigger(edge_t);
    while (edge_n < edge_t + LAST_WRITE - 1) cycle();
    run(WORDS, 0);
    run(WORDS);
    idle(8);

    report();
    $finish;
  end

  task automatic report();
    int failed;
    int total;
    failed = 0;
    total = 0;
    if (error_count["setup"] > 0) begin
      $display("FAIL setup: %0d errors", error_count["setup"]);
      failed++;
    end
    foreach (checks[c]) begin
      total += check_count[checks[c]];
      if (error_count[checks[c]] > 0 || check_count[checks[c]] < minimum[checks[c]]) begin
        $display("FAIL %s: %0d errors in %0d reads", checks[c], error_count[checks[c]], check_count[checks[c]]);
        failed++;
      end else begin
        $display("pass %s: %0d reads", checks[c], check_count[checks[c]]);
      end
    end
    if (failed == 0)
      $display("PASS pae_ref_capture: %0d reads checked, %0d pair writes, %0d resets", total, written_words, reset_count);
    else
      $display("FAIL pae_ref_capture: %0d of %0d checks failed", failed, checks.size() + 1);
  endtask

endmodule
