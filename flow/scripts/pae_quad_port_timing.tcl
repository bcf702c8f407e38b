source [file dirname [info script]]/libraries.tcl
set corner $::env(TIMING_CORNER)

read_libraries $corner
read_db $::env(DESIGN_ODB)
set ::clock_tree_built 1
set ::SIGNOFF_ROLE $corner
foreach sdc $::env(DESIGN_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc registers_of {cells} {
  set registers [all_registers -edge_triggered -cells]
  lsort -unique [lmap cell $cells { if {$cell ni $registers} continue; get_full_name $cell }]
}

proc worst {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 {*}$args]
  if {![llength $ends]} {
    return "-"
  }
  format %.3f [get_property [lindex $ends 0] slack]
}

# distance of each register group from its edge, then the worst slack of its port paths
set inputs [get_ports {rst_n smp_i[*] smp_q[*] coef_cos[*] coef_sin[*] coef_apply cap_trigger meas_en meas_channel[*] meas_addr[*]}]
set groups [list \
  input [registers_of [get_fanout -from $inputs -endpoints_only -only_cells]] west [list -from $inputs] \
  meas_data [registers_of [get_fanin -to [get_ports {meas_data[*]}] -startpoints_only -only_cells]] west [list -to [get_ports {meas_data[*]}]] \
  output [registers_of [get_fanin -to [get_ports {out_i[*] out_q[*]}] -startpoints_only -only_cells]] east [list -to [get_ports {out_i[*] out_q[*]}]]]

puts [format "%-10s %9s %12s %12s %10s %10s" group registers "mean um" "farthest um" setup hold]
foreach {name registers edge paths} $groups {
  set distances [lmap register $registers {
    set box [[$block findInst $register] getBBox]
    if {$edge eq "west"} {
      expr {double([$box xMin] - [$core xMin]) / $dbu}
    } else {
      expr {double([$core xMax] - [$box xMax]) / $dbu}
    }
  }]
  set mean [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}]
  puts [format "%-10s %9d %12.1f %12.1f %10s %10s" $name [llength $registers] $mean \
    [tcl::mathfunc::max {*}$distances] [worst max {*}$paths] [worst min {*}$paths]]
}
puts "corner $corner, worst setup [worst max], worst hold [worst min]"
