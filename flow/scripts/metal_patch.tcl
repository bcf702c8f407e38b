set started [clock milliseconds]
set stage patch
set report [open $::env(PATCH_REPORT) w]
source [file dirname [info script]]/routed_edit.tcl

read_corners
read_routed $::env(PATCH_SOURCE) $::env(PATCH_SDC)
source $::env(PATCH_PINS)

set first_cells [cell_state]
set first_wires [wire_shapes]
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# rewire: each listed pin leaves its net, tie or not, and joins the new one
set touched {}
set created 0
foreach {pin name} $patch_pins {
  lassign [split $pin /] inst_name term_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    stop "no instance $inst_name"
  }
  set iterm [$inst findITerm $term_name]
  if {$iterm eq "NULL"} {
    stop "no pin $pin"
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    incr created
  }
  # dont_touch, which keeps repair off the spares, is lifted for the edit
  set old [$iterm getNet]
  set keep [list [$inst isDoNotTouch] [$net isDoNotTouch]]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  if {$old ne "NULL"} {
    if {[$old getName] eq [$net getName]} {
      stop "$pin is on $name already"
    }
    dict set touched [$old getName] 1
    set old_keep [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_keep
  }
  $iterm connect $net
  $inst setDoNotTouch [lindex $keep 0]
  $net setDoNotTouch [lindex $keep 1]
  dict set touched [$net getName] 1
  note "pin $pin: [expr {$old eq "NULL" ? "open" : [$old getName]}] -> $name"
}
note "patch: [expr {[llength $patch_pins] / 2}] pins rewired, $created nets created, [dict size $touched] nets touched"

# Every driven net keeps one driver, and only a tie may be left without a load.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  if {$drivers != 1 && ![llength [$net getBTerms]]} {
    stop "$name has $drivers drivers"
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      stop "$name has no load left"
    }
    note "patch: tie net $name has no load left"
  }
}

# Wires stay: the router extends the nets that gained a pin and trims those
# that lost one. The layer hook keeps the patch on the layers it names.
set ::patch_touched [dict keys $touched]
source $::env(PATCH_ROUTING_HOOK)
global_route -end_incremental

route_detail patch
check_open_nets
set antennas [check_antennas]
if {$antennas > 0} {
  stop "$antennas antenna violations"
}

# cells must not change, fill included, only wires
set last_cells [cell_state]
if {$last_cells ne $first_cells} {
  dict for {name now} $last_cells {
    if {![dict exists $first_cells $name] || [dict get $first_cells $name] ne $now} {
      note "changed cell $name"
    }
  }
  stop "cells were added, moved or resized"
}
set rerouted {}
dict for {name shapes} [wire_shapes] {
  if {[dict exists $first_wires $name] && [dict get $first_wires $name] eq $shapes} continue
  lappend rerouted $name
}
foreach name $rerouted {
  note "rerouted $name[expr {[dict exists $touched $name] ? "" : " (not touched by the patch)"}]"
}
note "patch: [llength $rerouted] nets rerouted, [dict size $touched] touched"

# slack of the patched paths at each corner
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
foreach corner $::env(CORNERS) {
  foreach side {max min} {
    set worst [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1]
    note [format "patch slack %-4s %-3s design %7.3f" $corner $side [get_property [lindex $worst 0] slack]]
    foreach pin $::env(PATCH_ENDPOINTS) {
      set path [find_timing_paths -path_delay $side -scenes $corner -to [get_pins $pin] -group_path_count 1]
      if {![llength $path]} {
        note [format "patch slack %-4s %-3s    none to %s" $corner $side $pin]
        continue
      }
      note [format "patch slack %-4s %-3s %7.3f to %s" $corner $side [get_property [lindex $path 0] slack] $pin]
    }
  }
}

write_db $::env(PATCH_OUTPUT)
note [format "patch: %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
close $report
