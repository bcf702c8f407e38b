# A metal-only patch that changes no function, for the patch stage and its
# checks: island 18's buffer takes a copy of a live register output and
# drives the island's inverter, whose output stays open. Each entry is a pin
# and the net that it joins; a net that the layout lacks is created.
set patch_pins {
  spare_18_buf/A  u_meas.u_estimate.correlation_re\[27\]
  spare_18_buf/X  probe_copy
  spare_18_inv/A  probe_copy
}

set patch_roles {
  spare_18_buf "a load on u_meas.u_estimate.correlation_re[27], 6 um from its register"
  spare_18_inv "the buffer's only load, its output open"
}
