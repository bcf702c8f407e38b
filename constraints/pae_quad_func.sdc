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

# functional mode: the scan multiplexers and clock gate test pins are held off
set_case_analysis 0 [get_ports scan_en]

source constraints/pae_quad_ports.sdc

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival smp_clk]

# Samples, coefficients and read requests come from top registers in the spine
# beside the partition: clock to output (0.55 ns) and about 500 um of buffered
# wire (0.4 ns), with 5% derate, take 1.0 ns of the 1.6 ns budget.
set neighbour_inputs [get_ports {smp_i[*] smp_q[*] coef_cos[*] coef_sin[*] meas_en meas_channel[*] meas_addr[*] scan_in[*]}]
set_input_delay {*}$outside -max 1.60 $neighbour_inputs
set_input_delay {*}$outside -min 0.00 $neighbour_inputs

# Trigger, apply and reset come from single registers at mid-height that feed
# all four partitions: up to 1,600 um of buffered tree, 1.8 ns with derate.
set mid_height_inputs [get_ports {cap_trigger coef_apply rst_n}]
set_input_delay {*}$outside -max 2.60 $mid_height_inputs
set_input_delay {*}$outside -min 0.00 $mid_height_inputs

# read words to the read chain's stage beside the partition
set_output_delay {*}$outside -max 1.60 [get_ports {meas_data[*] scan_out[*]}]
set_output_delay {*}$outside -min 0.00 [get_ports {meas_data[*] scan_out[*]}]

# east outputs are block pins and carry the block's own output budget
set_output_delay {*}$outside -max 3.90 [get_ports {out_i[*] out_q[*]}]
set_output_delay {*}$outside -min 0.00 [get_ports {out_i[*] out_q[*]}]

# scan_out follows the chain's lockup latch and carries nothing while scan_en is low
set_false_path -to [get_ports {scan_out[*]}]
