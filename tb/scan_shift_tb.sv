`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam realtime PERIOD = 40ns;

  logic         smp_clk = 1'b0;
  logic [191:0] smp_i = '0;
  logic [191:0] smp_q = '0;
  logic [11:0]  ref_i = '0;
  logic [11:0]  ref_q = '0;
  wire  [191:0] out_i;
  wire  [191:0] out_q;
  logic         rst_n = 1'b1;
  logic [7:0]   cmd_data = '0;
  logic         cmd_valid = 1'b0;
  wire          cmd_ready;
  wire  [7:0]   sts_data;
  wire          sts_valid;
  logic         sts_ready = 1'b0;
  wire          lo_valid;
  wire  [47:0]  lo_phase;
  logic         scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  chirripo_pae dut (.*);

  always #(PERIOD / 2) smp_clk = ~smp_clk;

  int flops;
  int longest;
  int cycles;
  logic [CHAINS-1:0] sent [];
  logic [CHAINS-1:0] seen [];
  int length [CHAINS];

  // the length of a chain is the delay at which scan_out repeats scan_in
  function automatic int chain_length(int chain);
    for (int delay = 1; delay <= longest; delay++) begin
      bit match = 1'b1;
      for (int t = delay; t < cycles && match; t++)
        if (seen[t][chain] !== sent[t - delay][chain]) match = 1'b0;
      if (match) return delay;
    end
    return 0;
  endfunction

  initial begin
    int total;
    int shortest_found;
    int longest_found;
    bit failed;

    if (!$value$plusargs("flops=%d", flops) || flops < CHAINS) begin
      $error("FAIL scan_shift: no flop count given (+flops=N)");
      $finish;
    end
    longest = 2 * flops / CHAINS;
    cycles = longest + 256;
    sent = new[cycles];
    seen = new[cycles];

    // drive after the falling edge, sample just before the rising edge
    for (int t = 0; t < cycles; t++) begin
      @(negedge smp_clk);
      scan_in = CHAINS'($urandom);
      sent[t] = scan_in;
      #(PERIOD / 2 - 1ns);
      seen[t] = scan_out;
    end

    failed = 1'b0;
    total = 0;
    shortest_found = flops;
    longest_found = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = chain_length(chain);
      if (length[chain] == 0) begin
        int unknown;
        unknown = 0;
        for (int t = 0; t < cycles; t++) if ($isunknown(seen[t][chain])) unknown++;
        $display("MISS chain %0d: scan_out[%0d] never repeats scan_in[%0d] within %0d cycles (%0d of %0d samples unknown)",
                 chain, chain, chain, longest, unknown, cycles);
        failed = 1'b1;
      end else begin
        $display("chain %0d: %0d flops", chain, length[chain]);
      end
      total += length[chain];
      if (length[chain] < shortest_found) shortest_found = length[chain];
      if (length[chain] > longest_found) longest_found = length[chain];
    end

    $display("chains hold %0d flops of %0d in the netlists", total, flops);
    if (total != flops) begin
      $display("MISS %0d flops are on no chain", flops - total);
      failed = 1'b1;
    end
    if (!failed) begin
      $display("chain balance: %0d to %0d flops, %.1f%% (limit 10%%)", shortest_found, longest_found,
               100.0 * (longest_found - shortest_found) / longest_found);
      if (10 * (longest_found - shortest_found) > longest_found) begin
        $display("MISS chains differ by more than 10%%");
        failed = 1'b1;
      end
    end

    if (failed) $error("FAIL scan_shift");
    else $display("PASS scan_shift");
    $finish;
  end

endmodule
