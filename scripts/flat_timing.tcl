source [file dirname [info script]]/../flow/scripts/libraries.tcl
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef_dir $::env(FLAT_TOP_SPEF_DIR)
set quad_netlist $::env(FLAT_QUAD_NETLIST)
set quad_spef_dir $::env(FLAT_QUAD_SPEF_DIR)
set partitions {u_quad0 u_quad1 u_quad2 u_quad3}

set insertion_limit 5.1
set skew_limit 0.7
set budget_window 0.15

set misses {}
proc miss {text} {
  global misses
  lappend misses $text
  puts "MISS $text"
}

proc need_file {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  return $path
}

proc ns {seconds} {
  format %.3f [expr {$seconds * 1e9}]
}

# late arrival of the rising clock at a pin, in ns
proc arrival {pin} {
  set value [$pin arrival rise max]
  if {![string is double -strict $value] || abs($value) > 1e-6} {
    error "no clock arrival at [get_full_name $pin]"
  }
  expr {$value * 1e9}
}

proc instance_of {pin_name} {
  string range $pin_name 0 [expr {[string last / $pin_name] - 1}]
}

# corner files
switch $corner {
  slow {
    set spef_name slow_1p08V_125C
    set role slow
  }
  typ {
    set spef_name typ_1p20V_25C
    set role typical
  }
  fast {
    set spef_name fast_1p32V_m40C
    set role fast
  }
  default { error "unknown corner $corner" }
}
switch $mode {
  func { set sdc constraints/chirripo_pae_func.sdc }
  shift { set sdc constraints/chirripo_pae_shift.sdc }
  default { error "unknown mode $mode" }
}

# budget latency of the partition clock, read from the partition's own SDC
set budget_sdc constraints/pae_quad_budget.sdc
if {[info exists ::env(FLAT_BUDGET_SDC)]} {
  set budget_sdc $::env(FLAT_BUDGET_SDC)
}
set budget [interp create -safe]
$budget eval [list set ::SIGNOFF_ROLE $role]
$budget eval {
  set ::latency {}
  proc get_clocks {args} { return smp_clk }
  proc set_clock_latency {args} { set ::latency [lindex $args end-1] }
}
$budget eval [read [open [need_file $budget_sdc]]]
set budget_latency [$budget eval {set ::latency}]
interp delete $budget
if {![string is double -strict $budget_latency]} {
  error "no source latency in $budget_sdc for $corner"
}

# design
read_libraries $corner
read_verilog [need_file $top_netlist]
read_verilog [need_file $quad_netlist]
link_design chirripo_pae

read_spef [need_file $top_spef_dir/$spef_name.spef]
foreach partition $partitions {
  read_spef -path $partition [need_file $quad_spef_dir/$spef_name.spef]
}

set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
set ::SIGNOFF_CORNER $spef_name
set ::SIGNOFF_ROLE $role
read_sdc [need_file $sdc]
set_propagated_clock [all_clocks]

# every loaded net must carry its extracted parasitics; unused SRAM outputs
# drive nets with no load and are left out
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "parasitic annotation report not understood"
}
set loaded 0
foreach line [split $annotation \n] {
  if {![string match " *" $line]} continue
  set name [string trim $line]
  set driver [get_pins -quiet $name]
  if {[llength $driver] == 0 && [llength [get_ports -quiet $name]] == 1} {
    set driver [sta::get_port_pin [get_ports $name]]
  }
  if {[llength $driver] != 1} {
    error "unannotated driver $name not found"
  }
  set connected [$driver connected_pin_iterator]
  while {[$connected has_next]} {
    if {[[$connected next] is_load]} {
      incr loaded
      break
    }
  }
  $connected finish
}
puts "parasitics $mode $corner unannotated $unannotated, of which $loaded loaded, partial $partial"
if {$loaded != 0 || $partial != 0} {
  miss "parasitics $mode $corner: loaded nets without extracted parasitics"
}

