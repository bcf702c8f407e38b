create_clock -name smp_clk -period 8.680 [get_ports smp_clk]
set_case_analysis 0 [get_ports scan_en]
set_input_delay -clock smp_clk 1.60 [all_inputs]

# meas_data and scan_out have no output delay, so their paths end unconstrained
set_output_delay -clock smp_clk 3.90 [get_ports {out_i[*] out_q[*]}]

# the read request port under an old name
set_input_delay -clock smp_clk 1.60 [get_ports {meas_enable}]
