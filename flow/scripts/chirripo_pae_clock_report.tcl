source [file dirname [info script]]/libraries.tcl
set corner $::env(REPORT_CORNER)

# one corner a session, with the partition by its view of that corner
read_libraries $corner
read_liberty $::env(QUAD_DIR)/pae_quad_$corner.lib
read_db $::env(DESIGN_ODB)
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(DESIGN_SPEF)] && [file exists $::env(DESIGN_SPEF)]} {
  read_spef $::env(DESIGN_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}

source [file join [file dirname [info script]] chirripo_pae_insertion.tcl]

proc arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  regexp {\(smp_clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late
  list $early $late
}

# partition clock pins
set quad_late {}
foreach cell [get_cells -filter "ref_name == pae_quad" *] {
  set pin [get_full_name $cell]/smp_clk
  lassign [arrival [get_pins $pin]] early late
  lappend quad_late $late
  puts [format "partition pin %s %s: %.3f early, %.3f late" $pin $corner $early $late]
}
puts [format "partition pins %s: spread %.3f ns" $corner \
  [expr {[tcl::mathfunc::max {*}$quad_late] - [tcl::mathfunc::min {*}$quad_late]}]]
set views [list $::env(QUAD_DIR)/pae_quad_$corner.lib]
set slew [get_property [get_pins $pin] slew_max]
set shortest [partition_insertion $views min_clock_tree_path $slew]
set longest [partition_insertion $views max_clock_tree_path $slew]
puts [format "partition insertion %s: %.3f to %.3f ns at a clock slew of %.3f ns" $corner $shortest $longest $slew]

# the top's own registers and memory, and apart the spare flops without a
# clock
set times {}
set spare_pins 0
foreach pin [all_registers -clock_pins] {
  if {[get_property [$pin instance] ref_name] eq "pae_quad"} continue
  if {[string match spare_* [get_full_name [$pin instance]]] && abs([$pin arrival rise max]) > 1e-6} {
    incr spare_pins
    continue
  }
  lassign [arrival $pin] early late
  lappend times $late
}
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
puts [format "registers %s: %d clock pins, late arrival %.3f to %.3f ns, mean %.3f ns, skew %.3f ns, %d spare flops left out" $corner \
  [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean \
  [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] $spare_pins]

# both levels, late arrivals
set flat_early [tcl::mathfunc::min [tcl::mathfunc::min {*}$times] [expr {[tcl::mathfunc::min {*}$quad_late] + $shortest}]]
set flat_late [tcl::mathfunc::max [tcl::mathfunc::max {*}$times] [expr {[tcl::mathfunc::max {*}$quad_late] + $longest}]]
puts [format "flat %s: insertion %.3f to %.3f ns, skew %.3f ns" $corner $flat_early $flat_late [expr {$flat_late - $flat_early}]]

# slack
puts [format "slack %s: setup %.3f ns, tns %.3f ns, hold %.3f ns, tns %.3f ns" $corner \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
