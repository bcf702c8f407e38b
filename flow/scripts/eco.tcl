set started [clock milliseconds]
set stage eco
set report [open $::env(ECO_REPORT) w]
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set rounds $::env(ECO_ROUNDS)
source [file dirname [info script]]/routed_edit.tcl

read_corners
read_routed $::env(ECO_SOURCE) $::env(ECO_SDC)
set_dont_use $::env(DONT_USE_CELLS)

proc extract {} {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
}

# the worst slack, the total negative slack and the endpoints under the
# margin, which count as misses, for each corner and side
proc slack_summary {label} {
  set misses 0
  foreach corner $::env(CORNERS) {
    set row [list $label $corner]
    foreach side {max min} margin [list $::setup_margin $::hold_margin] {
      set worst [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1]
      if {![llength $worst]} {
        stop "no $side path at the $corner corner"
      }
      set ends [find_timing_paths -path_delay $side -scenes $corner -slack_max $margin \
        -group_path_count 1000000 -endpoint_path_count 1]
      set total 0.0
      set count 0
      foreach end $ends {
        set slack [get_property $end slack]
        if {$slack >= $margin} continue
        incr count
        if {$slack < 0} {
          set total [expr {$total + $slack}]
        }
      }
      lappend row [format %.3f [get_property [lindex $worst 0] slack]] [format %.3f $total] $count
      incr misses $count
    }
    note [format "%-7s %-5s %9s %9s %6s %9s %9s %6s" {*}$row]
  }
  set electrical [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
  note [format "%-7s slew %d, capacitance %d, fanout %d over the limits" $label {*}$electrical]
  expr {$misses + [tcl::mathop::+ {*}$electrical]}
}

# the pins of each signal net
proc net_pins {} {
  set nets {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

# Antenna repair keeps every net ANTENNA_RATIO_MARGIN percent below its
# limits. The router's own check writes each net's ratios and limits, and the
# margin check (ANTENNA_MARGIN_CHECK) counts the nets still above that share.
proc antenna_count {label} {
  check_antennas -verbose -report_file $::env(ECO_ANTENNA_REPORT)
  set summary [exec python3 $::env(ANTENNA_MARGIN_CHECK) --summary \
    --margin $::env(ANTENNA_RATIO_MARGIN) $::env(ECO_ANTENNA_REPORT)]
  if {![regexp {worst ([0-9.]+)% of its limit: (\S+)} $summary -> worst net]
      || ![regexp {nets above [0-9]+% of their limit: ([0-9]+)} $summary -> over]} {
    stop "antenna margin check unread: $summary"
  }
  note [format "%-7s antenna worst %s%% of its limit (%s), %d nets above %d%%" \
    $label $worst $net $over [expr {100 - $::env(ANTENNA_RATIO_MARGIN)}]]
  return $over
}

proc antenna_cells {} {
  set count 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(ECO_ANTENNA_CELL)} {
      incr count
    }
  }
  return $count
}

# repair and route again until no net is above the margin; returns the rounds
proc antenna_repair {label over} {
  set round 0
  while {$over > 0 && $round < $::env(ANTENNA_ROUNDS)} {
    incr round
    set diodes [antenna_cells]
    repair_antennas $::env(ECO_ANTENNA_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
    note "$label round $round: [expr {[antenna_cells] - $diodes}] diodes added"
    route_detail "$label round $round"
    set over [antenna_count "$label $round"]
  }
  if {$over > 0} {
    stop "$over nets above the antenna margin after $round rounds"
  }
  return $round
}

extract
note [format "%-7s %-5s %9s %9s %6s %9s %9s %6s" "" corner "setup ns" "tns ns" misses "hold ns" "tns ns" misses]
set misses [slack_summary before]
set over [antenna_count before]
set first_diodes [antenna_cells]

if {$misses == 0 && $over == 0} {
  note "eco: no miss and no net above the antenna margin, the database is passed on unchanged"
  file copy -force $::env(ECO_SOURCE) $::env(ECO_OUTPUT)
  # The copy keeps the source's time to the second only, which would leave it
  # older than its source and make the stage run again on every make.
  exec touch $::env(ECO_OUTPUT)
  note [format "eco: %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
  close $report
  exit
}

# Fill cells come out before any cell is sized or added, and go back once
# the nets are routed again.
remove_fillers
set first_cells [cell_state 1]
set first_wires [wire_shapes]
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] route_adjustments.tcl]

# antennas first, so that the rounds time the diodes' load
if {$over > 0 && [antenna_repair antenna $over] > 0} {
  extract
  set misses [slack_summary antenna]
}

for {set round 1} {$round <= $rounds && $misses > 0} {incr round} {
  set cells [cell_state 1]
  set pins [net_pins]
  global_route -start_incremental

  # electrical limits, then setup by sizing alone, then with buffers, then hold
  repair_design
  repair_timing -setup -setup_margin $setup_margin -sequence size -skip_last_gasp
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_remap \
    -skip_last_gasp -skip_cell_moves -skip_placing_again
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -hold_missed_only \
    -skip_cell_moves -skip_placing_again

  # Only new, resized or moved cells may move in legalization, so the others
  # are locked for it.
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells [$inst getName]] || [dict get $cells [$inst getName]] ne $now} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # nets whose pins changed or moved lose their wires
  set touched {}
  dict for {name now} [net_pins] {
    if {![dict exists $pins $name] || [dict get $pins $name] ne $now} {
      dict set touched $name 1
    }
  }
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set touched [$net getName] 1
    }
  }
  set cleared 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  note "round $round: [llength $changed] cells new, sized or moved, [dict size $touched] nets touched, $cleared wires removed"
  global_route -end_incremental

  route_detail "round $round"

  extract
  set misses [slack_summary "round $round"]
}

# The rounds' new routes are held to the same margin.
if {$round > 1} {
  set over [antenna_count rounds]
  if {$over > 0 && [antenna_repair again $over] > 0} {
    extract
    set misses [slack_summary again]
  }
}
note "eco: [expr {[antenna_cells] - $first_diodes}] antenna diodes added"

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

check_open_nets
set antennas [check_antennas]
if {$antennas > 0} {
  stop "$antennas antenna violations"
}

# changes against the routed database
set last_cells [cell_state 1]
set resized 0
set added 0
set removed 0
set moved 0
dict for {name now} $last_cells {
  lassign $now master x y orient
  if {![dict exists $first_cells $name]} {
    note "inserted $name $master"
    incr added
    continue
  }
  lassign [dict get $first_cells $name] old_master old_x old_y old_orient
  if {$old_master ne $master} {
    note "sized $name $old_master -> $master"
    incr resized
  } elseif {[list $old_x $old_y $old_orient] ne [list $x $y $orient]} {
    note "moved $name"
    incr moved
  }
}
dict for {name then} $first_cells {
  if {![dict exists $last_cells $name]} {
    note "removed $name [lindex $then 0]"
    incr removed
  }
}
set rerouted 0
set clock_nets 0
dict for {name shapes} [wire_shapes] {
  if {[dict exists $first_wires $name] && [dict get $first_wires $name] eq $shapes} continue
  note "rerouted $name"
  incr rerouted
  if {[[$block findNet $name] getSigType] eq "CLOCK"} {
    incr clock_nets
  }
}
note "eco: $resized cells sized, $added inserted, $removed removed, $moved moved, $rerouted nets rerouted ($clock_nets clock)"

if {$misses > 0} {
  stop "$misses misses left after $rounds rounds"
}
write_db $::env(ECO_OUTPUT)
note [format "eco: %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
close $report
