# The die follows the partition's abstract: four partitions stacked in one
# column at the east side of the core, with the spine to their west and the
# output buffer strip to their east.
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

set quad_master [$db findMaster pae_quad]
set quad_width [expr {[$quad_master getWidth] / double($dbu)}]
set quad_height [expr {[$quad_master getHeight] / double($dbu)}]
set quad_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "pae_quad"} { incr quad_count }
}

set core_width [expr {ceil(($::env(SPINE_WIDTH) + $quad_width + $::env(OUTPUT_STRIP_WIDTH)) / $site_width) * $site_width}]
set core_height [expr {$quad_count * $quad_height + ($quad_count - 1) * $::env(CHANNEL_WIDTH)}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set margin_x [expr {ceil($::env(DIE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(DIE_MARGIN) / $row_height) * $row_height}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts "die $::env(DIE_AREA), core $::env(CORE_AREA), $quad_count partitions of $quad_width x $quad_height um"
