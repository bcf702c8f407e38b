`timescale 1ns/1ps

module w48_lockstep_tb;

  localparam int CHANNELS = 16;
  localparam int PASS_CYCLES = 520;
  localparam int OPEN_EDGE = 268;
  localparam int STEP_FIRST = -12;
  localparam int STEP_LAST = 8;
  localparam int STEP_OFFSETS = STEP_LAST - STEP_FIRST + 1;
  localparam int APPLY_FIRST = -3;
  localparam int APPLY_LAST = 8;
  localparam int APPLY_OFFSETS = APPLY_LAST - APPLY_FIRST + 1;
  localparam int MISMATCH_LIMIT = 200;

  // inputs, shared by both blocks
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

  // outputs of the derivative
  wire [191:0] out_i;
  wire [191:0] out_q;
  wire cmd_ready;
  wire [7:0] sts_data;
  wire sts_valid;
  wire lo_valid;
  wire [47:0] lo_phase;
  wire [7:0] scan_out;

  // outputs of the base block
  wire [191:0] base_out_i;
  wire [191:0] base_out_q;
  wire base_cmd_ready;
  wire [7:0] base_sts_data;
  wire base_sts_valid;
  wire base_lo_valid;
  wire [47:0] base_lo_phase;
  wire [7:0] base_scan_out;

  chirripo_pae derivative (.*);

  base_chirripo_pae base (
    .*,
    .out_i     (base_out_i),
    .out_q     (base_out_q),
    .cmd_ready (base_cmd_ready),
    .sts_data  (base_sts_data),
    .sts_valid (base_sts_valid),
    .lo_valid  (base_lo_valid),
    .lo_phase  (base_lo_phase),
    .scan_out  (base_scan_out)
  );

  initial forever #4.34 smp_clk = ~smp_clk;

  // Timing, counts and capture phases are read from the base block only, so
  // that nothing in the derivative steers its own stimulus.
  wire base_busy = base.busy;
  wire base_trigger = base.trigger;
  wire base_apply = base.apply;
  wire [7:0] base_settle = base.settle;
  wire base_reading = base.u_meas.request_en || base.u_meas.read_valid != '0;
  wire base_pass_start = base.u_meas.read_valid[13] && !base.u_meas.read_valid[14];
  wire base_reference_pass = base.u_meas.reference_pass;
  wire [3:0] base_request_channel = base.u_meas.request_channel;
  wire base_result = base.u_meas.result_valid;
  wire [3:0] base_result_channel = base.u_meas.result_channel;

  // the capture of channel 0 and of the reference, for the held half at a reset
  wire channel_reset_n = base.u_quad0.g_channel[0].u_channel.reset_n;
  wire channel_start = base.u_quad0.g_channel[0].u_channel.capture_trigger;
  wire channel_capturing = base.u_quad0.g_channel[0].u_channel.u_capture.busy;
  wire channel_write = base.u_quad0.g_channel[0].u_channel.sram_enable && base.u_quad0.g_channel[0].u_channel.sram_write;
  wire [8:0] channel_address = base.u_quad0.g_channel[0].u_channel.sram_address;
  wire reference_reset_n = base.u_meas.u_ref_capture.rst_n;
  wire reference_start = base.u_meas.u_ref_capture.cap_trigger;
  wire reference_capturing = base.u_meas.u_ref_capture.capturing;
  wire reference_write = base.u_meas.u_ref_capture.sram_enable && base.u_meas.u_ref_capture.sram_write;
  wire [8:0] reference_address = base.u_meas.u_ref_capture.sram_addr;

  // run control
  string scenario = "mixed";
  int seed = 1;
  int edge_n = 0;
  int edge_limit = 3000000;
  int compare_from = 1 << 30;
  int last_t = -1;
  bit finished = 1'b0;
  bit stopped = 1'b0;
  event ticked;

  // results
  longint compared = 0;
  int mismatches = 0;
  int updates = 0;
  int applies = 0;
  int refused = 0;
  int refused_applies = 0;
  int register_writes = 0;
  int register_reads = 0;
  int resets = 0;
  int first_takes = 0;
  int lo_commands = 0;
  int lo_at_settle [256];
  int passes [CHANNELS];
  int reference_rereads = 0;
  int pass_resets [4];
  int step_bins [2][STEP_OFFSETS];
  int apply_bins [APPLY_OFFSETS];
  int held_even [2];
  int held_odd [2];
  int held_none [2];
  string problems [$];

  // comparison of every output port after each edge
  function automatic string differing_ports();
    string names;
    names = "";
    if (out_i !== base_out_i) names = {names, " out_i"};
    if (out_q !== base_out_q) names = {names, " out_q"};
    if (cmd_ready !== base_cmd_ready) names = {names, " cmd_ready"};
    if (sts_data !== base_sts_data) names = {names, " sts_data"};
    if (sts_valid !== base_sts_valid) names = {names, " sts_valid"};
    if (lo_valid !== base_lo_valid) names = {names, " lo_valid"};
    if (lo_phase !== base_lo_phase) names = {names, " lo_phase"};
    if (scan_out !== base_scan_out) names = {names, " scan_out"};
    return names;
  endfunction

  function automatic string channels_apart(logic [191:0] ours, logic [191:0] theirs);
    string list;
    list = "";
    for (int k = 0; k < CHANNELS; k++)
      if (ours[12 * k +: 12] !== theirs[12 * k +: 12])
        list = {list, $sformatf(" %0d (%h, base %h)", k, ours[12 * k +: 12], theirs[12 * k +: 12])};
    return list;
  endfunction

  function automatic void compare();
    string names;
    if (edge_n < compare_from) return;
    compared++;
    names = differing_ports();
    if (names == "") return;
    mismatches++;
    if (mismatches <= 5) begin
      $display("MISMATCH edge %0d:%s (T + %0d of the last update, after %0d updates and %0d resets)", edge_n, names,
               edge_n - last_t, updates + applies, resets);
      if (out_i !== base_out_i) $display("  out_i channels%s", channels_apart(out_i, base_out_i));
      if (out_q !== base_out_q) $display("  out_q channels%s", channels_apart(out_q, base_out_q));
      if (cmd_ready !== base_cmd_ready) $display("  cmd_ready %b, base %b", cmd_ready, base_cmd_ready);
      if (sts_data !== base_sts_data) $display("  sts_data %h, base %h", sts_data, base_sts_data);
      if (sts_valid !== base_sts_valid) $display("  sts_valid %b, base %b", sts_valid, base_sts_valid);
      if (lo_valid !== base_lo_valid) $display("  lo_valid %b, base %b", lo_valid, base_lo_valid);
      if (lo_phase !== base_lo_phase) $display("  lo_phase %h, base %h", lo_phase, base_lo_phase);
      if (scan_out !== base_scan_out) $display("  scan_out %h, base %h", scan_out, base_scan_out);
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
  bit sampled_low = 1'b0;
  bit low_before = 1'b0;
  bit busy_at_edge = 1'b0;
  int release_edge = -1;
  bit first_pending = 1'b0;
  int decode_left = 0;
  logic [7:0] decode_header = 8'h00;
  logic [7:0] decode_low = 8'h00;
  logic [15:0] nco_step = 16'h5555;
  int command_take = -1;
  int header_takes [$];
  int apply_edges [$];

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
        command_take = e;
        header_takes.push_back(e);
        if (busy_at_edge) begin
          refused++;
          if (data[6]) refused_applies++;
        end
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

  // handshake and reset as the edge samples them
  always @(posedge smp_clk) begin
    taken = cmd_valid && base_cmd_ready && rst_n;
    sampled_low = !rst_n;
    busy_at_edge = base_busy;
  end

  // where a reset stops each capture: the last address written, as the edge
  // that first takes the reset still writes
  int channel_last = -1;
  int reference_last = -1;
  bit channel_was_reset = 1'b0;
  bit reference_was_reset = 1'b0;

  function automatic void classify(int source, int last);
    if (last < 0) held_none[source]++;
    else if (last % 2 == 0) held_even[source]++;
    else held_odd[source]++;
  endfunction

  always @(posedge smp_clk) begin
    if (channel_start === 1'b1 && channel_reset_n === 1'b1) channel_last = -1;
    else if (channel_write === 1'b1) channel_last = int'(channel_address);
    if (channel_reset_n === 1'b0 && !channel_was_reset && channel_capturing === 1'b1 && channel_last < 511)
      classify(0, channel_last);
    channel_was_reset = channel_reset_n === 1'b0;

    if (reference_start === 1'b1 && reference_reset_n === 1'b1) reference_last = -1;
    else if (reference_write === 1'b1) reference_last = int'(reference_address);
    if (reference_reset_n === 1'b0 && !reference_was_reset && reference_capturing === 1'b1 && reference_last < 511)
      classify(1, reference_last);
    reference_was_reset = reference_reset_n === 1'b0;
  end

  // once a cycle, after the edge: compare, follow the host, drive the next inputs
  always @(negedge smp_clk) begin
    edge_n++;
    if (edge_n > edge_limit) begin
      problems.push_back($sformatf("watchdog: no end within %0d edges", edge_limit));
      finish_run();
    end
    compare();
    if (sampled_low) begin
      decode_left = 0;
      nco_step = 16'h5555;
    end
    if (!sampled_low && low_before) release_edge = edge_n;
    low_before = sampled_low;
    if (taken) begin
      if (first_pending) begin
        if (edge_n == release_edge + OPEN_EDGE) first_takes++;
        else problems.push_back($sformatf("first byte after the reset released at edge %0d taken at edge %0d", release_edge, edge_n));
        first_pending = 1'b0;
      end
      decode(host_queue.pop_front(), edge_n);
    end
    if (base_pass_start) begin
      pass_starts.push_back(edge_n + 1);
      if (base_request_channel != 4'd0 && (base.u_meas.reference_needed === 1'b1)) reference_rereads++;
    end
    if (base_trigger === 1'b1) last_t = edge_n;
    if (base_result === 1'b1) passes[base_result_channel]++;
    if (base_lo_valid === 1'b1) begin
      lo_commands++;
      lo_at_settle[base_settle]++;
    end
    if (base_apply === 1'b1) apply_edges.push_back(edge_n);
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
    while (what == "host" ? host_queue.size() > 0 : what == "ready" ? base_cmd_ready !== 1'b1 : base_busy !== 1'b0) begin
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

  // A reset with the next access already offered: cmd_valid stays high
  // through the reset, so that the byte is taken at the first edge that can
  // take one. A command cut short by the reset is dropped from the queue.
  function automatic logic [7:0] first_access();
    case ($urandom_range(0, 5))
      0, 1: return 8'h80;
      2: return 8'hC0;
      3: return {2'b01, 6'($urandom)};
      default: return {2'b00, 6'($urandom_range(0, 4))};
    endcase
  endfunction

  task automatic reset_pulse(int length, int chosen = -1);
    logic [7:0] first;
    int limit;
    first = chosen >= 0 ? 8'(chosen) : first_access();
    rst_n = 1'b0;
    host_queue.delete();
    send(first);
    if (first[7:6] == 2'b00) begin
      send(8'($urandom));
      send(first[5:0] == 6'h01 ? 8'h00 : 8'($urandom));
    end
    first_pending = 1'b1;
    repeat (length) tick();
    rst_n = 1'b1;
    resets++;
    limit = edge_n + OPEN_EDGE + 20;
    while (first_pending) begin
      if (edge_n > limit) begin
        problems.push_back($sformatf("watchdog: the byte offered through the reset ending at edge %0d was not taken", release_edge));
        finish_run();
      end
      tick();
    end
  endtask

  task automatic configure(int settle = -1);
    write_register(6'h00, 16'($urandom_range(0, 15)));
    write_register(6'h01, 16'(settle >= 0 ? settle : $urandom_range(0, 24)));
    write_register(6'h02, 16'($urandom_range(0, 3) == 0 ? $urandom_range(0, 80) : $urandom_range(0, 20)));
    write_register(6'h03, 16'($urandom));
    wait_for("host");
  endtask

  // edge T of the update whose trigger byte is taken next
  task automatic trigger_update(output int edge_t);
    command_take = -1;
    send(8'h80);
    wait_for("host");
    tick();
    if (base_trigger !== 1'b1) problems.push_back($sformatf("trigger taken at edge %0d started no update", command_take));
    edge_t = command_take + 1;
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

  // a write of another kind, a read, or a trigger or apply that is refused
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

  // distance from T to the first pass start
  int pass_offset = 0;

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

  // full updates at one settling count
  task automatic run_capture(int settle);
    int edge_t;
    configure(settle);
    for (int u = 0; u < 12; u++) begin
      choose_samples();
      if (u % 4 == 1) random_samples = 1'b1;
      if (u % 3 == 2) begin
        write_register(6'h00, 16'($urandom_range(0, 15)));
        write_register(6'h02, 16'($urandom_range(0, 12)));
      end
      trigger_update(edge_t);
      wait_for("idle");
      read_back();
      if (u % 4 == 3) begin
        for (int k = 0; k < CHANNELS; k++) write_register(6'h10 + 6'(k), 16'($urandom));
        send(8'hC0);
        wait_for("host");
        wait_for("idle");
      end
    end
  endtask

  // NCO_STEP writes that set the register at edge S + offset, S being the
  // edge at which a pass takes its step
  task automatic run_steps();
    int edge_t;
    int count;
    int offset;
    logic [15:0] kept;
    count = 0;
    for (int u = 0; u < 16; u++) begin
      choose_samples();
      trigger_update(edge_t);
      for (int k = 0; k < CHANNELS; k++) begin
        offset = STEP_FIRST + count % STEP_OFFSETS;
        wait_edge(edge_t + pass_offset + PASS_CYCLES * k + offset - 4);
        write_register(6'h04, (count / STEP_OFFSETS) % 2 == 1 ? new_step(nco_step) : nco_step);
        count++;
        wait_for("host");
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
      wait_for("idle");
      if (u % 4 == 3) read_back();
    end
    read_back();
  endtask

  // triggers and applies near edge P, and refusals while busy
  task automatic run_refusals();
    int edge_t;
    int edge_p;
    int offset;
    for (int u = 0; u < 36; u++) begin
      choose_samples();
      configure($urandom_range(16, 255));
      if (u % 3 == 2) begin
        for (int k = 0; k < CHANNELS; k++) write_register(6'h10 + 6'(k), 16'($urandom));
        send(8'hC0);
        wait_for("host");
      end else begin
        trigger_update(edge_t);
        repeat ($urandom_range(1, 4)) begin
          repeat ($urandom_range(20, 2000)) tick();
          sts_ready = $urandom_range(0, 2) != 0;
          send($urandom_range(0, 2) == 0 ? 8'hC0 : 8'h80 | 8'($urandom_range(0, 63)));
          if ($urandom_range(0, 1)) read_register(6'h05);
          repeat ($urandom_range(0, 40)) tick();
          sts_ready = 1'b1;
          wait_for("host");
        end
      end
      while (base_lo_valid !== 1'b1) tick();
      edge_p = edge_n + int'(base_settle) + 1;
      offset = APPLY_FIRST + u % APPLY_OFFSETS;
      wait_edge(edge_p + offset - 1);
      send($urandom_range(0, 1) ? 8'h80 : 8'hC0);
      read_register(6'h05);
      wait_for("host");
      wait_for("idle");
      read_register(6'h05);
      wait_for("host");
    end
    read_back();
  endtask

  // resets inside a capture, each followed by a full update
  task automatic run_capture_resets();
    int edge_t;
    int offsets [$];
    for (int offset = 1; offset <= 16; offset++) offsets.push_back(offset);
    for (int offset = 250; offset <= 262; offset++) offsets.push_back(offset);
    for (int offset = 505; offset <= 524; offset++) offsets.push_back(offset);
    repeat (40) offsets.push_back($urandom_range(17, 504));
    foreach (offsets[r]) begin
      choose_samples();
      trigger_update(edge_t);
      wait_edge(edge_t + offsets[r] - 1);
      reset_pulse(1 + r % 3);
      if (r % 4 == 3) configure();
      wait_for("host");
      wait_for("idle");
      if (last_t < edge_t + offsets[r]) trigger_update(edge_t);
      wait_for("idle");
      if (r % 3 == 0) read_back();
    end
  endtask

  // resets near the start and the end of a pass
  task automatic run_pass_resets();
    int edge_t;
    int offsets [$];
    int pass;
    for (int offset = -16; offset <= 24; offset++) offsets.push_back(offset);
    for (int offset = 495; offset <= 525; offset++) offsets.push_back(offset);
    repeat (8) offsets.push_back($urandom_range(25, 494));
    foreach (offsets[r]) begin
      choose_samples();
      pass = (r * 5 + 1) % CHANNELS;
      trigger_update(edge_t);
      wait_edge(edge_t + pass_offset + PASS_CYCLES * pass + offsets[r] - 1);
      if (base_reading) pass_resets[pass / 4]++;
      reset_pulse(1 + r % 2);
      if (r % 3 == 1) begin
        configure();
        if ($urandom_range(0, 1)) write_register(6'h04, new_step(nco_step));
        wait_for("host");
      end
      wait_for("host");
      wait_for("idle");
      trigger_update(edge_t);
      wait_for("idle");
      if (r % 3 == 0) read_back();
    end
  endtask

  // any command at any time, status back-pressure, resets of 1 to 5 cycles
  task automatic run_mixed();
    int stop;
    for (int u = 0; u < 30; u++) begin
      choose_samples();
      if ($urandom_range(0, 2) == 0) configure($urandom_range(0, 3) == 0 ? $urandom_range(0, 255) : -1);
      send($urandom_range(0, 4) == 0 ? 8'hC0 : 8'h80);
      wait_for("host");
      stop = edge_n + $urandom_range(200, 9500);
      while (edge_n < stop && base_busy === 1'b1) begin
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

  // NCO_STEP writes near pass starts, by offset and change
  function automatic void count_step_writes();
    int start_index;
    int offset;
    start_index = 0;
    foreach (step_writes[w]) begin
      while (start_index < pass_starts.size() && pass_starts[start_index] + STEP_LAST < step_writes[w].edge_set)
        start_index++;
      if (start_index >= pass_starts.size()) break;
      offset = step_writes[w].edge_set - pass_starts[start_index];
      if (offset >= STEP_FIRST && offset <= STEP_LAST) step_bins[step_writes[w].changed][offset - STEP_FIRST]++;
    end
  endfunction

  // trigger and apply headers near an apply strobe, by offset from P
  function automatic void count_apply_takes();
    int offset;
    foreach (header_takes[h])
      foreach (apply_edges[p]) begin
        offset = header_takes[h] - apply_edges[p];
        if (offset >= APPLY_FIRST && offset <= APPLY_LAST) apply_bins[offset - APPLY_FIRST]++;
      end
  endfunction

  function automatic string offsets_taken();
    string list;
    list = "";
    for (int offset = APPLY_FIRST; offset <= APPLY_LAST; offset++)
      list = {list, $sformatf(" %0d:%0d", offset, apply_bins[offset - APPLY_FIRST])};
    return list;
  endfunction

  function automatic int fewest(string what);
    int least;
    least = 1 << 30;
    if (what == "steps") begin
      for (int change = 0; change < 2; change++)
        for (int offset = 0; offset < STEP_OFFSETS; offset++) least = step_bins[change][offset] < least ? step_bins[change][offset] : least;
    end else if (what == "applies") begin
      // the UPDATE_DONE message holds cmd_ready low just after P, so the
      // offsets are counted in three groups: up to P, refused after P, taken
      least = 0;
      for (int offset = APPLY_FIRST; offset <= 0; offset++) least += apply_bins[offset - APPLY_FIRST];
      for (int group = 0; group < 2; group++) begin
        int count;
        count = 0;
        for (int offset = group == 0 ? 1 : 7; offset <= (group == 0 ? 6 : APPLY_LAST); offset++)
          count += apply_bins[offset - APPLY_FIRST];
        least = count < least ? count : least;
      end
    end else if (what == "passes") begin
      for (int k = 0; k < CHANNELS; k++) least = passes[k] < least ? passes[k] : least;
    end else if (what == "quads") begin
      for (int quad = 0; quad < 4; quad++) least = pass_resets[quad] < least ? pass_resets[quad] : least;
    end
    return least;
  endfunction

  function automatic void require(bit condition, string what);
    if (!condition) problems.push_back({"scenario did not run: ", what});
  endfunction

  function automatic void check_minimums();
    require(compared > 100000, $sformatf("%0d edges compared", compared));
    require(updates >= 8, $sformatf("%0d updates", updates));
    require(first_takes == resets, $sformatf("%0d of %0d resets followed by a byte taken at F + %0d", first_takes, resets, OPEN_EDGE));
    if (scenario == "capture_n40" || scenario == "capture_n255") begin
      require(fewest("passes") >= 8, $sformatf("%0d measurement passes of the least measured channel", fewest("passes")));
      require(lo_at_settle[scenario == "capture_n40" ? 40 : 255] >= 8,
              $sformatf("%0d LO commands at the scenario's settling count", lo_at_settle[scenario == "capture_n40" ? 40 : 255]));
      require(applies >= 2, $sformatf("%0d apply commands", applies));
    end
    if (scenario == "nco_step") begin
      require(fewest("steps") >= 3, $sformatf("an NCO_STEP offset from %0d to +%0d, with or without a change, written %0d times",
                                              STEP_FIRST, STEP_LAST, fewest("steps")));
      require(reference_rereads >= 10, $sformatf("%0d passes after channel 0 reading the reference again", reference_rereads));
    end
    if (scenario == "refused") begin
      require(refused - refused_applies >= 10, $sformatf("%0d refused triggers", refused - refused_applies));
      require(refused_applies >= 10, $sformatf("%0d refused applies", refused_applies));
      require(applies >= 10, $sformatf("%0d apply commands", applies));
      require(fewest("applies") >= 3, $sformatf("triggers or applies up to P, from P + 1 to P + 6 and from P + 7 to P + %0d, the fewest group taken %0d times",
                                                APPLY_LAST, fewest("applies")));
    end
    if (scenario == "capture_reset")
      for (int source = 0; source < 2; source++) begin
        require(held_even[source] >= 15, $sformatf("%0d %s captures stopped with an even sample last", held_even[source],
                                                   source == 0 ? "channel" : "reference"));
        require(held_odd[source] >= 15, $sformatf("%0d %s captures stopped with an odd sample last", held_odd[source],
                                                  source == 0 ? "channel" : "reference"));
      end
    if (scenario == "pass_reset")
      require(fewest("quads") >= 5, $sformatf("%0d resets inside passes of the least covered partition", fewest("quads")));
    if (scenario == "mixed") begin
      require(refused >= 10, $sformatf("%0d refused triggers or applies", refused));
      require(applies >= 3, $sformatf("%0d apply commands", applies));
      require(register_writes >= 100, $sformatf("%0d register writes", register_writes));
      require(resets >= 5, $sformatf("%0d resets", resets));
    end
  endfunction

  function automatic void finish_run();
    if (finished) return;
    finished = 1'b1;
    count_step_writes();
    count_apply_takes();
    if (!stopped) check_minimums();
    $display("lockstep %s seed %0d: %0d edges compared, %0d updates, %0d applies, %0d refused, %0d writes, %0d reads, %0d LO commands, %0d resets, %0d first-cycle bytes, %0d held even halves, %0d odd halves last, %0d reference re-reads, %0d inside passes, %0d mismatches",
             scenario, seed, compared, updates, applies, refused, register_writes, register_reads, lo_commands, resets,
             first_takes, held_even[0] + held_even[1], held_odd[0] + held_odd[1], reference_rereads,
             pass_resets[0] + pass_resets[1] + pass_resets[2] + pass_resets[3], mismatches);
    $display("  capture resets: channel %0d even, %0d odd, %0d before the first write; reference %0d even, %0d odd, %0d before",
             held_even[0], held_odd[0], held_none[0], held_even[1], held_odd[1], held_none[1]);
    $display("  refused: %0d triggers, %0d applies; trigger and apply headers by offset from P:%s", refused - refused_applies,
             refused_applies, offsets_taken());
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

    // power-up from X: both blocks are compared from the first edge that
    // samples the reset
    repeat (3) tick();
    compare_from = edge_n + 1;
    reset_pulse(8, 8'h45);
    wait_for("host");
    calibrate();

    if (scenario == "capture_n40") run_capture(40);
    else if (scenario == "capture_n255") run_capture(255);
    else if (scenario == "nco_step") run_steps();
    else if (scenario == "refused") run_refusals();
    else if (scenario == "capture_reset") run_capture_resets();
    else if (scenario == "pass_reset") run_pass_resets();
    else if (scenario == "mixed") run_mixed();
    else problems.push_back({"unknown scenario ", scenario});
    repeat (50) tick();
    finish_run();
  end

endmodule
