create_clock -name scan_clk -period 40.0 [get_ports smp_clk]
set_clock_uncertainty -setup 0.26 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# shift mode: every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

source constraints/pae_quad_ports.sdc

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

set shift_inputs [get_ports {rst_n smp_i[*] smp_q[*] coef_cos[*] coef_sin[*] coef_apply cap_trigger meas_en meas_channel[*] meas_addr[*] scan_in[*]}]
set_input_delay {*}$outside -max 10.0 $shift_inputs
set_input_delay {*}$outside -min 0.0 $shift_inputs
set_output_delay {*}$outside -max 10.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