# slack; setup keeps 5% of the functional period and hold the plan's margin,
# so that no path of the delivered block sits a few picoseconds from its limit
set margins {setup 0.0 hold 0.03}
if {$mode eq "func"} {
  dict set margins setup [expr {0.05 * [get_property [get_clocks smp_clk] period]}]
}
if {[info exists ::env(FLAT_HOLD_MARGIN)]} {
  dict set margins hold $::env(FLAT_HOLD_MARGIN)
}
foreach {check min_max} {setup max hold min} {
  set worst [sta::worst_slack_cmd $min_max]
  set total [sta::total_negative_slack_cmd $min_max]
  if {![string is double -strict $worst] || abs($worst) > 1e-6} {
    error "no $check paths timed"
  }
  puts [format "slack %s %s %s wns %.3f tns %.3f" $mode $corner $check [expr {$worst * 1e9}] [expr {$total * 1e9}]]
  foreach path [find_timing_paths -path_delay $min_max -group_path_count 3] {
    puts [format "  %.3f %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
  if {$worst * 1e9 < [dict get $margins $check]} {
    miss [format "slack %s %s %s %s ns, margin %.2f ns" $mode $corner $check [ns $worst] [dict get $margins $check]]
  }
}

# slack at the pins that a change names, such as a patch's new connections
if {[info exists ::env(FLAT_ENDPOINTS)]} {
  foreach pattern $::env(FLAT_ENDPOINTS) {
    set pins [get_pins -quiet $pattern]
    if {![llength $pins]} {
      error "no pin $pattern"
    }
    foreach pin $pins {
      foreach {check min_max} {setup max hold min} {
        set path [find_timing_paths -path_delay $min_max -to $pin -group_path_count 1]
        if {![llength $path]} {
          error "no $check path to [get_full_name $pin]"
        }
        puts [format "endpoint %s %s %s %.3f %s" $mode $corner $check [get_property [lindex $path 0] slack] [get_full_name $pin]]
      }
    }
  }
}

# clock pins of every flop and SRAM
set sinks [all_registers -edge_triggered -clock_pins]
foreach cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*"] {
  set sram_pin [get_pins [get_full_name $cell]/A_CLK]
  if {[lsearch -exact $sinks $sram_pin] < 0} {
    lappend sinks $sram_pin
  }
}
set sram_count [llength [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*"]]
if {$sram_count != 17} {
  miss "clock $mode $corner: $sram_count SRAMs found, 17 expected"
}

# Spare flops are sinks of the clock tree (the spare-cell settings name
# smp_clk as their clock), so their pins are measured like any other. A spare
# flop's pin without a clock would be listed apart; any other pin without a
# clock stops the check.
set arrivals [dict create]
set spare_pins {}
foreach pin $sinks {
  set name [get_full_name $pin]
  if {[regexp {(^|/)spare_\d+_[^/]+/CLK$} $name] && abs([$pin arrival rise max]) > 1e-6} {
    lappend spare_pins $name
    continue
  }
  dict set arrivals $name [arrival $pin]
}
puts "spare flops $mode $corner: [llength $spare_pins] clock pins without a clock, left out of insertion and skew"
foreach name $spare_pins {
  puts "spare clock pin $name"
}
# Skew is the spread of the late arrivals, so both ends carry the same
# derate and the figure is not widened by OCV, which the slack covers.
set values [dict values $arrivals]
set latest [tcl::mathfunc::max {*}$values]
set earliest [tcl::mathfunc::min {*}$values]
set skew [expr {$latest - $earliest}]
puts [format "insertion %s %s %.3f ns over %d clock pins (limit %.1f)" $mode $corner $latest [llength $values] $insertion_limit]
puts [format "skew %s %s %.3f ns, earliest %.3f (limit %.1f)" $mode $corner $skew $earliest $skew_limit]
foreach {name value} $arrivals {
  if {$value == $latest} { puts "  latest $name" }
  if {$value == $earliest} { puts "  earliest $name" }
}
if {$latest > $insertion_limit} {
  miss [format "insertion %s %s %.3f ns" $mode $corner $latest]
}
if {$skew > $skew_limit} {
  miss [format "skew %s %s %.3f ns" $mode $corner $skew]
}

# partition clock pins against the budget, timed at the hierarchical pin
foreach partition $partitions {
  set latency [arrival [get_pins $partition/smp_clk]]
  set offset [expr {$latency - $budget_latency}]
  puts [format "latency %s %s %s %.3f ns, budget %.3f, difference %+.3f (limit %.2f)" \
    $partition $mode $corner $latency $budget_latency $offset $budget_window]
  if {abs($offset) > $budget_window} {
    miss [format "latency %s %s %s %+.3f ns from the budget" $partition $mode $corner $offset]
  }
}

# port registers against their mean arrival, at each level
set period [get_property [lindex [all_clocks] 0] period]
set spread_limit [expr {max(0.03 * $period, 0.5)}]

proc spread {level inputs outputs} {
  global arrivals mode corner spread_limit
  set registers [dict create]
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    dict set registers [instance_of [get_full_name $pin]] 1
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    dict set registers [instance_of [get_full_name $pin]] 1
  }
  set values {}
  foreach {name value} $arrivals {
    if {[dict exists $registers [instance_of $name]]} {
      lappend values $value
    }
  }
  if {[llength $values] == 0} {
    error "no port registers found for $level"
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set deviation 0.0
  foreach value $values {
    set deviation [expr {max($deviation, abs($value - $mean))}]
  }
  puts [format "port registers %s %s %s mean %.3f ns, spread %.3f over %d registers (limit %.2f)" \
    $level $mode $corner $mean $deviation [llength $values] $spread_limit]
  if {$deviation > $spread_limit} {
    miss [format "port registers %s %s %s %.3f ns from their mean" $level $mode $corner $deviation]
  }
}

set top_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {![string match {smp_clk} $name] && ![string match {scan_*} $name]} { lappend top_inputs $port }
}
set top_outputs {}
foreach port [all_outputs] {
  if {![string match {scan_*} [get_full_name $port]]} { lappend top_outputs $port }
}
spread chirripo_pae $top_inputs $top_outputs

foreach partition $partitions {
  set inputs {}
  set outputs {}
  foreach pin [get_pins $partition/*] {
    set name [lindex [split [get_full_name $pin] /] end]
    if {[string match {smp_clk} $name] || [string match {scan_*} $name]} continue
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  spread $partition $inputs $outputs
}

# A single-cycle SRAM read keeps its setup floor only because each read
# register is clocked after its SRAM, so the lead is held at slow.
if {$corner eq "slow"} {
  set sram_lead 0.2
  if {[info exists ::env(FLAT_SRAM_LEAD)]} {
    set sram_lead $::env(FLAT_SRAM_LEAD)
  }
  # the read register lies this many levels behind A_DOUT: one gate in the
  # base, the two cells of the half select in the derivative
  set read_levels 2
  if {[info exists ::env(FLAT_SRAM_READ_LEVELS)]} {
    set read_levels $::env(FLAT_SRAM_READ_LEVELS)
  }
  set least {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*"] {
    set sram [get_full_name $cell]
    set sram_clock [arrival [get_pins $sram/A_CLK]]
    set readers [lsearch -all -inline [lmap pin [get_fanout -from [get_pins $sram/A_DOUT*] -endpoints_only -flat -levels $read_levels] {get_full_name $pin}] */D]
    if {![llength $readers]} {
      error "no read register after $sram"
    }
    foreach reader $readers {
      set clock_pin [get_pins [instance_of $reader]/CLK]
      set lead [expr {[arrival $clock_pin] - $sram_clock}]
      if {$least eq "" || $lead < [lindex $least 0]} {
        set least [list $lead $sram [get_full_name $clock_pin]]
      }
    }
  }
  lassign $least lead sram register
  puts [format "sram lead %s %s %.3f ns, %s to %s (least %.2f)" $mode $corner $lead $sram $register $sram_lead]
  if {$lead < $sram_lead} {
    miss [format "sram lead %s %s %.3f ns at %s, least %.2f ns" $mode $corner $lead $register $sram_lead]
  }
}

if {[llength $misses]} {
  puts "FAIL flat_timing $mode $corner: [llength $misses] missed"
  exit 1
}
puts "PASS flat_timing $mode $corner"
