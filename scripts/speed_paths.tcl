# Worst setup path to every endpoint of one level (or of both levels flat) at
# the slow corner, with its clock period set from the environment, as a table
# for scripts/speed_classes.py. A timing run of the project's own: it reads
# the sign-off's netlists and parasitics and changes nothing.
#
#   SPEED_LEVEL   pae_quad | chirripo_pae | flat
#   SPEED_PERIOD  clock period in ns for the functional mode
#   SPEED_MODE    func | shift
#   SPEED_OUT     table to write
#   SPEED_QUAD_NETLIST, SPEED_QUAD_SPEF, SPEED_TOP_NETLIST, SPEED_TOP_SPEF,
#   SPEED_QUAD_LIB (the partition's slow view, for the top alone)
source [file dirname [info script]]/../flow/scripts/libraries.tcl

proc need_file {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  return $path
}

set level $::env(SPEED_LEVEL)
set period $::env(SPEED_PERIOD)
set mode $::env(SPEED_MODE)
set out $::env(SPEED_OUT)
if {![string is double -strict $period] || $period <= 0} {
  error "bad period $period"
}

# the constraint files of the level, with the functional clock's period
# replaced; the shift mode keeps its own
switch $level {
  pae_quad {
    set sdcs [dict get {func {constraints/pae_quad_func.sdc constraints/pae_quad_budget.sdc}
                        shift {constraints/pae_quad_shift.sdc}} $mode]
  }
  chirripo_pae - flat {
    set sdcs [dict get {func {constraints/chirripo_pae_func.sdc}
                        shift {constraints/chirripo_pae_shift.sdc}} $mode]
  }
  default { error "unknown level $level" }
}

read_libraries slow
switch $level {
  pae_quad {
    read_verilog [need_file $::env(SPEED_QUAD_NETLIST)]
    link_design pae_quad
    read_spef [need_file $::env(SPEED_QUAD_SPEF)]
  }
  chirripo_pae {
    read_liberty [need_file $::env(SPEED_QUAD_LIB)]
    read_verilog [need_file $::env(SPEED_TOP_NETLIST)]
    link_design chirripo_pae
    read_spef [need_file $::env(SPEED_TOP_SPEF)]
  }
  flat {
    read_verilog [need_file $::env(SPEED_TOP_NETLIST)]
    read_verilog [need_file $::env(SPEED_QUAD_NETLIST)]
    link_design chirripo_pae
    read_spef [need_file $::env(SPEED_TOP_SPEF)]
    foreach partition {u_quad0 u_quad1 u_quad2 u_quad3} {
      read_spef -path $partition [need_file $::env(SPEED_QUAD_SPEF)]
    }
  }
}

set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
set ::SIGNOFF_CORNER slow_1p08V_125C
set ::SIGNOFF_ROLE slow
set replaced 0
set ::env(SMP_PERIOD) $period
foreach sdc $sdcs {
  set text [read [open [need_file $sdc]]]
  if {$mode eq "func"} {
    incr replaced [regsub -all {(create_clock -name smp_clk -period )[0-9.]+} $text "\\1$period" text]
    incr replaced [regexp -all {create_clock -name smp_clk -period \$smp_period} $text]
  }
  set copy [file rootname $out].[file tail $sdc]
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  read_sdc $copy
}
if {$mode eq "func" && $replaced != 1} {
  error "expected one smp_clk definition in $sdcs, found $replaced"
}
set_propagated_clock [all_clocks]

proc ns {seconds} {
  format %.3f [expr {$seconds * 1e9}]
}

# one path to each endpoint, worst first
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
if {![llength $paths]} {
  error "no setup paths timed"
}
set channel [open $out w]
puts $channel [join {slack start start_cell end end_cell data_delay launch_latency capture_latency class} "\t"]

