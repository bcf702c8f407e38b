tests/w48/pae_ref_capture/tb_pae_ref_capture.sv
