rtl/pae_meas_engine.sv
rtl/pae_ref_capture.sv
rtl/pae_pass_sequencer.sv
rtl/pae_read_chain.sv
rtl/pae_nco.sv
rtl/pae_nco_table.sv
rtl/pae_demod.sv
rtl/pae_phase_estimate.sv
rtl/pae_normalize.sv
rtl/pae_multiply_16x16.sv
rtl/pae_cordic_vector.sv
rtl/pae_clock_gate.sv
rtl/pae_sram_512x32.sv
