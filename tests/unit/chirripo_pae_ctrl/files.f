tests/unit/chirripo_pae_ctrl/stub_meas_engine.sv
tests/unit/chirripo_pae_ctrl/tb_chirripo_pae_ctrl.sv
