source [file dirname [info script]]/libraries.tcl

# setup at the slow corner; hold waits for the clock tree
read_libraries slow
read_db $::env(DESIGN_ODB)
read_sdc $::env(DESIGN_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
puts [format "core %.0f um2, cells %d, cell area %.0f um2, macro area %.0f um2, utilization %.1f%%" \
  $core_area $cells $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# timing
report_wns -digits 3
report_tns -digits 3
report_worst_slack -max -digits 3
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew capacitance fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_def $::env(DEF_OUT)
