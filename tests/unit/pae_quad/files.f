tests/unit/pae_quad/tb_pae_quad.sv
