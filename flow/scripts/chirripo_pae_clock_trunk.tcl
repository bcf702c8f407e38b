# Matched clock trunk. smp_clk enters at mid-height on the west edge and
# drives a root buffer there. The root feeds a middle buffer on the trunk
# line beside the partitions, which feeds a north and a south buffer halfway
# to the outer partitions, and each of these feeds the drivers of two
# partition clock pins. Every branch has the same cells and the same length,
# so the four pins see one arrival at every corner. The spine's register tree,
# built before this by the tree builder, hangs off the root behind a chain of
# buffers that brings its mean arrival to that of the partitions' own
# registers, the partition pin arrival plus the partition's mean insertion
# delay from its Liberty view.
set block [ord::get_db_block]
set db [ord::get_db]

proc dbu {value} {
  expr {round($value * [[ord::get_db_block] getDefUnits])}
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each cell of the trunk is fixed on the row site at its place, because the
# legalizer would otherwise carry it out of the regions, far off its line.
proc place_on_row {inst x y} {
  set width [[$inst getMaster] getWidth]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax] || $x < [$box xMin] || $x + $width > [$box xMax]} continue
    set site [[$row getSite] getWidth]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}] [$box yMin]
    $inst setPlacementStatus FIRM
    return
  }
  utl::error FLW 520 "no row for [$inst getName] at $x $y"
}

proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  place_on_row $inst [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $output
}

source [file join [file dirname [info script]] chirripo_pae_insertion.tcl]

# the partition's views among the corner's Liberty files
proc partition_views {corner} {
  set files {}
  foreach key [list [string toupper $corner]_LIB_FILES ADDITIONAL_[string toupper $corner]_LIBS] {
    if {[info exists ::env($key)]} { lappend files {*}$::env($key) }
  }
  lsearch -all -inline [lsort -unique $files] *pae_quad*
}

# The partition's registers are taken to sit, on average, midway between its
# shortest and longest clock tree paths.
proc partition_mean_insertion {corner slew} {
  set views [partition_views $corner]
  expr {([partition_insertion $views min_clock_tree_path $slew] + [partition_insertion $views max_clock_tree_path $slew]) / 2}
}

# partitions, south to north
set quads {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pae_quad"} { lappend quads [list [$inst getName] $inst] }
}
set quads [lmap entry [lsort -dictionary -index 0 $quads] { lindex $entry 1 }]
set quad_pins [lmap quad $quads { $quad findITerm smp_clk }]

# trunk line, a few sites west of the partitions
set port [$block findBTerm smp_clk]
set clock_net [$port getNet]
lassign [centre [[lindex [$port getBPins] 0] getBBox]] port_x port_y
set quad_west [[[lindex $quads 0] getBBox] xMin]
set trunk_x [expr {$quad_west - [dbu $::env(CLOCK_TRUNK_OFFSET)]}]
set quad_y [lmap quad $quads { lindex [centre [[$quad findITerm smp_clk] getBBox]] 1 }]
lassign $quad_y y0 y1 y2 y3
set middle_y [expr {($y1 + $y2) / 2}]
set south_y [expr {($y0 + $y1) / 2}]
set north_y [expr {($y2 + $y3) / 2}]
set core [$block getCoreArea]
set root_x [expr {[$core xMin] + [dbu 12]}]

# the tree builder's root stays on the root buffer's net
set tree_loads {}
foreach iterm [$clock_net getITerms] { lappend tree_loads $iterm }

set root_net [clock_buffer clock_trunk_root $::env(CLOCK_TRUNK_CELL) $root_x $port_y $clock_net]
foreach iterm $tree_loads {
  $iterm disconnect
  $iterm connect $root_net
}
set middle_net [clock_buffer clock_trunk_middle $::env(CLOCK_TRUNK_CELL) $trunk_x $middle_y $root_net]
set branch_nets [list \
  [clock_buffer clock_trunk_south $::env(CLOCK_TRUNK_CELL) $trunk_x $south_y $middle_net] \
  [clock_buffer clock_trunk_north $::env(CLOCK_TRUNK_CELL) $trunk_x $north_y $middle_net]]
