`timescale 1ns/1ps

module lockstep_tb;

  localparam int CHANNELS = 16;
  localparam int PASS_CYCLES = 520;
  localparam int OFFSET_FIRST = -12;
  localparam int OFFSET_LAST = 8;
  localparam int OFFSETS = OFFSET_LAST - OFFSET_FIRST + 1;
  localparam int MISMATCH_LIMIT = 200;

  // inputs, shared by both releases
  logic smp_clk = 1'b0;
  logic [191:0] smp_i = '0;
  logic [191:0] smp_q = '0;
  logic [11:0] ref_i = '0;
  logic [11:0] ref_q = '0;
  logic rst_n = 1'b1;
  logic [7:0] cmd_data = 8'h00;
  logic cmd_valid = 1'b0;
  logic sts_ready = 1'b1;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;

  // outputs of the working tree
  wire [191:0] out_i;
  wire [191:0] out_q;
  wire cmd_ready;
  wire [7:0] sts_data;
  wire sts_valid;
  wire lo_valid;
  wire [47:0] lo_phase;
  wire [7:0] scan_out;

  // outputs of release 2.0
  wire [191:0] previous_out_i;
  wire [191:0] previous_out_q;
  wire previous_cmd_ready;
  wire [7:0] previous_sts_data;
  wire previous_sts_valid;
  wire previous_lo_valid;
  wire [47:0] previous_lo_phase;
  wire [7:0] previous_scan_out;

  chirripo_pae current (.*);

  release_2_0_chirripo_pae previous (
    .*,
    .out_i     (previous_out_i),
    .out_q     (previous_out_q),
    .cmd_ready (previous_cmd_ready),
    .sts_data  (previous_sts_data),
    .sts_valid (previous_sts_valid),
    .lo_valid  (previous_lo_valid),
    .lo_phase  (previous_lo_phase),
    .scan_out  (previous_scan_out)
  );

  initial forever #4.34 smp_clk = ~smp_clk;

  // Timing and counts come from release 2.0, whose names never change. The
  // NCO takes the step of a pass at the edge after read_valid[13] rises.
  wire previous_busy = previous.busy;
  wire previous_trigger = previous.trigger;
  wire previous_reading = previous.u_meas.request_en || previous.u_meas.read_valid != '0;
  wire previous_pass_start = previous.u_meas.read_valid[13] && !previous.u_meas.read_valid[14];

  // run control
  string scenario = "mixed";
  int seed = 1;
  int edge_n = 0;
  int edge_limit = 3000000;
  int compare_from = 1 << 30;
  bit finished = 1'b0;
  bit stopped = 1'b0;
  event ticked;

  // results
  longint compared = 0;
  int mismatches = 0;
  int updates = 0;
  int applies = 0;
  int refused = 0;
  int register_writes = 0;
  int register_reads = 0;
  int resets = 0;
  int step_bins [2][OFFSETS];
  int step_writes_near = 0;
  int pass_resets [3][4];
  int back_to_back [3];
  string problems [$];

  // comparison of every output port after each edge
  function automatic string differing_ports();
    string names;
    names = "";
    if (out_i !== previous_out_i) names = {names, " out_i"};
    if (out_q !== previous_out_q) names = {names, " out_q"};
    if (cmd_ready !== previous_cmd_ready) names = {names, " cmd_ready"};
    if (sts_data !== previous_sts_data) names = {names, " sts_data"};
    if (sts_valid !== previous_sts_valid) names = {names, " sts_valid"};
    if (lo_valid !== previous_lo_valid) names = {names, " lo_valid"};
    if (lo_phase !== previous_lo_phase) names = {names, " lo_phase"};
    if (scan_out !== previous_scan_out) names = {names, " scan_out"};
    return names;
  endfunction

  function automatic void compare();
    string names;
    if (edge_n < compare_from) return;
    compared++;
    names = differing_ports();
    if (names == "") return;
    mismatches++;
    if (mismatches <= 5) begin
      $display("MISMATCH edge %0d:%s (after %0d updates and %0d resets)", edge_n, names, updates + applies, resets);
      if (out_i !== previous_out_i) $display("  out_i    %h\n  2.0      %h", out_i, previous_out_i);
      if (out_q !== previous_out_q) $display("  out_q    %h\n  2.0      %h", out_q, previous_out_q);
      if (lo_phase !== previous_lo_phase) $display("  lo_phase %h, 2.0 %h", lo_phase, previous_lo_phase);
      if (sts_data !== previous_sts_data) $display("  sts_data %h, 2.0 %h", sts_data, previous_sts_data);
    end
    if (mismatches >= MISMATCH_LIMIT) begin
      stopped = 1'b1;
      problems.push_back($sformatf("run stopped after %0d mismatching edges", mismatches));
      finish_run();
    end
  endfunction

  // command host
  logic [7:0] host_queue [$];
  bit taken = 1'b0;
  bit in_reset = 1'b0;
  bit busy_at_edge = 1'b0;
  int decode_left = 0;
  logic [7:0] decode_header = 8'h00;
  logic [7:0] decode_low = 8'h00;
  logic [15:0] nco_step = 16'h5555;
  int trigger_take = -1;

  typedef struct {
    int edge_set;
    bit changed;
  } step_write_t;

  step_write_t step_writes [$];
  int pass_starts [$];

  function automatic void host_drive();
    if (host_queue.size() > 0) begin
      cmd_valid = 1'b1;
      cmd_data = host_queue[0];
    end else begin
      cmd_valid = 1'b0;
      cmd_data = 8'($urandom);
    end
  endfunction

  // a byte taken at edge e, decoded as the block does
  function automatic void decode(logic [7:0] data, int e);
    if (decode_left == 0) begin
      decode_header = data;
      if (data[7:6] == 2'b00) begin
        decode_left = 2;
      end else if (data[7:6] == 2'b01) begin
        register_reads++;
      end else begin
        trigger_take = e;
        if (busy_at_edge) refused++;
        else if (data[6]) applies++;
        else updates++;
      end
      return;
    end
    decode_left--;
    if (decode_left == 1) begin
      decode_low = data;
      return;
    end
    register_writes++;
    if (decode_header[5:0] == 6'h04) begin
      step_writes.push_back('{edge_set: e + 1, changed: {data, decode_low} != nco_step});
      nco_step = {data, decode_low};
    end
  endfunction

  // handshake as the edge samples it
  always @(posedge smp_clk) begin
    taken = cmd_valid && previous_cmd_ready && rst_n;
    in_reset = !rst_n;
    busy_at_edge = previous_busy;
  end

  // once a cycle, after the edge: compare, follow the host, drive the next inputs
  always @(negedge smp_clk) begin
    edge_n++;
    if (edge_n > edge_limit) begin
      problems.push_back($sformatf("watchdog: no end within %0d edges", edge_limit));
      finish_run();
    end
    compare();
    if (in_reset) begin
      decode_left = 0;
      nco_step = 16'h5555;
    end
    if (taken) decode(host_queue.pop_front(), edge_n);
    if (previous_pass_start) pass_starts.push_back(edge_n + 1);
    drive_samples();
    host_drive();
    -> ticked;
  end

  task automatic tick();
    @(ticked);
  endtask

  task automatic wait_edge(int e);
    while (edge_n < e) tick();
  endtask

  task automatic send(logic [7:0] data);
    host_queue.push_back(data);
    host_drive();
  endtask

  // until the host queue is empty, cmd_ready is high or busy is low
  task automatic wait_for(string what);
    int limit;
    limit = edge_n + 12000;
    while (what == "host" ? host_queue.size() > 0 : what == "ready" ? previous_cmd_ready !== 1'b1 : previous_busy !== 1'b0) begin
      if (edge_n > limit) begin
        problems.push_back($sformatf("watchdog: still waiting for %s at edge %0d", what, edge_n));
        finish_run();
      end
      tick();
    end
  endtask

  task automatic write_register(logic [5:0] address, logic [15:0] value);
    send({2'b00, address});
    send(value[7:0]);
    send(value[15:8]);
  endtask

  task automatic read_register(logic [5:0] address);
    send({2'b01, address});
  endtask

  // samples: tones like the reference tone, or random words
  int cosine_table [1024];
  bit random_samples = 1'b0;
  int amplitude [CHANNELS + 1];
  logic [15:0] tone_offset [CHANNELS + 1];
  int noise [CHANNELS + 1];
  logic [15:0] tone_phase = '0;
  logic [15:0] tone_step = 16'h5555;

  function automatic logic [11:0] tone(int source, bit sine);
    logic [15:0] phase;
    int value;
    phase = tone_phase + tone_offset[source] - (sine ? 16'h4000 : 16'h0000);
    value = (amplitude[source] * cosine_table[phase[15:6]]) >>> 11;
    if (noise[source] > 0) value += int'($urandom % (2 * noise[source] + 1)) - noise[source];
    if (value > 2047) value = 2047;
    if (value < -2048) value = -2048;
    return 12'(value);
  endfunction

  function automatic void drive_samples();
    tone_phase = tone_phase + tone_step;
    for (int k = 0; k < CHANNELS; k++) begin
      smp_i[12 * k +: 12] = random_samples ? 12'($urandom) : tone(k, 1'b0);
      smp_q[12 * k +: 12] = random_samples ? 12'($urandom) : tone(k, 1'b1);
    end
    ref_i = random_samples ? 12'($urandom) : tone(CHANNELS, 1'b0);
    ref_q = random_samples ? 12'($urandom) : tone(CHANNELS, 1'b1);
    scan_in = 8'($urandom);
  endfunction

  task automatic choose_samples();
    random_samples = $urandom_range(0, 3) == 0;
    tone_step = $urandom_range(0, 3) == 0 ? 16'($urandom) : 16'h5555;
    for (int k = 0; k <= CHANNELS; k++) begin
      amplitude[k] = $urandom_range(0, 7) == 0 ? $urandom_range(0, 40) : $urandom_range(600, 2047);
      tone_offset[k] = 16'($urandom);
      noise[k] = $urandom_range(0, 8);
    end
  endtask

  // block control
  task automatic reset_pulse(int length);
    rst_n = 1'b0;
    repeat (length) tick();
    rst_n = 1'b1;
    resets++;
  endtask

  task automatic configure();
    write_register(6'h00, 16'($urandom_range(0, 15)));
    write_register(6'h01, 16'($urandom_range(0, 24)));
    write_register(6'h02, 16'($urandom_range(0, 3) == 0 ? $urandom_range(0, 80) : $urandom_range(0, 20)));
    write_register(6'h03, 16'($urandom));
    wait_for("host");
  endtask

  // edge T of the update whose trigger byte is taken next
  task automatic trigger_update(output int edge_t);
    trigger_take = -1;
    send(8'h80);
    wait_for("host");
    tick();
    if (previous_trigger !== 1'b1) problems.push_back($sformatf("trigger taken at edge %0d started no update", trigger_take));
    edge_t = trigger_take + 1;
  endtask

  task automatic read_back();
    for (int address = 0; address < 6; address++) read_register(6'(address));
    for (int k = 0; k < CHANNELS; k++) begin
      read_register(6'h10 + 6'(k));
      read_register(6'h20 + 6'(k));
      read_register(6'h30 + 6'(k));
    end
    read_register(6'h0F);
    wait_for("host");
  endtask

  function automatic logic [15:0] new_step(logic [15:0] old);
    logic [15:0] value;
    do begin
      case ($urandom_range(0, 5))
        0: value = 16'h5555;
        1: value = 16'h5554;
        2: value = 16'h5556;
        3: value = 16'h0040;
        4: value = 16'h02AB;
        default: value = 16'($urandom);
      endcase
    end while (value == old);
    return value;
  endfunction

  // a write of another kind, or a refused trigger
  task automatic other_command();
    case ($urandom_range(0, 5))
      0: send($urandom_range(0, 1) ? 8'h80 : 8'hC0);
      1: write_register(6'($urandom_range(0, 3)), 16'($urandom));
      2: write_register(6'h10 + 6'($urandom_range(0, 15)), 16'($urandom));
      3: write_register(6'($urandom_range(5, 63)), 16'($urandom));
      4: read_register(6'($urandom));
      default: write_register(6'h03, 16'($urandom_range(0, 4095)));
    endcase
  endtask

  // NCO step writes that set the register at edge S + offset, S being the
  // edge at which a pass takes its step
  int pass_offset = 0;

  task automatic run_steps();
    int edge_t;
    int count;
    int offset;
    int between;
    logic [15:0] kept;
    count = 0;
    for (int u = 0; u < 32; u++) begin
      choose_samples();
      trigger_update(edge_t);
      for (int k = 0; k < CHANNELS; k++) begin
        offset = OFFSET_FIRST + count % OFFSETS;
        wait_edge(edge_t + pass_offset + PASS_CYCLES * k + offset - 4);
        write_register(6'h04, (count / OFFSETS) % 2 == 1 ? new_step(nco_step) : nco_step);
        count++;
        wait_for("host");

        // the step changed and changed back before the next pass
        if ($urandom_range(0, 3) == 0) begin
          kept = nco_step;
          write_register(6'h04, kept ^ 16'h0001);
          write_register(6'h04, kept);
          wait_for("host");
        end

        if ($urandom_range(0, 2) == 0) begin
          wait_edge(edge_t + pass_offset + PASS_CYCLES * k + $urandom_range(40, 480));
          other_command();
          wait_for("host");
        end
      end

      // back to back: the next trigger at the first edge that takes it
      between = u % 3;
      wait_edge(edge_t + pass_offset + PASS_CYCLES * 15 + 40);
      if (between == 1) write_register(6'h04, nco_step);
      if (between == 2) write_register(6'h04, new_step(nco_step));
      wait_for("host");
      wait_for("idle");
      if (u % 5 == 4) read_back();
      else if (u < 31) back_to_back[between]++;
    end
    read_back();
  endtask

  // Resets of one or two cycles at edge S + offset in a pass, each followed
  // by a full update. Offsets sweep the start and the end of a pass, where
  // words enter and leave the read chain.
  task automatic run_resets(int length);
    int edge_t;
    int offsets [$];
    int pass;
    int active;
    for (int offset = -16; offset <= 24; offset++) offsets.push_back(offset);
    for (int offset = 490; offset <= 530; offset++) offsets.push_back(offset);
    offsets.push_back(60);
    offsets.push_back(131);
    offsets.push_back(257);
    offsets.push_back(333);
    offsets.push_back(420);
    foreach (offsets[r]) begin
      choose_samples();
      pass = (r * 5 + length) % CHANNELS;
      trigger_update(edge_t);
      wait_edge(edge_t + pass_offset + PASS_CYCLES * pass + offsets[r] - 1);
      active = previous_reading;
      reset_pulse(length);
      if (active) pass_resets[length][pass / 4]++;

      // the trigger in the first cycle that takes it, or after a new setup
      wait_for("ready");
      if (r % 2 == 1) begin
        configure();
        if ($urandom_range(0, 1)) write_register(6'h04, new_step(nco_step));
        wait_for("host");
      end
      trigger_update(edge_t);
      wait_for("idle");
      read_back();
    end
  endtask

  // every command at any time, status back-pressure and resets of 1 to 5 cycles
  task automatic run_mixed();
    int stop;
    for (int u = 0; u < 40; u++) begin
      choose_samples();
      if ($urandom_range(0, 2) == 0) configure();
      send($urandom_range(0, 4) == 0 ? 8'hC0 : 8'h80);
      wait_for("host");
      stop = edge_n + $urandom_range(200, 9500);
      while (edge_n < stop && previous_busy === 1'b1) begin
        repeat ($urandom_range(0, 300)) tick();
        sts_ready = $urandom_range(0, 3) != 0;
        case ($urandom_range(0, 9))
          0, 1: other_command();
          2: send(8'h80 | 8'($urandom_range(0, 127)));
          3: write_register(6'h04, new_step(nco_step));
          4: write_register(6'h04, nco_step);
          5: begin
            if ($urandom_range(0, 3) == 0) begin
              reset_pulse($urandom_range(1, 5));
              wait_for("ready");
            end
          end
          default: ;
        endcase
      end
      sts_ready = 1'b1;
      wait_for("host");
      wait_for("idle");
      if ($urandom_range(0, 1)) read_back();
    end
    read_back();
  endtask

  // The first update gives the distance from T to the first pass start.
  task automatic calibrate();
    int edge_t;
    int first;
    configure();
    first = pass_starts.size();
    trigger_update(edge_t);
    wait_for("idle");
    if (pass_starts.size() - first == CHANNELS) pass_offset = pass_starts[first] - edge_t;
    else problems.push_back($sformatf("the first update showed %0d pass starts", pass_starts.size() - first));
  endtask

  // NCO step writes within the offsets of a pass start, by offset and change
  function automatic void count_step_writes();
    int start_index;
    int offset;
    start_index = 0;
    foreach (step_writes[w]) begin
      while (start_index < pass_starts.size() && pass_starts[start_index] + OFFSET_LAST < step_writes[w].edge_set)
        start_index++;
      if (start_index >= pass_starts.size()) break;
      offset = step_writes[w].edge_set - pass_starts[start_index];
      if (offset >= OFFSET_FIRST && offset <= OFFSET_LAST) begin
        step_bins[step_writes[w].changed][offset - OFFSET_FIRST]++;
        step_writes_near++;
      end
    end
  endfunction

  function automatic int fewest_step_writes();
    int least;
    least = 1 << 30;
    for (int change = 0; change < 2; change++)
      for (int offset = 0; offset < OFFSETS; offset++)
        if (step_bins[change][offset] < least) least = step_bins[change][offset];
    return least;
  endfunction

  function automatic int resets_inside();
    int total;
    total = 0;
    for (int length = 1; length <= 2; length++)
      for (int quad = 0; quad < 4; quad++) total += pass_resets[length][quad];
    return total;
  endfunction

  function automatic void require(bit condition, string what);
    if (!condition) problems.push_back({"scenario did not run: ", what});
  endfunction

  function automatic void check_minimums();
    require(compared > 100000, $sformatf("%0d edges compared", compared));
    require(updates >= 10, $sformatf("%0d updates", updates));
    if (scenario == "steps") begin
      require(fewest_step_writes() >= 5,
              $sformatf("an NCO_STEP offset from %0d to +%0d, with or without a change, written %0d times", OFFSET_FIRST,
                        OFFSET_LAST, fewest_step_writes()));
      for (int between = 0; between < 3; between++)
        require(back_to_back[between] >= 5, $sformatf("%0d back-to-back updates of kind %0d", back_to_back[between], between));
      require(refused >= 5, $sformatf("%0d refused triggers or applies", refused));
    end
    for (int length = 1; length <= 2; length++)
      if (scenario == $sformatf("resets%0d", length))
        for (int quad = 0; quad < 4; quad++)
          require(pass_resets[length][quad] >= 10,
                  $sformatf("%0d resets of %0d cycles inside passes of u_quad%0d", pass_resets[length][quad], length, quad));
    if (scenario == "mixed") begin
      require(refused >= 20, $sformatf("%0d refused triggers or applies", refused));
      require(applies >= 3, $sformatf("%0d apply commands", applies));
      require(register_writes >= 200, $sformatf("%0d register writes", register_writes));
      require(resets >= 5, $sformatf("%0d resets", resets));
    end
  endfunction

  function automatic void finish_run();
    if (finished) return;
    finished = 1'b1;
    count_step_writes();
    if (!stopped) check_minimums();
    $display("lockstep %s seed %0d: %0d edges compared, %0d updates, %0d applies, %0d refused, %0d writes, %0d reads, %0d NCO_STEP writes at pass starts (offsets %0d to +%0d, each at least %0d times with and without a change), %0d resets, %0d inside passes, %0d mismatches",
             scenario, seed, compared, updates, applies, refused, register_writes, register_reads, step_writes_near,
             OFFSET_FIRST, OFFSET_LAST, fewest_step_writes(), resets, resets_inside(), mismatches);
    foreach (problems[p]) $display("problem: %s", problems[p]);
    if (mismatches == 0 && problems.size() == 0) $display("PASS lockstep %s", scenario);
    else $display("FAIL lockstep %s", scenario);
    $finish;
  endfunction

  initial begin
    void'($value$plusargs("scenario=%s", scenario));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("edge_limit=%d", edge_limit));
    void'($urandom(seed));
    for (int x = 0; x < 1024; x++) cosine_table[x] = int'($floor(2047.0 * $cos(2.0 * 3.14159265358979 * x / 1024.0) + 0.5));
    choose_samples();

    // power-up reset, after which the outputs of both releases must agree
    repeat (2) tick();
    reset_pulse(8);
    compare_from = edge_n;
    wait_for("ready");
    calibrate();

    if (scenario == "steps") run_steps();
    else if (scenario == "resets1") run_resets(1);
    else if (scenario == "resets2") run_resets(2);
    else if (scenario == "mixed") run_mixed();
    else problems.push_back({"unknown scenario ", scenario});
    repeat (50) tick();
    finish_run();
  end

endmodule
