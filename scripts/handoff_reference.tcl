source [file dirname [info script]]/../flow/scripts/libraries.tcl
set corner $::env(VIEW_CORNER)

# The reference register of the port budgets as OpenSTA, which the sign-off
# runs, picks it: the register nearest the mean arrival. The router's timer
# picks its own, whose early and late arrivals can differ by 0.02 ns, so the
# set's SDC takes this one's.
read_libraries $corner
if {[info exists ::env(BLOCK_VIEWS)]} {
  foreach view $::env(BLOCK_VIEWS) {
    read_liberty ${view}_$corner.lib
  }
}
read_verilog $::env(DESIGN_NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(DESIGN_SPEF)

# source latencies, which the arrival at the register holds
set source_latency [dict create]
rename set_clock_latency sdc_set_clock_latency
proc set_clock_latency {args} {
  global source_latency
  if {[lindex $args 0] eq "-source" && [llength $args] == 3} {
    foreach clock [lindex $args 2] {
      dict set source_latency [get_name $clock] [lindex $args 1]
    }
  }
  sdc_set_clock_latency {*}$args
}
set ::clock_tree_built 1
foreach sdc $::env(MODE_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# The sign-off's own pick, from its effective SDC of this mode and corner.
# Registers of nearly the same arrival lie around the mean, and this session's
# pick differed from the sign-off's by 0.013 ns at fast on release 3.0's top.
if {[info exists ::env(SIGNOFF_SDC)]} {
  set text [read [open $::env(SIGNOFF_SDC)]]
  if {![regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $text -> signoff_pin]} {
    error "no reference pin in $::env(SIGNOFF_SDC)"
  }
  set pin [get_pins $signoff_pin]
  if {[llength $pin] != 1} {
    error "reference pin $signoff_pin of the sign-off not found"
  }
  foreach key [array names ::clock_arrival::chosen] {
    set ::clock_arrival::chosen($key) $pin
  }
}

set channel [open $::env(REFERENCE_OUT) w]
foreach key [array names ::clock_arrival::chosen] {
  set clock_name [lindex [split $key ,] 0]
  set pin $::clock_arrival::chosen($key)
  set edge [sta::time_sta_ui [lindex [[get_clocks $clock_name] waveform] 0]]
  set source [expr {[dict exists $source_latency $clock_name] ? [dict get $source_latency $clock_name] : 0.0}]
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set head "($clock_name ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no arrival of $clock_name at [get_full_name $pin]"
  }
  puts $channel [list $clock_name [get_full_name $pin] [expr {$early - $edge - $source}] [expr {$late - $edge - $source}]]
}
close $channel
puts "wrote $::env(REFERENCE_OUT): [array size ::clock_arrival::chosen] reference registers"
