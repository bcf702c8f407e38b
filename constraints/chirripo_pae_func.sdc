# 128 MHz grade; the same layout is also signed off at the specification's
# 115.2 MHz (8.68 ns) with SMP_PERIOD set
set smp_period 7.8125
if {[info exists ::env(SMP_PERIOD)]} {
  set smp_period $::env(SMP_PERIOD)
  if {![string is double -strict $smp_period] || $smp_period <= 0} {
    error "SMP_PERIOD is not a period: $smp_period"
  }
}
create_clock -name smp_clk -period $smp_period [get_ports smp_clk]
set_clock_uncertainty -setup 0.26 [get_clocks smp_clk]
set_clock_uncertainty -hold 0.05 [get_clocks smp_clk]

# functional mode: scan multiplexers and clock gate test pins are held off
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [delete_from_list [all_inputs] [get_ports smp_clk]]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports smp_clk]
set_load 0.020 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival smp_clk]

# west samples
set sample_inputs [get_ports {smp_i[*] smp_q[*] ref_i[*] ref_q[*]}]
set_input_delay {*}$outside -max 3.5 $sample_inputs
set_input_delay {*}$outside -min 0.0 $sample_inputs

# east samples
set sample_outputs [get_ports {out_i[*] out_q[*]}]
set_output_delay {*}$outside -max 3.9 $sample_outputs
set_output_delay {*}$outside -min 0.0 $sample_outputs

# reset, command and status streams on the south edge
set stream_inputs [get_ports {rst_n cmd_data[*] cmd_valid sts_ready}]
set_input_delay {*}$outside -max 4.3 $stream_inputs
set_input_delay {*}$outside -min 0.0 $stream_inputs

set stream_outputs [get_ports {cmd_ready sts_data[*] sts_valid}]
set_output_delay {*}$outside -max 4.3 $stream_outputs
set_output_delay {*}$outside -min 0.0 $stream_outputs

# LO command
set lo_outputs [get_ports {lo_valid lo_phase[*]}]
set_output_delay {*}$outside -max 4.7 $lo_outputs
set_output_delay {*}$outside -min 0.0 $lo_outputs

# The scan ports keep their shift budget here, so that every port has a
# delay, and the false paths below take them out of functional timing.
set_input_delay {*}$outside -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# scan_in reaches only the scan inputs of the first flops of the chains, which
# take it only while scan_en is high; it is timed in the shift mode
set_false_path -from [get_ports {scan_in[*]}]

# scan_out follows the last flops of the chains and carries no function while
# scan_en is low; it is timed in the shift mode
set_false_path -to [get_ports {scan_out[*]}]
