rtl/pae_clock_gate.sv
rtl/pae_sram_512x32.sv
rtl/pae_rotator.sv
rtl/pae_capture.sv
rtl/pae_channel.sv
rtl/pae_quad.sv
rtl/pae_nco_table.sv
rtl/pae_nco.sv
rtl/pae_demod.sv
rtl/pae_multiply_16x16.sv
rtl/pae_normalize.sv
rtl/pae_cordic_vector.sv
rtl/pae_phase_estimate.sv
rtl/pae_pass_sequencer.sv
rtl/pae_read_chain.sv
rtl/pae_ref_capture.sv
rtl/pae_meas_engine.sv
rtl/pae_reset_pipe.sv
rtl/pae_reset_sequence.sv
rtl/pae_sample_port.sv
rtl/pae_cmd_decoder.sv
rtl/pae_regfile.sv
rtl/pae_status.sv
rtl/pae_coef_gen.sv
rtl/pae_track_loop.sv
rtl/pae_coef_staging.sv
rtl/chirripo_pae.sv