# The capture trigger and the apply strobe each leave one top register for
# all four partitions. Their paths are listed apart, one for each partition,
# since the worst path to the partition's register may start elsewhere; so are
# the partitions' coefficient and read-request inputs.
set strobe_paths {}
proc strobe_register {pattern} {
  set cells [get_cells -quiet $pattern -filter "ref_name =~ sg13g2_*df*"]
  if {[llength $cells] != 1} {
    error "[llength $cells] registers match $pattern"
  }
  get_pins [get_full_name $cells]/CLK
}
proc strobe_path {name args} {
  set found [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
  if {![llength $found]} {
    error "no path for $name"
  }
  lappend ::strobe_paths [list [lindex $found 0] $name]
}
if {$level eq "pae_quad"} {
  strobe_path "capture trigger" -from [get_ports cap_trigger]
  strobe_path "apply strobe" -from [get_ports coef_apply]
  strobe_path "spine to partition: coefficients" -from [get_ports {coef_cos[*] coef_sin[*]}]
  strobe_path "spine to partition: read requests" -from [get_ports {meas_en meas_channel[*] meas_addr[*]}]
} else {
  if {$level eq "flat"} {
    strobe_path "spine to partition: coefficients" -through [get_pins {u_quad*/coef_cos[*] u_quad*/coef_sin[*]}]
    strobe_path "spine to partition: read requests" \
      -through [get_pins {u_quad*/meas_en u_quad*/meas_channel[*] u_quad*/meas_addr[*]}]
  }
  set trigger [strobe_register {u_track_loop.trigger$*}]
  set apply [strobe_register {u_track_loop.apply$*}]
  foreach partition {u_quad0 u_quad1 u_quad2 u_quad3} {
    foreach {name register pin} [list "capture trigger" $trigger cap_trigger "apply strobe" $apply coef_apply] {
      if {$level eq "flat"} {
        strobe_path "$name, $partition" -from $register -through [get_pins $partition/$pin]
      } else {
        strobe_path "$name, $partition" -from $register -to [get_pins $partition/$pin]
      }
    }
  }
}

set rows {}
foreach path $paths {
  lappend rows [list $path -]
}
lappend rows {*}$strobe_paths
foreach row $rows {
  lassign $row path forced_class
  set start_pin [get_property $path startpoint]
  set end_pin [get_property $path endpoint]
  set end_arrival [get_property $path arrival]
  set start_arrival [expr {max([$start_pin arrival rise max], [$start_pin arrival fall max]) * 1e9}]
  foreach pin [list $start_pin $end_pin] var {start_cell end_cell} {
    set cell [$pin instance]
    if {$cell eq "NULL" || $cell eq "" || [get_full_name $cell] eq ""} {
      set $var port
    } else {
      set $var [get_property $cell ref_name]
    }
  }
  # data delay from the launching clock pin, clock to output included
  set launch_arrival $start_arrival
  if {$start_cell ne "port"} {
    set launch_pins {}
    foreach name {CLK A_CLK GATE_N GATE smp_clk} {
      set pin [get_pins -quiet [get_full_name [$start_pin instance]]/$name]
      if {[llength $pin]} {
        set launch_pins $pin
        break
      }
    }
    if {![llength $launch_pins]} {
      error "no clock pin on the instance of [get_full_name $start_pin]"
    }
    set launch_arrival [expr {[$launch_pins arrival rise max] * 1e9}]
  }
  set start_arrival $launch_arrival

  # clock arrival at the capturing pin
  set capture [get_property $path endpoint_clock_pin]
  if {$capture ne "" && $capture ne "NULL"} {
    set capture_latency [ns [$capture arrival rise max]]
  } else {
    set capture_latency -
  }
  puts $channel [join [list [format %.3f [get_property $path slack]] \
    [get_full_name $start_pin] $start_cell [get_full_name $end_pin] $end_cell \
    [format %.3f [expr {$end_arrival - $start_arrival}]] \
    [format %.3f $start_arrival] $capture_latency $forced_class] "\t"]
}
close $channel
puts "paths [llength $paths] period $period mode $mode level $level worst [format %.3f [get_property [lindex $paths 0] slack]]"
