# Spare cells
# Islands of one cell of each kind go in after global placement, so that a
# functional fix after tape-out needs new metal only. Each level places them
# at the registers of its logic units, so that every register has a spare of
# each kind within SPARE_DISTANCE.
export SPARE_CELLS = sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21o_1 sg13g2_mux2_1 \
  sg13g2_xor2_1 sg13g2_buf_1 sg13g2_buf_4 sg13g2_sdfrbp_1
export SPARE_DISTANCE = 150
export SPARE_AREA_FRACTION = 0.02

# logic units, as pairs of a unit and an instance pattern, first match wins
SPARE_GROUPS_pae_quad = output g_channel\[*\].u_channel.out_* \
  measurement g_channel\[*\].u_channel.read_word* measurement request_* measurement pending_* \
  measurement selected_word* measurement meas_data* \
  channel_0 g_channel\[0\]* channel_1 g_channel\[1\]* channel_2 g_channel\[2\]* channel_3 g_channel\[3\]*
SPARE_GROUPS_chirripo_pae = ports g_port* ports u_port_ref* staging g_staging* \
  read_chain u_meas.u_read_chain* measurement u_meas* loop u_track_loop* \
  control u_cmd_decoder* control u_status* control u_regfile* control u_reset*

# spare flops are sinks of this clock's tree from the start, so that a change
# after tape-out needs no new clock branch
SPARE_CLOCK_pae_quad = smp_clk
SPARE_CLOCK_chirripo_pae = smp_clk
