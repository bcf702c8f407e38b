# Setup repair with the ideal clock, once, before the tree. The resize step
# mends only slew, capacitance and fanout, so long nets on one-times drivers
# that stay within those limits would wait for the repair after the tree, and
# the placed slack would measure the synthesized drive strengths rather than
# the placement. Only sizing and buffering are allowed here.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
puts [format "placement setup repair: worst slack %.3f ns, tns %.3f ns before" \
  [sta::worst_slack -max] [sta::total_negative_slack -max]]

repair_timing -setup -sequence size,buffer -verbose

# Hold is repaired after the tree. The pass above also buffers hold at the
# ideal clock, and those buffers would carry the names that mark the later
# repair's, so they are taken out again.
set early_hold {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^hold\d+$} [$inst getName]]} {
    lappend early_hold [$inst getName]
  }
}
if {[llength $early_hold] > 0} {
  remove_buffers [get_cells $early_hold]
}
puts "placement setup repair: [llength $early_hold] hold buffers of the ideal clock removed"

detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts [format "placement setup repair: worst slack %.3f ns, tns %.3f ns after" \
  [sta::worst_slack -max] [sta::total_negative_slack -max]]
