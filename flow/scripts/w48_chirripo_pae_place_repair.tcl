# Setup repair with the ideal clock, once, before the tree. The resize step
# mends only slew, capacitance and fanout, so long nets on one-times drivers
# that stay within those limits would wait for the repair after the tree, and
# the placed slack would measure the synthesized drive strengths rather than
# the placement. Only sizing and buffering are allowed here.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
puts [format "placement setup repair: worst slack %.3f ns, tns %.3f ns before" \
  [sta::worst_slack -max] [sta::total_negative_slack -max]]

repair_timing_helper -setup -sequence size,buffer

detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts [format "placement setup repair: worst slack %.3f ns, tns %.3f ns after" \
  [sta::worst_slack -max] [sta::total_negative_slack -max]]
