# A metal-only patch that changes no function, for the patch stage and its
# checks on the derivative's top: island 30's buffer takes a copy of a live
# register output and drives the island's inverter, whose output stays open.
# Each entry is a pin and the net that it joins; a net that the layout lacks
# is created.
set patch_pins {
  spare_30_buf/A  g_staging\[0\].u_staging.g_channel\[2\].cos_held\[12\]
  spare_30_buf/X  probe_copy
  spare_30_inv/A  probe_copy
}

set patch_roles {
  spare_30_buf "a load on g_staging[0].u_staging.g_channel[2].cos_held[12], 5 um from its register"
  spare_30_inv "the buffer's only load, its output open"
}
