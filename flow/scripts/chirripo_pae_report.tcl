source [file dirname [info script]]/libraries.tcl

# setup at the slow corner, with the partition by its abstract
read_libraries slow
read_liberty $::env(QUAD_LIB)
read_db $::env(DESIGN_ODB)
read_sdc $::env(DESIGN_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# area of the spine
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set cells 0
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
}
set die [$block getDieArea]
puts [format "die %.2f x %.2f um, cells %d, cell area %.0f um2, row area %.0f um2, row utilization %.1f%%" \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $cells $cell_area $row_area \
  [expr {100 * $cell_area / $row_area}]]

# timing
report_wns -digits 3
report_tns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew capacitance fanout} -digits 3
report_checks -path_delay min -group_path_count 1 -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_def $::env(DEF_OUT)
