source [file dirname [info script]]/../flow/scripts/libraries.tcl
set level $::env(CLOCK_LEVEL)
set corner $::env(CLOCK_CORNER)
set partitions {u_quad0 u_quad1 u_quad2 u_quad3}

proc need_file {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  return $path
}

# corner files
set spef_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
if {![dict exists $spef_names $corner]} {
  error "unknown corner $corner"
}
set spef_name [dict get $spef_names $corner]
read_libraries $corner

# design: the partition alone, the top with the partitions by their views, or both flat
switch $level {
  pae_quad {
    if {[info exists ::env(CLOCK_QUAD_ODB)]} {
      read_db [need_file $::env(CLOCK_QUAD_ODB)]
      extract_parasitics -for_timing -ext_model_file [need_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules]
    } else {
      read_verilog [need_file $::env(CLOCK_QUAD_NETLIST)]
      link_design pae_quad
      read_spef [need_file $::env(CLOCK_QUAD_SPEF_DIR)/$spef_name.spef]
    }
    set sdc constraints/pae_quad_func.sdc
  }
  chirripo_pae {
    read_liberty [need_file $::env(CLOCK_QUAD_VIEWS)/pae_quad_$corner.lib]
    read_verilog [need_file $::env(CLOCK_TOP_NETLIST)]
    link_design chirripo_pae
    read_spef [need_file $::env(CLOCK_TOP_SPEF_DIR)/$spef_name.spef]
    set sdc constraints/chirripo_pae_func.sdc
  }
  flat {
    read_verilog [need_file $::env(CLOCK_TOP_NETLIST)]
    read_verilog [need_file $::env(CLOCK_QUAD_NETLIST)]
    link_design chirripo_pae
    read_spef [need_file $::env(CLOCK_TOP_SPEF_DIR)/$spef_name.spef]
    foreach partition $partitions {
      read_spef -path $partition [need_file $::env(CLOCK_QUAD_SPEF_DIR)/$spef_name.spef]
    }
    set sdc constraints/chirripo_pae_func.sdc
  }
  default { error "unknown level $level" }
}
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
set ::SIGNOFF_CORNER $spef_name
set ::SIGNOFF_ROLE $corner
read_sdc [need_file $sdc]
set_propagated_clock [all_clocks]

proc late_arrival {pin} {
  set value [$pin arrival rise max]
  if {![string is double -strict $value] || abs($value) > 1e-6} {
    error "no clock arrival at [get_full_name $pin]"
  }
  expr {$value * 1e9}
}

# sinks: every flop's clock pin and every SRAM's
set sinks [all_registers -edge_triggered -clock_pins]
set sram_pins {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*"] {
  set pin [get_pins [get_full_name $cell]/A_CLK]
  lappend sram_pins [get_full_name $pin]
  if {[lsearch -exact $sinks $pin] < 0} {
    lappend sinks $pin
  }
}
# spare flops without a clock, listed apart
set arrivals [dict create]
set spare_pins {}
foreach pin $sinks {
  if {[get_property [$pin instance] ref_name] eq "pae_quad"} continue
  set name [get_full_name $pin]
  if {[regexp {(^|/)spare_\d+_[^/]+/CLK$} $name] && abs([$pin arrival rise max]) > 1e-6} {
    lappend spare_pins $name
    continue
  }
  dict set arrivals $name [late_arrival $pin]
}
if {[dict size $arrivals] == 0} {
  error "no clock sinks found"
}

proc summary {label names} {
  global arrivals level corner
  set values [lmap name $names { dict get $arrivals $name }]
  if {[llength $values] == 0} {
    error "no clock pins in group $label"
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "%-24s %5d pins  min %.3f  mean %.3f  max %.3f  spread %.3f ns" \
    $label [llength $values] $low $mean $high [expr {$high - $low}]]
  list $low $high
}

puts "clock report $level $corner: late arrival of the rising edge of smp_clk, func mode"
lassign [summary "all sinks" [dict keys $arrivals]] earliest latest
puts [format "insertion %.3f ns, skew %.3f ns" $latest [expr {$latest - $earliest}]]
puts "spare flops: [llength $spare_pins] clock pins without a clock, left out of the sinks"
foreach name $spare_pins {
  puts "  spare clock pin $name"
}

