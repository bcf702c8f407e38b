# The tops' hook before global routing: the antenna cells beside the
# partitions, then the routing stage's own layer adjustments.
source [file join [file dirname [info script]] chirripo_pae_antenna.tcl]
source [file join [file dirname [info script]] route_adjustments.tcl]
