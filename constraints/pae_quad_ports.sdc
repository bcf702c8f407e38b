# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {rst_n scan_en smp_i[*] smp_q[*] coef_cos[*] coef_sin[*] coef_apply cap_trigger meas_en meas_channel[*] meas_addr[*] scan_in[*]}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports smp_clk]
set_load 0.020 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
