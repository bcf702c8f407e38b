# A metal-only patch that changes no function, for the patch stage and its
# checks on the derivative's top: island 04's buffer takes a copy of a live
# register output and drives the island's inverter, whose output stays open.
# Each entry is a pin and the net that it joins; a net that the layout lacks
# is created.
set patch_pins {
  spare_04_buf/A  g_staging\[2\].u_staging.g_channel\[3\].sin_held\[3\]
  spare_04_buf/X  probe_copy
  spare_04_inv/A  probe_copy
}

set patch_roles {
  spare_04_buf "a load on g_staging[2].u_staging.g_channel[3].sin_held[3], 10 um from its register"
  spare_04_inv "the buffer's only load, its output open"
}
