# A metal-only patch that changes no function, for the patch stage and its
# checks: island 04's buffer takes a copy of a live register output and
# drives the island's inverter, whose output stays open. Each entry is a pin
# and the net that it joins; a net that the layout lacks is created. On the
# 3.0 layout island 18's probe made the router move a neighbour's Metal4 and
# Metal5 wire, so the probe sits where its neighbours stay below Metal4.
set patch_pins {
  spare_04_buf/A  g_staging\[3\].u_staging.g_channel\[2\].sin_held\[6\]
  spare_04_buf/X  probe_copy
  spare_04_inv/A  probe_copy
}

set patch_roles {
  spare_04_buf "a load on g_staging[3].u_staging.g_channel[2].sin_held[6], 2 um from its register"
  spare_04_inv "the buffer's only load, its output open"
}
