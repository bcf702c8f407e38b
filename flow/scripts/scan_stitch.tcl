set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 2
set flops_per_stripe 120

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_of {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc has_reader {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

# removes the tie cells and port buffers that drove a constant scan output
proc remove_unread {net} {
  if {[has_reader $net]} {
    return
  }
  set driver [driver_of $net]
  odb::dbNet_destroy $net
  if {$driver eq "NULL"} {
    return
  }
  set inst [$driver getInst]
  if {![string match sg13g2_tie* [[$inst getMaster] getName]] && ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach input $inputs {
    remove_unread $input
  }
}

proc place_beside {inst location} {
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}

# scan flops by height: the south half for chain 0, the north half for chain 1
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    lassign [centre $inst] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 2 $flops]
set total [llength $flops]
set half [expr {($total + 1) / 2}]
set halves [list [lreverse [lrange $flops 0 $half-1]] [lrange $flops $half end]]

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $halves $chain]

  # Each half is cut into an even number of stripes of equal count and walked
  # as a serpentine from the middle of the partition outwards, west to east and
  # back, so that both ends of the chain lie at the west edge by its scan pins.
  set stripes [expr {max(2, 2 * round([llength $members] / (2.0 * $flops_per_stripe)))}]
  set per_stripe [expr {int(ceil([llength $members] / double($stripes)))}]
  set order {}
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set row [lrange $members [expr {$stripe * $per_stripe}] [expr {($stripe + 1) * $per_stripe - 1}]]
    if {$stripe % 2 == 0} {
      lappend order {*}[lsort -integer -index 1 $row]
    } else {
      lappend order {*}[lsort -integer -decreasing -index 1 $row]
    }
  }

  # port buffers, as the flow gives every other port
  set first [lindex $order 0 0]
  set input_buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "scan_in_buffer_$chain"]
  place_beside $input_buffer [$first getLocation]
  [$input_buffer findITerm A] connect [port_net $block "scan_in\[$chain\]"]
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$input_buffer findITerm X] connect $previous

  foreach entry $order {
    set inst [lindex $entry 0]
    [$inst findITerm SCD] connect $previous
    set previous [net_of $block [$inst findITerm Q] "[$inst getName]_scan_q"]
  }
  set last [lindex $order end 0]

  # A lockup latch, open while the clock is low, ends the chain, so that the
  # next chain outside the partition may be clocked later. Its reset is held
  # off by the last flop's own tie.
  set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] "scan_lockup_$chain"]
  place_beside $latch [$last getLocation]
  [$latch findITerm D] connect $previous
  [$latch findITerm GATE_N] connect [[$last findITerm CLK] getNet]
  set reset_net [[$last findITerm RESET_B] getNet]
  set tied 0
  if {$reset_net ne "NULL"} {
    set reset_driver [driver_of $reset_net]
    set tied [expr {$reset_driver ne "NULL" && [[[$reset_driver getInst] getMaster] getName] eq "sg13g2_tiehi"}]
  }
  if {!$tied} {
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "scan_tie_$chain"]
    place_beside $tie [$last getLocation]
    set reset_net [odb::dbNet_create $block "scan_tie_$chain"]
    [$tie findITerm L_HI] connect $reset_net
  }
  [$latch findITerm RESET_B] connect $reset_net

  # the RTL ties scan_out low; the chain takes the port over
  set port [$block findBTerm "scan_out\[$chain\]"]
  set constant [$port getNet]
  if {$constant ne "NULL"} {
    $port disconnect
    remove_unread $constant
  }
  set output_buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "scan_out_buffer_$chain"]
  place_beside $output_buffer [$last getLocation]
  set latched [odb::dbNet_create $block "scan_lockup_q_$chain"]
  [$latch findITerm Q] connect $latched
  [$output_buffer findITerm A] connect $latched
  [$output_buffer findITerm X] connect [port_net $block "scan_out\[$chain\]"]

  puts "scan chain $chain: [llength $order] flops in $stripes stripes, from [[lindex $order 0 0] getName] to [$last getName]"
}

# the buffers, latches and ties above join the supplies
global_connect

# every test enable traces back to scan_en through buffers and inverter pairs
set scan_enable [[$block findBTerm scan_en] getNet]
set stray {}
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL"} {
    continue
  }
  set net [$enable getNet]
  set inversions 0
  while {$net ne "NULL" && $net ne $scan_enable} {
    set driver [driver_of $net]
    set kind [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
    if {[string match sg13g2_inv_* $kind]} {
      incr inversions
    } elseif {![string match sg13g2_buf_* $kind]} {
      set net NULL
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$net eq "NULL" || $inversions % 2} {
    lappend stray [$inst getName]
  }
}
if {[llength $stray]} {
  error "test enables not driven from scan_en: [lrange $stray 0 9]"
}

# spare cells, which join no chain
source [file dirname [info script]]/spare_cells.tcl
