`timescale 1ns/1ps

module w48_partition_lockstep_tb;

  localparam int W = 14;
  localparam int PHASES = 517;
  localparam int AFTER_END = 515;
  localparam int TRIGGER_CYCLE = 516;
  localparam int MISMATCH_LIMIT = 100;

  // inputs, shared by both partitions
  logic smp_clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [47:0] smp_i = '0;
  logic [47:0] smp_q = '0;
  logic [4*W-1:0] coef_cos = '0;
  logic [4*W-1:0] coef_sin = '0;
  logic coef_apply = 1'b0;
  logic cap_trigger = 1'b0;
  logic meas_en = 1'b0;
  logic [1:0] meas_channel = '0;
  logic [8:0] meas_addr = '0;
  logic [1:0] scan_in = '0;

  // outputs
  wire [23:0] meas_data;
  wire [1:0] scan_out;
  wire [47:0] out_i;
  wire [47:0] out_q;
  wire [23:0] base_meas_data;
  wire [1:0] base_scan_out;
  wire [47:0] base_out_i;
  wire [47:0] base_out_q;

  pae_quad derivative (.*);

  base_pae_quad base (
    .*,
    .meas_data (base_meas_data),
    .scan_out  (base_scan_out),
    .out_i     (base_out_i),
    .out_q     (base_out_q)
  );

  initial forever #4.34 smp_clk = ~smp_clk;

  // run control
  string scenario = "in_order";
  int seed = 1;
  int edge_n = 0;
  bit finished = 1'b0;
  string problems [$];

  // results
  longint compared = 0;
  int mismatches = 0;
  int masked = 0;
  int masked_apart = 0;
  int words_returned = 0;
  int stale_reads = 0;
  int stale_repeats = 0;
  int halves_lost = 0;
  int halves_retriggered = 0;
  int reads = 0;
  int refused = 0;
  int applies = 0;
  int captures = 0;
  int resets = 0;
  int first_reads = 0;
  int meets [4][PHASES];
  int reset_phases [2][PHASES];
  int pass_resets [4][4][2];

  // Model of the base partition's capture counter and read timing, stepped at
  // every edge with the inputs that the edge samples. It tracks which
  // addresses hold an even sample that the base wrote and the derivative lost
  // to a reset or to a trigger during the capture, and whether each channel's read register and the return path
  // carry a word read from such an address.
  logic m_rn = 1'b0;
  logic m_trigger = 1'b0;
  logic m_busy = 1'b0;
  logic [9:0] m_count = '0;
  logic m_after_end = 1'b0;
  logic m_request = 1'b0;
  logic [1:0] m_request_channel = '0;
  logic [8:0] m_request_address = '0;
  logic m_hold = 1'b0;
  logic [8:0] m_hold_address = '0;
  logic m_read1 = 1'b0;
  logic m_read2 = 1'b0;
  logic [1:0] m_channel1 = '0;
  logic [1:0] m_channel2 = '0;
  bit m_stale1 = 1'b0;
  bit m_stale2 = 1'b0;
  logic [4:0] m_pending = '0;
  logic [1:0] m_pending_channel [3] = '{default: '0};
  bit m_selected_stale = 1'b0;
  bit m_meas_stale = 1'b0;
  bit stale [512];
  bit word_stale [4];
  int lost_addresses [$];
  int reset_list [$];
  int reset_phase = -1;
  int reset_length = 0;
  int last_read_index = -1;
  int last_read_channel = -1;

  function automatic int phase_index(logic busy, logic [9:0] count, logic after_end, logic trigger);
    if (busy) return int'($signed(count)) + 3;
    if (after_end) return AFTER_END;
    if (trigger) return TRIGGER_CYCLE;
    return -1;
  endfunction

  function automatic string phase_text();
    int phase;
    phase = phase_index(m_busy, m_count, m_after_end, m_trigger);
    if (phase == AFTER_END) return "first cycle after a capture";
    if (phase == TRIGGER_CYCLE) return "trigger cycle";
    if (phase >= 0) return $sformatf("capture count %0d", phase - 3);
    return "no capture";
  endfunction

  function automatic void model_edge();
    logic writing;
    logic next_busy;
    bit next_selected;
    int phase;

    writing = m_busy && !m_count[9];
    phase = phase_index(m_busy, m_count, m_after_end, m_trigger);

    // held even sample: written as a pair, or lost to a reset or a new
    // trigger; a read in this cycle meets the memory after the base's write
    if (m_hold) begin
      if (m_rn && writing && m_count[0]) begin
        stale[m_hold_address] = 1'b0;
      end else begin
        stale[m_hold_address] = 1'b1;
        if (m_rn) halves_retriggered++;
        else halves_lost++;
        if (!(m_hold_address inside {lost_addresses})) lost_addresses.push_back(m_hold_address);
      end
    end

    // read requests and their capture phase
    if (m_rn && m_request) begin
      reads++;
      if (phase >= 0) meets[m_request_channel][phase]++;
      if (writing) begin
        refused++;
        if (word_stale[m_request_channel]) stale_repeats++;
      end else if (stale[m_request_address]) begin
        stale_reads++;
      end
    end

    // resets by length and the phase of their first cycle
    if (!m_rn) begin
      if (reset_length == 0) reset_phase = phase;
      reset_length++;
    end else if (reset_length > 0) begin
      resets++;
      if (reset_length <= 2 && reset_phase >= 0) reset_phases[reset_length - 1][reset_phase]++;
      reset_length = 0;
    end

    // return path, from the read registers as they are before this edge
    next_selected = m_selected_stale;
    if (m_pending[4:2] != '0 || !m_rn)
      next_selected = m_rn && m_pending[2] && word_stale[m_pending_channel[2]];
    if (m_pending[4:2] != '0 || !m_rn)
      m_meas_stale = m_rn && m_selected_stale;
    m_selected_stale = next_selected;

    // read register loads two edges after an accepted request
    if (m_read2) word_stale[m_channel2] = m_stale2;
    m_read2 = m_rn && m_read1;
    m_channel2 = m_channel1;
    m_stale2 = m_stale1;
    m_read1 = m_rn && m_request && !writing;
    m_channel1 = m_request_channel;
    m_stale1 = stale[m_request_address];

    m_hold = m_rn && writing && !m_count[0];
    m_hold_address = m_count[8:0];

    // request pipeline
    if (m_request || m_pending[0] || m_pending[1]) begin
      m_pending_channel[2] = m_pending_channel[1];
      m_pending_channel[1] = m_pending_channel[0];
      m_pending_channel[0] = m_request_channel;
    end
    m_pending = m_rn ? {m_pending[3:0], m_request} : '0;

    // capture counter
    next_busy = !m_rn ? 1'b0 : m_trigger ? 1'b1 : (m_busy && m_count == 10'd511) ? 1'b0 : m_busy;
    m_after_end = m_rn && !m_trigger && m_busy && m_count == 10'd511;
    if (m_trigger) m_count = 10'h3fd;
    else if (m_busy) m_count = m_count + 10'd1;
    m_busy = next_busy;
    if (m_rn && cap_trigger) captures++;
    m_trigger = m_rn && cap_trigger;

    // request registers
    m_request = m_rn && meas_en;
    if (meas_en) begin
      m_request_channel = meas_channel;
      m_request_address = meas_addr;
    end
    if (m_rn && coef_apply) applies++;
    m_rn = rst_n;
  endfunction

  // the phase of the cycle after the next edge
  function automatic int upcoming();
    logic busy;
    logic [9:0] count;
    busy = !m_rn ? 1'b0 : m_trigger ? 1'b1 : (m_busy && m_count == 10'd511) ? 1'b0 : m_busy;
    count = m_trigger ? 10'h3fd : m_busy ? m_count + 10'd1 : m_count;
    return phase_index(busy, count, m_rn && !m_trigger && m_busy && m_count == 10'd511, m_rn && cap_trigger);
  endfunction

  // every output port after every edge; meas_data is left out only while it
  // carries a word read from an address whose even sample a reset discarded
  function automatic void compare();
    string ports;
    compared++;
    if (!$isunknown(base_meas_data) && base_meas_data != '0) words_returned++;
    ports = "";
    if (out_i !== base_out_i) ports = {ports, $sformatf(" out_i %h base %h", out_i, base_out_i)};
    if (out_q !== base_out_q) ports = {ports, $sformatf(" out_q %h base %h", out_q, base_out_q)};
    if (scan_out !== base_scan_out) ports = {ports, $sformatf(" scan_out %b base %b", scan_out, base_scan_out)};
    if (m_meas_stale) begin
      masked++;
      if (meas_data !== base_meas_data) masked_apart++;
    end else if (meas_data !== base_meas_data) begin
      ports = {ports, $sformatf(" meas_data %h base %h", meas_data, base_meas_data)};
    end
    if (ports == "") return;
    mismatches++;
    if (mismatches <= 10)
      $display("MISMATCH edge %0d:%s (%s, %0d captures, %0d resets)", edge_n, ports, phase_text(), captures, resets);
    if (mismatches >= MISMATCH_LIMIT) begin
      problems.push_back($sformatf("run stopped after %0d mismatching edges", mismatches));
      finish_run();
    end
  endfunction

  // One edge: the model takes the inputs that the edge samples, the outputs
  // are compared just after it, and the next inputs are chosen. Strobes last
  // one cycle unless set again.
  task automatic tick();
    @(posedge smp_clk);
    model_edge();
    edge_n++;
    #1;
    compare();
    smp_i = {$urandom, $urandom};
    smp_q = {$urandom, $urandom};
    scan_in = 2'($urandom);
    cap_trigger = 1'b0;
    coef_apply = 1'b0;
    meas_en = 1'b0;
    meas_channel = 2'($urandom);
    meas_addr = 9'($urandom);
    coef_cos = {$urandom, $urandom};
    coef_sin = {$urandom, $urandom};
  endtask

  task automatic idle(int cycles);
    repeat (cycles) tick();
  endtask

  task automatic read(int channel, int address);
    meas_en = 1'b1;
    meas_channel = 2'(channel);
    meas_addr = 9'(address);
    tick();
  endtask

  task automatic trigger();
    cap_trigger = 1'b1;
    tick();
  endtask

  task automatic apply();
    coef_apply = 1'b1;
    tick();
  endtask

  task automatic reset(int cycles);
    rst_n = 1'b0;
    repeat (cycles) tick();
    rst_n = 1'b1;
  endtask

  // until the cycle after the next edge has the given phase
  task automatic run_to(int phase);
    int guard;
    guard = 0;
    while (upcoming() != phase) begin
      tick();
      guard++;
      if (guard > 2000) begin
        problems.push_back($sformatf("phase %0d never came", phase));
        finish_run();
      end
    end
  endtask

  task automatic wait_capture();
    while (m_trigger || m_busy || upcoming() >= 0 && upcoming() != AFTER_END) tick();
  endtask

  task automatic capture();
    trigger();
    wait_capture();
  endtask

  // a random apply now and then, in the cycle that comes
  task automatic maybe_apply(int percent);
    if ($urandom_range(99) < percent) coef_apply = 1'b1;
  endtask

  task automatic pass(int channel, bit reverse, int gap);
    for (int a = 0; a < 512; a++) begin
      maybe_apply(1);
      read(channel, reverse ? 511 - a : a);
      idle(gap);
    end
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    idle(4);
    rst_n = 1'b1;
    idle(2);
  endtask

  // scenarios

  task automatic run_in_order();
    for (int round = 0; round < 2; round++) begin
      apply();
      capture();
      for (int channel = 0; channel < 4; channel++) pass(channel, 1'b0, round);
    end
  endtask

  task automatic run_reverse();
    capture();
    for (int channel = 0; channel < 4; channel++) pass(channel, 1'b1, 0);
    // each channel's tag holds word 0 from the reverse pass
    capture();
    for (int channel = 0; channel < 4; channel++) pass(channel, 1'b0, 0);
    capture();
    for (int channel = 0; channel < 4; channel++) pass(channel, 1'b1, channel % 2);
  endtask

  task automatic run_repeat();
    capture();
    for (int channel = 0; channel < 4; channel++)
      for (int a = 0; a < 512; a++) begin
        read(channel, a);
        read(channel, a);
      end
    capture();
    for (int n = 0; n < 600; n++) begin
      int channel;
      int a;
      channel = $urandom_range(3);
      a = $urandom_range(511);
      read(channel, a);
      idle($urandom_range(2));
      read(channel, a);
      read(channel, a ^ 1);
      read(channel, a);
      maybe_apply(2);
    end
  endtask

  task automatic run_odd_even();
    capture();
    for (int channel = 0; channel < 4; channel++)
      for (int k = 0; k < 256; k++) begin
        read(channel, 2 * k + 1);
        read(channel, 2 * k);
      end
    capture();
    for (int channel = 0; channel < 4; channel++)
      for (int k = 255; k >= 0; k--) begin
        read(channel, 2 * k + 1);
        idle(channel % 2);
        read(channel, (2 * k + 2) % 512);
      end
  endtask

  task automatic run_interleave();
    capture();
    for (int a = 0; a < 512; a++)
      for (int channel = 0; channel < 4; channel++) read(channel, a);
    capture();
    for (int a = 0; a < 512; a++)
      for (int channel = 0; channel < 4; channel++) read(channel, channel % 2 ? 511 - a : a ^ (channel >> 1));
    for (int n = 0; n < 1000; n++) read(n % 4, n % 4 == 0 ? $urandom_range(511) : (n / 4) % 512);
  endtask

  task automatic run_random();
    for (int round = 0; round < 6; round++) begin
      capture();
      for (int n = 0; n < 1500; n++) begin
        int density;
        density = 30 + 25 * (round % 3);
        if ($urandom_range(99) < density) begin
          meas_en = 1'b1;
          meas_channel = 2'($urandom);
          meas_addr = 9'($urandom);
        end
        maybe_apply(1);
        tick();
      end
    end
  endtask

  // a read in every cycle from the trigger to past the end, the channel
  // turning with the count so that four captures put every channel at
  // every count
  task automatic run_capture_counts();
    for (int round = 0; round < 4; round++) begin
      idle($urandom_range(3));
      trigger();
      while (m_trigger || m_busy || m_after_end) begin
        int phase;
        int count;
        phase = upcoming();
        count = phase - 3;
        maybe_apply(2);
        if (phase < 0) read(round, $urandom_range(511));
        else read((phase + round) % 4, $urandom_range(3) == 0 ? $urandom_range(511) : (count + $urandom_range(2) + 511) % 512);
      end
      idle(3);
      for (int channel = 0; channel < 4; channel++)
        for (int n = 0; n < 64; n++) read(channel, $urandom_range(511));
    end
  endtask

  task automatic run_back_to_back();
    trigger();
    for (int round = 0; round < 8; round++) begin
      int gap;
      gap = round % 4;
      while (m_trigger || m_busy) begin
        if ($urandom_range(7) != 0) begin
          meas_en = 1'b1;
          meas_channel = 2'($urandom);
          meas_addr = 9'($urandom);
        end
        maybe_apply(1);
        tick();
      end
      for (int n = 0; n < gap; n++) read($urandom_range(3), $urandom_range(511));
      meas_en = 1'b1;
      meas_channel = 2'($urandom);
      meas_addr = 9'($urandom);
      cap_trigger = 1'b1;
      tick();
    end
    wait_capture();
    for (int channel = 0; channel < 4; channel++) pass(channel, 1'b0, 0);
  endtask

  // resets around the pairs of a capture, then the affected addresses and
  // every address lost earlier, in every channel, before and after the next
  // capture passes them
  // an address leaves the list once it has been read after a capture wrote it
  task automatic read_lost();
    int kept [$];
    foreach (lost_addresses[i]) begin
      for (int channel = 0; channel < 4; channel++) begin
        read(channel, lost_addresses[i]);
        if (i % 3 == 0) read(channel, lost_addresses[i] + 1);
      end
      if (stale[lost_addresses[i]]) kept.push_back(lost_addresses[i]);
    end
    lost_addresses = kept;
  endtask

  task automatic reset_at(int phase, int cycles);
    if ($urandom_range(3) == 0) apply();
    trigger();
    run_to(phase);
    maybe_apply(20);
    reset(cycles);
    // a read in the first cycles after reset, both before and after the
    // partition's own reset register releases
    first_reads++;
    read($urandom_range(3), phase >= 3 && phase < 515 ? (phase - 4) & 9'h1fe : $urandom_range(511));
    for (int channel = 0; channel < 4; channel++)
      for (int a = -3; a < 4; a++)
        if (phase - 3 + a >= 0 && phase - 3 + a < 512) read(channel, phase - 3 + a);
    read_lost();
    // a read refused by the next capture repeats the last word of its channel
    trigger();
    run_to(3 + $urandom_range(3));
    for (int channel = 0; channel < 4; channel++) read(channel, $urandom_range(511));
    if ($urandom_range(1)) begin
      run_to(upcoming() + 1 + $urandom_range(60));
      reset(1 + $urandom_range(1));
      idle(2);
      read_lost();
    end else begin
      wait_capture();
      read_lost();
    end
  endtask

  task automatic run_capture_reset();
    int phases [$];
    for (int phase = 0; phase <= AFTER_END; phase++) phases.push_back(phase);
    phases.push_back(TRIGGER_CYCLE);
    reset_list = phases;
    foreach (phases[i])
      for (int cycles = 1; cycles <= 2; cycles++) begin
        if (phases[i] == TRIGGER_CYCLE) begin
          rst_n = 1'b0;
          trigger();
          if (cycles == 2) tick();
          rst_n = 1'b1;
          idle(2);
          read_lost();
        end else begin
          reset_at(phases[i], cycles);
        end
      end
  endtask

  // resets at each of the first four reads of a pass, then a capture and
  // the same reads again
  task automatic run_pass_reset();
    for (int channel = 0; channel < 4; channel++)
      for (int first = 0; first < 4; first++)
        for (int cycles = 1; cycles <= 2; cycles++) begin
          capture();
          for (int a = 0; a < first; a++) read(channel, a);
          meas_en = 1'b1;
          meas_channel = 2'(channel);
          meas_addr = 9'(first);
          // the reset meets the read's request, or its access a cycle later
          if ((channel + first) % 2 == 1) begin
            tick();
            read(channel, first + 1);
          end
          rst_n = 1'b0;
          repeat (cycles) tick();
          rst_n = 1'b1;
          pass_resets[channel][first][cycles - 1]++;
          if ((first + cycles) % 2 == 0) begin
            for (int a = 0; a < 4; a++) read(channel, a);
            capture();
          end else begin
            idle(1);
            capture();
          end
          for (int a = 0; a < 8; a++) read(channel, a);
          for (int a = 0; a < 4; a++) read((channel + 1) % 4, a);
        end
  endtask

  // resets at every stage of a read's way through the partition, and reads
  // in the first cycles after each reset, with and without a capture between
  task automatic run_first_read();
    capture();
    for (int stage = 0; stage < 7; stage++)
      for (int cycles = 1; cycles <= 3; cycles++)
        for (int after = 0; after < 3; after++) begin
          int channel;
          int address;
          channel = $urandom_range(3);
          address = $urandom_range(511);
          read(channel, address);
          idle(stage);
          reset(cycles);
          idle(after);
          first_reads++;
          read(channel, address);
          read(channel, address ^ 1);
          if (after == 2) capture();
          read(channel, $urandom_range(511));
          idle(5);
        end
  endtask

  task automatic run_apply_mixed();
    for (int round = 0; round < 4; round++) begin
      trigger();
      while (m_trigger || m_busy) begin
        maybe_apply(10);
        tick();
      end
      for (int n = 0; n < 600; n++) begin
        if ($urandom_range(1)) begin
          meas_en = 1'b1;
          meas_channel = 2'($urandom);
          meas_addr = 9'($urandom);
        end
        maybe_apply(10);
        if (n == 300) rst_n = 1'b0;
        if (n == 300 + round % 2 + 1) rst_n = 1'b1;
        tick();
      end
    end
    apply();
    trigger();
    apply();
    wait_capture();
  endtask

  // a trigger at a count of a running capture, then reads of that count's
  // pair before and after the new capture passes it
  task automatic run_retrigger();
    for (int count = 0; count < 8; count++)
      for (int cycles = 0; cycles < 2; cycles++) begin
        capture();
        for (int channel = 0; channel < 4; channel++) read(channel, count);
        trigger();
        run_to(count + 3);
        trigger();
        for (int channel = 0; channel < 3; channel++) read(channel, count & 9'h1fe);
        if (cycles > 0) begin
          reset(cycles);
          for (int channel = 0; channel < 4; channel++) read(channel, count & 9'h1fe);
        end
        wait_capture();
        for (int channel = 0; channel < 4; channel++) begin
          read(channel, count & 9'h1fe);
          read(channel, count | 1);
        end
      end
  endtask

  // minimum counts
  function automatic void require(bit met, string what);
    if (!met) problems.push_back($sformatf("too few: %s", what));
  endfunction

  function automatic int fewest_meets(int first, int last);
    int fewest;
    fewest = 1 << 30;
    for (int channel = 0; channel < 4; channel++)
      for (int phase = first; phase <= last; phase++)
        if (meets[channel][phase] < fewest) fewest = meets[channel][phase];
    return fewest;
  endfunction

  function automatic void check_minimums();
    require(compared > 1000, $sformatf("%0d edges compared", compared));
    require(reads >= 200, $sformatf("%0d reads", reads));
    require(words_returned >= 100, $sformatf("%0d known words returned", words_returned));
    require(masked_apart == masked, $sformatf("%0d masked words equal in both", masked - masked_apart));
    if (scenario == "capture_counts") begin
      require(fewest_meets(0, AFTER_END) >= 1, "a read at every count of a capture in every channel");
      require(refused >= 2048, $sformatf("%0d reads meeting a capture", refused));
    end
    if (scenario == "capture_reset") begin
      int missing;
      missing = 0;
      foreach (reset_list[i])
        for (int cycles = 0; cycles < 2; cycles++)
          if (reset_phases[cycles][reset_list[i]] == 0) missing++;
      require(missing == 0, $sformatf("resets of one and two cycles at every listed phase, %0d missing", missing));
      require(halves_lost >= 500, $sformatf("%0d even samples lost to a reset", halves_lost));
      require(masked_apart >= 500, $sformatf("%0d masked words that differ", masked_apart));
      require(stale_repeats >= 20, $sformatf("%0d refused reads repeating a lost word", stale_repeats));
    end
    if (scenario == "pass_reset") begin
      int fewest;
      fewest = 1 << 30;
      foreach (pass_resets[channel, first, cycles])
        if (pass_resets[channel][first][cycles] < fewest) fewest = pass_resets[channel][first][cycles];
      require(fewest >= 1, "a reset at each of the first four reads of a pass in every channel");
    end
    if (scenario == "retrigger") begin
      require(halves_retriggered >= 8, $sformatf("%0d even samples left by a trigger", halves_retriggered));
      require(masked_apart >= 30, $sformatf("%0d masked words that differ", masked_apart));
    end
    if (scenario == "first_read") require(first_reads >= 60, $sformatf("%0d reads just after a reset", first_reads));
    if (scenario == "apply_mixed") require(applies >= 200, $sformatf("%0d applies", applies));
    if (scenario != "capture_reset" && scenario != "apply_mixed" && scenario != "retrigger")
      require(masked == 0, $sformatf("%0d masked words where no reset met a held sample", masked));
  endfunction

  function automatic void finish_run();
    if (finished) return;
    finished = 1'b1;
    if (mismatches < MISMATCH_LIMIT) check_minimums();
    $display("lockstep %s seed %0d: %0d edges compared, %0d words returned, %0d reads, %0d refused, %0d captures, %0d applies, %0d resets, %0d first-cycle reads, %0d halves lost, %0d stale reads, %0d stale repeats, %0d masked words, %0d masked apart, %0d halves retriggered, %0d mismatches",
             scenario, seed, compared, words_returned, reads, refused, captures, applies, resets, first_reads, halves_lost, stale_reads,
             stale_repeats, masked, masked_apart, halves_retriggered, mismatches);
    foreach (problems[p]) $display("problem: %s", problems[p]);
    if (mismatches == 0 && problems.size() == 0) $display("PASS lockstep %s", scenario);
    else $display("FAIL lockstep %s", scenario);
    $finish;
  endfunction

  initial begin
    void'($value$plusargs("scenario=%s", scenario));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    power_up();
    case (scenario)
      "in_order": run_in_order();
      "reverse": run_reverse();
      "repeat": run_repeat();
      "odd_even": run_odd_even();
      "interleave": run_interleave();
      "random": run_random();
      "capture_counts": run_capture_counts();
      "back_to_back": run_back_to_back();
      "capture_reset": run_capture_reset();
      "pass_reset": run_pass_reset();
      "first_read": run_first_read();
      "apply_mixed": run_apply_mixed();
      "retrigger": run_retrigger();
      default: problems.push_back($sformatf("no scenario %s", scenario));
    endcase
    idle(10);
    finish_run();
  end

endmodule
