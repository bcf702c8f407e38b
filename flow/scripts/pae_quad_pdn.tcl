# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid, fed from above through the TopMetal1 pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# The Metal5 straps lie midway between two rails. Over a rail they would stop
# that rail's via stacks to TopMetal1 and leave it unconnected.
add_pdn_stripe -grid core -layer Metal5 -width 1.2 -pitch 52.92 -offset 1.5
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 50.0 -offset 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# capture memories
# Their supply pins run upright on Metal4, so horizontal Metal5 straps cross
# them every 25 um, which reaches both the periphery (VDD!) and the array
# (VDDARRAY!) sections, and carry them to the TopMetal1 straps above.
set memory_master RM_IHPSG13_1P_512x32_c2_bm_bist
if {[info exists ::env(MEMORY_MASTER)]} {
  set memory_master $::env(MEMORY_MASTER)
}
define_pdn_grid -name memory -macro -cells $memory_master -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid memory -layer Metal5 -width 2.0 -pitch 25.0 -offset 6.0
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}
