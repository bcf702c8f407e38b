package stub_results;
  logic [15:0] phase [16];
  logic [6:0]  exponent [16];
  logic        zero [16];
  int          first_delay = 1100;
  int          spacing = 520;
  int          trigger_count = 0;
endpackage

// measurement engine stand-in, reporting the results held in the package
module pae_meas_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cap_trigger,
  input  logic [11:0] ref_i,
  input  logic [11:0] ref_q,
  input  logic [15:0] nco_step,
  output logic [3:0]  meas_en,
  output logic [7:0]  meas_channel,
  output logic [35:0] meas_addr,
  input  logic [95:0] meas_data,
  output logic        result_valid,
  output logic [3:0]  result_channel,
  output logic [15:0] result_phase,
  output logic [6:0]  result_exponent,
  output logic        result_zero,
  output logic        busy
);

  int count;
  int index;

  assign meas_en = '0;
  assign meas_channel = '0;
  assign meas_addr = '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      count <= 0;
      index <= 0;
      result_valid <= 1'b0;
      result_channel <= '0;
      result_phase <= '0;
      result_exponent <= '0;
      result_zero <= 1'b0;
    end else begin
      result_valid <= 1'b0;
      if (cap_trigger) begin
        busy <= 1'b1;
        count <= 1;
        index <= 0;
        stub_results::trigger_count <= stub_results::trigger_count + 1;
      end else if (busy) begin
        count <= count + 1;
        // the edge after the one that sets the trigger register is count 1
        if (count + 1 == stub_results::first_delay + stub_results::spacing * index) begin
          result_valid <= 1'b1;
          result_channel <= 4'(index);
          result_phase <= stub_results::phase[index];
          result_exponent <= stub_results::zero[index] ? 7'd0 : stub_results::exponent[index];
          result_zero <= stub_results::zero[index];
          index <= index + 1;
        end
        if (index == 16)
          busy <= 1'b0;
      end
    end
  end

endmodule
