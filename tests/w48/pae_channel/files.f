tests/w48/pae_channel/tb_pae_channel.sv
