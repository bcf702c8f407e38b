create_clock -name scan_clk -period 40.0 [get_ports smp_clk]
set_clock_uncertainty -setup 0.26 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# shift mode: every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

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
set outside [at_mean_arrival scan_clk]

# every port
set shift_inputs [delete_from_list [all_inputs] [get_ports {smp_clk scan_en}]]
set_input_delay {*}$outside -max 10.0 $shift_inputs
set_input_delay {*}$outside -min 0.0 $shift_inputs
set_output_delay {*}$outside -max 10.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
