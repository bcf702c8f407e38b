`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam realtime PERIOD = 8.68ns;
  localparam int RESET_EDGES = 10;
  localparam int EDGES_AFTER = 300;
  localparam int OUTPUTS_KNOWN = 4;

  logic         smp_clk = 1'b0;
  logic [191:0] smp_i = {16{12'h5a3}};
  logic [191:0] smp_q = {16{12'ha5c}};
  logic [11:0]  ref_i = 12'h321;
  logic [11:0]  ref_q = 12'hcde;
  wire  [191:0] out_i;
  wire  [191:0] out_q;
  logic         rst_n = 1'b0;
  logic [7:0]   cmd_data = 8'h41;
  logic         cmd_valid = 1'b1;
  wire          cmd_ready;
  wire  [7:0]   sts_data;
  wire          sts_valid;
  logic         sts_ready = 1'b1;
  wire          lo_valid;
  wire  [47:0]  lo_phase;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  chirripo_pae dut (.*);

  always #(PERIOD / 2) smp_clk = ~smp_clk;

  int misses = 0;
  int taken = -1;
  logic [7:0] reply [$];
  bit take_command = 1'b0;
  bit take_status = 1'b0;
  logic [7:0] status_byte;

  task automatic known(string name, logic [191:0] value, int edge_n);
    if ($isunknown(value)) begin
      misses++;
      if (misses <= 20) $display("MISS %s unknown after edge %0d", name, edge_n);
    end
  endtask

  // Edge E = 0 is the first that samples rst_n low, edge F the first that
  // samples it high again. The read of SETTLE is held on the command stream
  // from the start, as in the reset run of the testbench, and must be taken
  // at F + 268 and answered with the reset value.
  initial begin
    int reset_f;
    reset_f = RESET_EDGES;

    // the registers must start unknown, or the run shows nothing
    #(PERIOD / 4);
    if (!$isunknown(out_i) || !$isunknown(lo_phase)) begin
      misses++;
      $display("MISS out_i and lo_phase are known before the first edge, so the run did not start from X");
    end

    // Outputs are sampled between edges, where they are steady, so each
    // transfer is known before the edge that makes it.
    for (int edge_n = 0; edge_n <= reset_f + EDGES_AFTER; edge_n++) begin
      @(posedge smp_clk);
      @(negedge smp_clk);
      if (take_command) begin
        taken = edge_n;
        cmd_valid = 1'b0;
      end
      if (take_status) reply.push_back(status_byte);
      known("cmd_ready", cmd_ready, edge_n);
      known("sts_valid", sts_valid, edge_n);
      known("lo_valid", lo_valid, edge_n);
      if (edge_n >= 1) begin
        known("sts_data", sts_data, edge_n);
        known("lo_phase", lo_phase, edge_n);
      end
      if (edge_n >= OUTPUTS_KNOWN) begin
        known("out_i", out_i, edge_n);
        known("out_q", out_q, edge_n);
      end
      if (edge_n == reset_f - 1) rst_n = 1'b1;
      take_command = rst_n && cmd_valid && cmd_ready === 1'b1;
      take_status = rst_n && sts_ready && sts_valid === 1'b1;
      status_byte = sts_data;
    end

    if (taken < 0) begin
      $display("MISS the command byte held through reset was never taken");
      misses++;
    end else begin
      $display("command byte taken at edge F + %0d", taken - reset_f);
      if (taken != reset_f + 268) begin
        $display("MISS the command byte was not taken at edge F + 268");
        misses++;
      end
    end
    $display("status bytes after reset: %p", reply);
    if (reply.size() != 3 || reply[0] !== 8'h01 || reply[1] !== 8'hff || reply[2] !== 8'h00) begin
      $display("MISS the read of SETTLE was not answered with READ_DATA 0x00ff");
      misses++;
    end
    if (misses > 0) $error("FAIL reset_xcheck: %0d misses", misses);
    else $display("PASS reset_xcheck");
    $finish;
  end

endmodule
