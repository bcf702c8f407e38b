read_db $::env(DESIGN_ODB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set misses {}

proc check {name pass figure faults} {
  puts [format "%-22s %-5s %s" $name [expr {$pass ? "pass" : "MISS"}] $figure]
  foreach fault [lrange $faults 0 9] {
    puts "    $fault"
  }
  if {[llength $faults] > 10} {
    puts "    and [expr {[llength $faults] - 10}] more"
  }
  if {!$pass} {
    lappend ::misses $name
  }
}

proc um {value} {
  format %.2f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc plain {inst} {
  string map {\\ {}} [$inst getName]
}

proc setting {text name} {
  if {![regexp -line "^export $name\\s*=\\s*(.*)$" $text -> value]} {
    error "the flow sets no $name"
  }
  string trim $value
}

set stream [open $::env(LAYOUT_CONFIG)]
set config [read $stream]
close $stream

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# utilization: cells and memories over the core
set target 52.0
set tolerance 2.0
set area 0
foreach inst [concat $cells $macros] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match *decap* [$master getName]]} {
    continue
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
check utilization [expr {abs($utilization - $target) <= $tolerance}] \
  [format "%.1f%% (%.0f +/- %.0f)" $utilization $target $tolerance] {}

# keep-out halos around the memories
lassign [setting $config MACRO_PLACE_HALO] halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
set intruders {}
foreach macro $macros {
  set box [$macro getBBox]
  set left [expr {[$box xMin] - $halo_x}]
  set right [expr {[$box xMax] + $halo_x}]
  set bottom [expr {[$box yMin] - $halo_y}]
  set top [expr {[$box yMax] + $halo_y}]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMin] < $right && [$cell_box xMax] > $left && [$cell_box yMin] < $top && [$cell_box yMax] > $bottom} {
      lappend intruders "[plain $cell] in the halo of [plain $macro]"
    }
  }
}
check halos [expr {![llength $intruders]}] \
  "[llength $intruders] cells within [um $halo_x] x [um $halo_y] um of [llength $macros] memories" $intruders

# memories: north pair R0, south pair MX, each pair flush with the east edge
set macro_faults {}
if {[llength $macros] != 4} {
  lappend macro_faults "[llength $macros] memories, not 4"
}
foreach {edge orientation} {north R0 south MX} {
  set pair {}
  foreach macro $macros {
    set box [$macro getBBox]
    if {($edge eq "north" && [$box yMax] == [$core yMax]) || ($edge eq "south" && [$box yMin] == [$core yMin])} {
      lappend pair $macro
    }
  }
  if {[llength $pair] != 2} {
    lappend macro_faults "[llength $pair] memories on the $edge edge, not 2"
    continue
  }
  set east 0
  foreach macro $pair {
    set east [expr {max($east, [[$macro getBBox] xMax])}]
    if {[$macro getOrient] ne $orientation} {
      lappend macro_faults "[plain $macro] on the $edge edge is [$macro getOrient], not $orientation"
    }
  }
  if {$east != [$core xMax]} {
    lappend macro_faults "the $edge pair ends [um [expr {[$core xMax] - $east}]] um short of the east edge"
  }
}
check memories [expr {![llength $macro_faults]}] "[llength $macros] placed" $macro_faults

# pin sides: outputs to the combiner east, between the memory pairs, all else west
set band_bottom [$core yMin]
set band_top [$core yMax]
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box yMin] == [$core yMin]} {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  } else {
    set band_top [expr {min($band_top, [$box yMin])}]
  }
}
set pin_faults {}
set sides {west 0 east 0}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } else {
    set side elsewhere
  }
  set wanted [expr {[regexp {^out_[iq]\[} $name] ? "east" : "west"}]
  if {$side ne $wanted} {
    lappend pin_faults "$name lies $side, not $wanted"
  } elseif {$side eq "east" && ([$box yMin] < $band_bottom || [$box yMax] > $band_top)} {
    lappend pin_faults "$name lies beside a memory"
  } else {
    dict incr sides $side
  }
}
check "pin sides" [expr {![llength $pin_faults]}] \
  "[dict get $sides west] west, [dict get $sides east] east" $pin_faults

# scan chains, traced from each scan_in through the flops' scan inputs
proc is_flop {inst} {
  string match sg13g2_*df* [[$inst getMaster] getName]
}

proc is_buffer {inst} {
  regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
  regexp {^sg13g2_inv_} [[$inst getMaster] getName]
}

