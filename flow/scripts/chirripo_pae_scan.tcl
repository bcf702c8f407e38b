# Eight chains, stitched by place after global placement. Chain j runs from
# scan_in[j] through chain j mod 2 of partition j / 2, which ends in its own
# lockup latch, then through one eighth of the top's scan flops to
# scan_out[j]. The partition's scan inputs stay wired to the block's ports as
# in the RTL, so that equivalence sees the partitions' inputs unchanged. The
# top's flops are split by height into eight equal groups, the southmost for
# chain 0, so that each group lies in the spine beside the partition that its
# chain leaves. Each group is walked as a serpentine of horizontal stripes
# from north to south, starting beside the partition's west edge. The
# partition chains are equal, so the block chains are too.
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8
set flops_per_stripe 40

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc has_reader {net} {
  if {[llength [$net getBTerms]]} { return 1 }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return 1 }
  }
  return 0
}

# removes the tie cells and buffers that drove a constant scan output
proc remove_unread {net} {
  if {[has_reader $net]} return
  set driver [driver_of $net]
  odb::dbNet_destroy $net
  if {$driver eq "NULL"} return
  set inst [$driver getInst]
  if {![string match sg13g2_tie* [[$inst getMaster] getName]] && ![string match sg13g2_buf_* [[$inst getMaster] getName]]} return
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  foreach input $inputs { remove_unread $input }
}

proc output_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# partitions, south to north
set quads {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pae_quad"} { lappend quads [list [$inst getName] $inst] }
}
set quads [lmap entry [lsort -dictionary -index 0 $quads] { lindex $entry 1 }]

# top scan flops by height
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    lassign [centre $inst] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 2 $flops]
set per_chain [expr {int(ceil([llength $flops] / double($chain_count)))}]

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set quad [lindex $quads [expr {$chain / 2}]]
  set quad_pin [expr {$chain % 2}]
  set members [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]

  # serpentine over stripes, south to north
  set order {}
  set stripe 0
  for {set first 0} {$first < [llength $members]} {incr first $flops_per_stripe} {
    set row [lrange $members $first [expr {$first + $flops_per_stripe - 1}]]
    if {$stripe % 2 == 0} {
      lappend order {*}[lsort -integer -index 1 $row]
    } else {
      lappend order {*}[lsort -integer -decreasing -index 1 $row]
    }
    incr stripe
  }

  # the partition's chain feeds the top's flops
  set exit [$quad findITerm "scan_out\[$quad_pin\]"]
  set previous [output_net $block $exit "[$quad getName]_scan_out_$quad_pin"]
  foreach member [lreverse $order] {
    set inst [lindex $member 0]
    [$inst findITerm SCD] connect $previous
    set previous [output_net $block [$inst findITerm Q] "[$inst getName]_scan_q"]
  }

  # the RTL ties scan_out low; the chain's last flop takes the port over
  set port [$block findBTerm "scan_out\[$chain\]"]
  set constant [$port getNet]
  if {$constant ne "NULL"} {
    $port disconnect
    remove_unread $constant
  }
  set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
  $port connect $port_net
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "scan_out_buffer_$chain"]
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $port_net

  puts "scan chain $chain: [$quad getName] chain $quad_pin, then [llength $order] top flops"
}

# spare cells, which join no chain
source [file dirname [info script]]/spare_cells.tcl
