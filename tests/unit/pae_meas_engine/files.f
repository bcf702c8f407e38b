tests/unit/pae_meas_engine/tb_pae_meas_engine.sv