# The scan input, lockup latch or port that a net feeds, through buffers and
# inverters; repair after the tree can split a flop's output with a pair of
# inverters. A link through an odd number of inverters is reported.
set ::inverted_links {}
proc scan_loads {net {inversions 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {([is_flop $inst] && $pin eq "SCD")
        || ([string match sg13g2_dl* [[$inst getMaster] getName]] && $pin eq "D")} {
      lappend found $inst
      if {$inversions % 2} {
        lappend ::inverted_links "[plain $inst] takes its scan input inverted"
      }
    } elseif {[is_buffer $inst] || [is_inverter $inst]} {
      set more [expr {$inversions + [is_inverter $inst]}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$output getNet] $more]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [$bterm getName]
    }
  }
  return $found
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set chain_faults {}
set lengths {}
set on_chain {}
set chain 0
while {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set length 0
  set net [$port getNet]
  set end ""
  while {$net ne "NULL"} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      lappend chain_faults "chain $chain forks or stops after $length flops"
      break
    }
    set load [lindex $loads 0]
    if {[string match scan_out* $load]} {
      set end $load
      break
    }
    if {[is_flop $load]} {
      if {[dict exists $on_chain [$load getName]]} {
        lappend chain_faults "chain $chain meets [plain $load] a second time"
        break
      }
      dict set on_chain [$load getName] $chain
      incr length
    }
    set net [output_net $load]
  }
  if {$end ne "scan_out\[$chain\]"} {
    lappend chain_faults "chain $chain from scan_in\[$chain\] ends at [expr {$end eq {} ? {no port} : $end}]"
  }
  lappend lengths $length
  incr chain
}
# A spare flop stays off the chains while its scan enable is tied low.
proc is_tied_spare {inst} {
  if {![string match spare_* [$inst getName]]} {
    return 0
  }
  set net [[$inst findITerm SCE] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tielo [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set flops 0
set spare_flops 0
foreach inst $cells {
  if {[is_flop $inst] && [is_tied_spare $inst]} {
    incr spare_flops
  } elseif {[is_flop $inst]} {
    incr flops
    if {![dict exists $on_chain [$inst getName]]} {
      lappend chain_faults "[plain $inst] is on no chain"
    }
  }
}
if {[llength $lengths] != 2} {
  lappend chain_faults "[llength $lengths] chains, not 2"
}
set spread 0.0
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] > 0} {
  set spread [expr {100.0 * ([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) / [tcl::mathfunc::max {*}$lengths]}]
}
if {$spread > 10.0} {
  lappend chain_faults [format "chains differ by %.1f%%, more than 10%%" $spread]
}
# inverted links first, so that a long list of other faults never hides them
set chain_faults [concat $::inverted_links $chain_faults]
check "scan chains" [expr {![llength $chain_faults]}] \
  [format "%s flops in chains of %s (%.1f%% apart), %s spare flops off them" $flops [join $lengths { and }] $spread $spare_flops] $chain_faults

# routing layers: the flow's settings, the pins and any wires
set top_layer Metal5
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set layer_faults {}
set max_layer [setting $config MAX_ROUTING_LAYER]
if {$max_layer ne $top_layer} {
  lappend layer_faults "MAX_ROUTING_LAYER is $max_layer"
}
set stream [open [string map [list {$(PROJECT_DIR)} [pwd]] [setting $config FASTROUTE_TCL]]]
set global_routing [read $stream]
close $stream
foreach line [regexp -all -inline -line {^set_routing_layers.*$} $global_routing] {
  foreach {option kind layers} [regexp -all -inline -- {-(signal|clock)\s+(\S+)} $line] {
    if {[lindex [split $layers -] end] ne $top_layer} {
      lappend layer_faults "global routing takes $kind nets to $layers"
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend layer_faults "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
set routed_nets 0
set high_nets {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [set wire [$net getWire]] eq "NULL"} {
    continue
  }
  incr routed_nets
  $decoder begin $wire
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$step == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
    } else {
      continue
    }
    if {[$layer getRoutingLevel] > $top_level} {
      lappend high_nets "[$net getName] on [$layer getName]"
      break
    }
  }
}
set layer_faults [concat $layer_faults $high_nets]
check "routing layers" [expr {![llength $layer_faults]}] \
  "up to $max_layer; $routed_nets routed nets read, [llength $high_nets] above $top_layer" $layer_faults

if {[llength $misses]} {
  puts "FAIL: [join $misses {, }]"
  exit 1
}
puts "PASS"