set leaf_x [expr {$quad_west - [dbu 8]}]
foreach quad $quads pin $quad_pins y $quad_y index {0 1 2 3} {
  set net [clock_buffer clock_trunk_quad$index $::env(CLOCK_LEAF_CELL) $leaf_x $y [lindex $branch_nets [expr {$index / 2}]]]
  $pin connect $net
}

# delay stages go in front of the given loads, beside the root; the flow
# sources this file inside a procedure, so the procedure's state is global
set ::clock_delay_count 0
set ::clock_delay_origin [list $root_x [expr {$port_y + [dbu 4]}] $root_net]
proc delay_stage {loads} {
  lassign $::clock_delay_origin x y root_net
  set name clock_delay_$::clock_delay_count
  set net [clock_buffer $name $::env(CLOCK_DELAY_CELL) [expr {$x + [dbu [expr {6 * ($::clock_delay_count + 1)}]]}] $y $root_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  incr ::clock_delay_count
  [[ord::get_db_block] findInst $name] findITerm A
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
detailed_placement

# port budgets count from the mean arrival, known only with the tree in place
set ::clock_tree_built 1
read_sdc $::env(CHIRRIPO_PAE_FUNC_SDC)
set_propagated_clock [all_clocks]

proc register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property [$pin instance] ref_name] eq "pae_quad"} continue
    lappend pins $pin
  }
  return $pins
}

proc mean_late_arrival {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
  expr {$sum / [llength $pins]}
}

# Balance at the slow corner, late arrivals. The stages go in front of the
# register tree while it is early, or in front of the trunk's middle buffer
# while the partitions are, on one side only, until the gap is under the
# tolerance or changes sign.
set register_pins [register_clock_pins]
set quad_sta_pins [lmap quad $quads { get_pins [$quad getName]/smp_clk }]
set register_front $tree_loads
set trunk_front [list [[$block findInst clock_trunk_middle] findITerm A]]
set side 0
for {set round 0} {$round < $::env(CLOCK_DELAY_LIMIT)} {incr round} {
  estimate_parasitics -placement
  set slew [get_property [lindex $quad_sta_pins 0] slew_max]
  set target [expr {[mean_late_arrival $quad_sta_pins] + 1.05 * [partition_mean_insertion slow $slew]}]
  set registers [mean_late_arrival $register_pins]
  set gap [expr {$target - $registers}]
  puts [format "delay round %d: partition registers %.3f ns, spine registers %.3f ns" $round $target $registers]
  if {abs($gap) < $::env(CLOCK_DELAY_TOLERANCE)} break
  if {$side == 0} {
    set side [expr {$gap > 0 ? 1 : -1}]
  } elseif {$gap * $side < 0} {
    break
  }
  if {$side > 0} {
    set register_front [list [delay_stage $register_front]]
  } else {
    set trunk_front [list [delay_stage $trunk_front]]
  }
}
detailed_placement

# the trunk and the delay chain stay as built
set trunk_cells [get_cells {clock_trunk_* clock_delay_*}]
set_dont_touch $trunk_cells
set_dont_touch [get_nets {clock_trunk_*_out clock_delay_*_out}]

# the SDC again, now that the mean arrival has moved
read_sdc $::env(CHIRRIPO_PAE_FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# report
foreach scene {slow fast} {
  foreach pin $quad_sta_pins {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    regexp {\(smp_clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late
    puts [format "partition %s %s: smp_clk arrival %s to %s ns" [get_full_name $pin] $scene $early $late]
  }
}
set slew [get_property [lindex $quad_sta_pins 0] slew_max]
puts [format "partition insertion slow: %.3f to %.3f ns at a clock slew of %.3f ns" \
  [partition_insertion [partition_views slow] min_clock_tree_path $slew] \
  [partition_insertion [partition_views slow] max_clock_tree_path $slew] $slew]
puts [format "registers: %d clock pins, mean late arrival %.3f ns, %d delay stages" [llength $register_pins] [mean_late_arrival $register_pins] $::clock_delay_count]
report_clock_latency -scene slow
report_clock_latency -scene fast
