source [file dirname [info script]]/../flow/scripts/libraries.tcl
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set partitions {u_quad0 u_quad1 u_quad2 u_quad3}
set label "$mode $corner"

proc need_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    error "cannot read $path"
  }
  return $path
}

# worst setup and hold path among paths, as "setup SLACK PIN, hold SLACK PIN"
proc worst_paths {selection far} {
  set ends {}
  foreach {check side} {setup max hold min} {
    set paths [find_timing_paths {*}$selection -path_delay $side -group_path_count 1 -sort_by_slack]
    if {[llength $paths]} {
      set path [lindex $paths 0]
      lappend ends [format "%s %.3f %s" $check [get_property $path slack] [get_full_name [get_property $path $far]]]
    } else {
      lappend ends "$check none"
    }
  }
  join $ends {, }
}

proc run {} {
  global mode corner partitions label

  # corner files
  set spef_name [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
  read_libraries $corner

  # both levels flat, each partition with its own parasitics
  read_verilog [need_file $::env(FLAT_TOP_NETLIST)]
  read_verilog [need_file $::env(FLAT_QUAD_NETLIST)]
  link_design chirripo_pae
  read_spef [need_file $::env(FLAT_TOP_SPEF_DIR)/$spef_name.spef]
  foreach partition $partitions {
    read_spef -path $partition [need_file $::env(FLAT_QUAD_SPEF_DIR)/$spef_name.spef]
  }

  set ::clock_tree_built 1
  set ::SIGNOFF_ROLE [dict get {slow slow typ typical fast fast} $corner]
  read_sdc [need_file constraints/chirripo_pae_$mode.sdc]
  set_propagated_clock [all_clocks]

  # partition port groups of the budget, through the pins of all four partitions
  set groups 0
  set budget [open [need_file $::env(FLAT_BUDGET)]]
  foreach line [split [read $budget] \n] {
    lassign [split $line \t] kind direction side delay ports
    if {$kind ne "delay" || $side ne "max"} continue
    set pins {}
    foreach partition $partitions {
      foreach port $ports {
        set found [get_pins -quiet $partition/$port]
        if {![llength $found]} {
          error "no pin $partition/$port"
        }
        lappend pins {*}$found
      }
    }
    set far [expr {$direction eq "input" ? "endpoint" : "startpoint"}]
    puts "partition $label $direction {$ports} [worst_paths [list -through $pins] $far]"
    incr groups
  }
  close $budget
  if {!$groups} {
    error "no port groups in $::env(FLAT_BUDGET)"
  }

  # the block's own ports, by bus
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
    if {$direction eq "input"} {
      set selection [list -from [dict get $buses $key]]
      set far endpoint
    } else {
      set selection [list -to [dict get $buses $key]]
      set far startpoint
    }
    puts "port chirripo_pae $label $bus $direction [worst_paths $selection $far]"
  }
}

if {[catch {run} message]} {
  puts "FAIL flat ports $label: $message"
  exit 1
}
puts "PASS flat ports $label"
