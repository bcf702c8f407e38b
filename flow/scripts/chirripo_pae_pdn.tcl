# global connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The TopMetal1 straps go in close pairs, and one pair falls into the output
# buffer strip east of the partitions, whose rails have no other way up. The
# pair starts 6 um into the strip, because a strap nearer the partition is
# cut back beside it, and the rows that it leaves without supply are removed.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set quad_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pae_quad"} {
    set quad_east [expr {max($quad_east, [[$inst getBBox] xMax])}]
  }
}
set core_west [[$block getCoreArea] xMin]
set strip_start [expr {($quad_east - $core_west) / double($dbu) + [lindex $::env(MACRO_PLACE_HALO) 0]}]
set top_pitch 75.6
if {[info exists ::env(TOP_STRAP_PITCH)]} {
  set top_pitch $::env(TOP_STRAP_PITCH)
}
set top_offset [expr {fmod($strip_start + 6.0, $top_pitch)}]

# core grid
# Metal1 rails and the Metal5 and TopMetal1 straps serve the spine, since the
# partitions block them. TopMetal2 crosses the whole die and ends in pins on
# its east and west edges. The rails run parallel to Metal5 and reach
# TopMetal1 by stacked vias, which a Metal5 strap over a rail would block
# (PDN-0178), so the Metal5 straps are 1 um wide and lie midway between two
# rails, 2.5 rows above the core's edge and every 6 rows.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.0 -pitch 22.68 -offset 8.95
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 6.0 -pitch $top_pitch -offset $top_offset
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -pitch 50.0 -offset 20.0 -extend_to_boundary
if {[info exists ::env(RAIL_VIA_COLUMNS)]} {
  add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $::env(RAIL_VIA_COLUMNS)
} else {
  add_pdn_connect -grid core -layers {Metal1 TopMetal1}
}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# reference SRAM
# Turned by 90 degrees, its Metal4 supply pins run east to west, so upright
# TopMetal1 straps cross them, with stacked vias through Metal5. The offset
# keeps every VDD strap clear of the ends of the VDDARRAY! pins, where a
# strap that overlaps a pin only in part gets no via.
set memory_master RM_IHPSG13_1P_512x32_c2_bm_bist
if {[info exists ::env(MEMORY_MASTER)]} {
  set memory_master $::env(MEMORY_MASTER)
}
define_pdn_grid -name sram -macro -cells $memory_master -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid sram -layer TopMetal1 -width 2.2 -pitch 18.9 -offset 3.0
add_pdn_connect -grid sram -layers {Metal4 TopMetal1}
add_pdn_connect -grid sram -layers {TopMetal1 TopMetal2}

# partitions, joined at their TopMetal1 pins
define_pdn_grid -name quad -macro -cells pae_quad -voltage_domains CORE
add_pdn_connect -grid quad -layers {TopMetal1 TopMetal2}