# groups: spine registers, each partition's registers, SRAM pins
set srams [lmap name $sram_pins { if {[dict exists $arrivals $name]} { set name } else continue }]
set flops [lmap name [dict keys $arrivals] { if {$name in $sram_pins} continue else { set name } }]
switch $level {
  pae_quad {
    summary "registers" $flops
    summary "SRAM clock pins" $srams
  }
  chirripo_pae {
    summary "spine registers" $flops
    summary "SRAM clock pins" $srams
  }
  flat {
    summary "spine registers" [lsearch -all -inline -not -regexp $flops {^u_quad\d/}]
    summary "spine SRAM" [lsearch -all -inline -not -regexp $srams {^u_quad\d/}]
    foreach partition $partitions {
      summary "$partition registers" [lsearch -all -inline -glob $flops $partition/*]
      summary "$partition SRAMs" [lsearch -all -inline -glob $srams $partition/*]
    }
  }
}

# partition clock pins
if {$level ne "pae_quad"} {
  foreach partition $partitions {
    puts [format "partition pin %s/smp_clk %.3f ns" $partition [late_arrival [get_pins $partition/smp_clk]]]
  }
}

# port registers against their mean
proc instance_of {pin_name} {
  string range $pin_name 0 [expr {[string last / $pin_name] - 1}]
}
proc port_spread {label inputs outputs} {
  global arrivals
  set registers [dict create]
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    dict set registers [instance_of [get_full_name $pin]] 1
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    dict set registers [instance_of [get_full_name $pin]] 1
  }
  set values {}
  foreach {name value} $arrivals {
    if {[dict exists $registers [instance_of $name]]} { lappend values $value }
  }
  if {[llength $values] == 0} {
    error "no port registers found for $label"
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set deviation 0.0
  foreach value $values {
    set deviation [expr {max($deviation, abs($value - $mean))}]
  }
  puts [format "port registers %-12s %4d registers, mean %.3f ns, largest difference from the mean %.3f ns" \
    $label [llength $values] $mean $deviation]
}
proc is_clock_or_scan {name} {
  expr {[string match smp_clk $name] || [string match scan_* $name]}
}
set inputs [lmap port [all_inputs] { if {[is_clock_or_scan [get_full_name $port]]} continue else { set port } }]
set outputs [lmap port [all_outputs] { if {[is_clock_or_scan [get_full_name $port]]} continue else { set port } }]
port_spread [expr {$level eq "pae_quad" ? "pae_quad" : "chirripo_pae"}] $inputs $outputs
if {$level eq "flat"} {
  foreach partition $partitions {
    set inputs {}
    set outputs {}
    foreach pin [get_pins $partition/*] {
      if {[is_clock_or_scan [lindex [split [get_full_name $pin] /] end]]} continue
      if {[get_property $pin direction] eq "input"} { lappend inputs $pin } else { lappend outputs $pin }
    }
    port_spread $partition $inputs $outputs
  }
}

# tree cells by type and depth, walked from the clock port through this
# level's buffers, inverters and clock gates
if {$level ne "flat"} {
  set counts [dict create]
  set front [list [get_full_name [get_ports smp_clk]]]
  set seen [dict create]
  for {set depth 1} {[llength $front] > 0 && $depth < 64} {incr depth} {
    set next {}
    foreach driver $front {
      set net [get_nets -quiet -of_objects [get_pins -quiet $driver]]
      if {$net eq ""} { set net [get_nets -quiet -of_objects [get_ports -quiet $driver]] }
      if {$net eq ""} continue
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [$load instance]
        set master [get_property $cell ref_name]
        if {![regexp {^sg13g2_(buf|inv|slgcp|lgcp|dlygate)} $master]} continue
        set name [get_full_name $cell]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        dict incr counts "$depth $master"
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend next [get_full_name $output]
        }
      }
    }
    set front $next
  }
  foreach key [lsort -dictionary [dict keys $counts]] {
    lassign $key depth master
    puts [format "tree depth %2d %-18s %5d" $depth $master [dict get $counts $key]]
  }
  puts "tree cells [dict size $seen]"
}
