source [file dirname [info script]]/../flow/scripts/libraries.tcl
set design $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set sdc $::env(DESIGN_SDC)
set label "$design $mode $corner"

proc need_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    error "cannot read $path"
  }
  return $path
}

proc ns {seconds} {
  format %.3f [expr {$seconds * 1e9}]
}

proc run {} {
  global design corner mode sdc label

  # the set's own views
  read_libraries $corner
  if {[info exists ::env(BLOCK_VIEWS)]} {
    foreach view $::env(BLOCK_VIEWS) {
      read_liberty [need_file ${view}_$corner.lib]
    }
  }
  read_verilog [need_file $::env(DESIGN_NETLIST)]
  link_design $design
  read_spef [need_file $::env(DESIGN_SPEF)]

  # The SDC must read without an error, a warning or a name that matches
  # nothing. The timer reports an unmatched name only as a warning.
  sta::redirect_string_begin
  set status [catch {read_sdc [need_file $sdc]} message]
  set text [sta::redirect_string_end]
  set faults {}
  if {$status} {
    lappend faults $message
  }
  foreach line [split $text \n] {
    if {[regexp -nocase {warning|error} $line]} {
      lappend faults [string trim $line]
    }
  }
  foreach fault $faults {
    puts "MISS sdc $label: $fault"
  }
  if {[llength $faults]} {
    return 0
  }
  puts "sdc $label: [file tail $sdc] read clean"

  # slack
  foreach {check side} {setup max hold min} {
    set worst [sta::worst_slack_cmd $side]
    if {![string is double -strict $worst] || abs($worst) > 1e-6} {
      error "no $check paths timed"
    }
    puts [format "slack %s %s wns %s tns %s" $label $check [ns $worst] [ns [sta::total_negative_slack_cmd $side]]]
    foreach path [find_timing_paths -path_delay $side -group_path_count 3] {
      puts [format "  %.3f %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
  }

  # worst paths from each input bus and to each output bus
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set buses [dict create]
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    regsub {\[\d+\]$} $name {} bus
    dict lappend buses [list $bus [get_property $port direction]] $port
  }
  foreach key [lsort -index 0 [dict keys $buses]] {
    lassign $key bus direction
    set ports [dict get $buses $key]
    set ends {}
    foreach {check side} {setup max hold min} {
      if {$direction eq "input"} {
        set paths [find_timing_paths -from $ports -path_delay $side -group_path_count 1 -sort_by_slack]
        set far endpoint
      } else {
        set paths [find_timing_paths -to $ports -path_delay $side -group_path_count 1 -sort_by_slack]
        set far startpoint
      }
      if {[llength $paths]} {
        set path [lindex $paths 0]
        lappend ends [format "%s %.3f %s" $check [get_property $path slack] [get_full_name [get_property $path $far]]]
      } else {
        lappend ends "$check none"
      }
    }
    puts "port $label $bus $direction [join $ends {, }]"
  }
  return 1
}

if {[catch {run} clean]} {
  puts "FAIL readback $label: $clean"
  exit 1
}
if {!$clean} {
  puts "FAIL readback $label"
  exit 1
}
puts "PASS readback $label"
