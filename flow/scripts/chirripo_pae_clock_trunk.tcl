# Matched clock trunk. smp_clk enters at mid-height on the west edge and
# drives a root buffer there. The root feeds a middle buffer on the trunk
# line beside the partitions, which feeds a north and a south buffer halfway
# to the outer partitions, and each of these feeds the drivers of two
# partition clock pins. Every branch has the same cells and the same length,
# so the four pins see one arrival at every corner.
#
# The spine's register tree, built before this by the tree builder, hangs off
# the root behind a chain of delay cells that brings its mean arrival to that
# of the partitions' registers: the partition pin arrival plus the mean
# insertion delay of the partition's registers, measured on the routed
# partition. The reference memory hangs off the root on a branch of its own,
# with a chain that brings it level with the partitions' memories.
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

# mean insertion delays of the partition's registers and memories at the
# slow corner, from the clock report of the routed partition
proc partition_clock_figure {label} {
  set channel [open $::env(PARTITION_CLOCK_REPORT)]
  set text [read $channel]
  close $channel
  if {![regexp -line "^$label +\\d+ pins +min \\S+ +mean (\\S+)" $text -> mean]} {
    utl::error FLW 521 "no $label figure in $::env(PARTITION_CLOCK_REPORT)"
  }
  return $mean
}
set partition_register_insertion [partition_clock_figure registers]
set partition_memory_insertion [partition_clock_figure {SRAM clock pins}]

# The partition was timed with this arrival at its clock pin, the source
# latency of its budget at the slow corner.
set channel [open $::env(PARTITION_BUDGET_SDC)]
set budget_text [read $channel]
close $channel
if {![regexp {source_latency \[dict create slow ([0-9.]+)} $budget_text -> partition_pin_latency]} {
  utl::error FLW 522 "no slow source latency in $::env(PARTITION_BUDGET_SDC)"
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

# The register tree gets a driver of its own beside the root, so that the
# delay cells in front of it each drive one input.
set root_net [clock_buffer clock_trunk_root $::env(CLOCK_TRUNK_CELL) $root_x $port_y $clock_net]
set register_net [clock_buffer clock_trunk_registers $::env(CLOCK_TRUNK_CELL) [expr {$root_x + [dbu 12]}] \
  [expr {$port_y + [dbu 4]}] $root_net]
foreach iterm $tree_loads {
  $iterm disconnect
  $iterm connect $register_net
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

# The reference memory's branch: a driver beside the root, and the delay
# cells and the memory's own driver in the strip east of its clock pin, so
# that no weak cell drives the long wire north.
set memory [lindex [lmap inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} { set inst } else continue
}] 0]
set memory_pin [$memory findITerm A_CLK]
lassign [centre [$memory_pin getBBox]] memory_pin_x memory_y
set memory_x [expr {$memory_pin_x + [dbu [expr {$::env(SRAM_PIN_CLEARANCE) + 8}]]}]
set memory_drive [clock_buffer clock_memory_drive $::env(CLOCK_LEAF_CELL) [expr {$root_x + [dbu 6]}] [expr {$port_y - [dbu 4]}] $root_net]
set memory_net [clock_buffer clock_memory_leaf $::env(CLOCK_DELAY_CELL) $memory_x $memory_y $memory_drive]
$memory_pin connect $memory_net

# Delay cells go in front of the given input, each beside the one before it
# on a row. The flow sources this file inside a procedure, so the count is
# global.
set ::clock_delay_count 0
proc delay_cell {input master x y} {
  set name clock_delay_$::clock_delay_count
  set net [$input getNet]
  $input disconnect
  set output [clock_buffer $name $master $x $y $net]
  $input connect $output
  incr ::clock_delay_count
  [ord::get_db_block] findInst $name
}

proc remove_delay_cell {cell} {
  set input [[$cell findITerm A] getNet]
  set output [[$cell findITerm X] getNet]
  foreach load [$output getITerms] {
    if {[$load getInst] eq $cell} continue
    $load disconnect
    $load connect $input
  }
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
detailed_placement

# port budgets count from the mean arrival, known only with the tree in place
set ::clock_tree_built 1
read_sdc $::env(CHIRRIPO_PAE_FUNC_SDC)
set_propagated_clock [all_clocks]

# the mean is of the functional registers, without the spare flops
set ::memory_master RM_IHPSG13_1P_512x32_c2_bm_bist
if {[info exists ::env(MEMORY_MASTER)]} {
  set ::memory_master $::env(MEMORY_MASTER)
}
proc register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property [$pin instance] ref_name] in [list pae_quad $::memory_master]} continue
    if {[string match spare_* [get_full_name [$pin instance]]]} continue
    lappend pins $pin
  }
  return $pins
}

proc mean_late_arrival {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
  expr {$sum / [llength $pins]}
}

# Balance at the slow corner, late arrivals, one branch at a time. A branch
# that is early gets the longest delay cell that still fits in the gap. The
# partition trunk comes first: it gets cells in front of its middle buffer
# while its pins are early against the budget's latency or the register tree
# is late against it. Each round times the result again.
set register_pins [register_clock_pins]
set memory_sta_pin [get_pins [$memory getName]/A_CLK]
set quad_sta_pins [lmap quad $quads { get_pins [$quad getName]/smp_clk }]
set tolerance $::env(CLOCK_DELAY_TOLERANCE)
set widest_delay 0
foreach {master delay} $::env(CLOCK_DELAY_CELLS) {
  set widest_delay [expr {max($widest_delay, [[$db findMaster $master] getWidth])}]
}
proc fitting_cells {gap} {
  set masters {}
  foreach {master delay} $::env(CLOCK_DELAY_CELLS) {
    if {$delay <= $gap + $::env(CLOCK_DELAY_TOLERANCE) / 2} { lappend masters $master }
  }
  return $masters
}

# what is left of a branch's gap, early side positive
proc branch_gaps {} {
  upvar 1 quad_sta_pins quad_sta_pins register_pins register_pins memory_sta_pin memory_sta_pin
  upvar 1 partition_register_insertion register_insertion partition_memory_insertion memory_insertion
  upvar 1 partition_pin_latency pin_latency
  estimate_parasitics -placement
  set pins [mean_late_arrival $quad_sta_pins]
  set registers [expr {$pins + $register_insertion - [mean_late_arrival $register_pins]}]
  dict create pins $pins budget [expr {$pin_latency + $::env(CLOCK_ESTIMATE_BIAS) - $pins}] registers $registers late [expr {-$registers}] \
    memory [expr {$pins + $memory_insertion - [get_property $memory_sta_pin arrival_max_rise]}]
}

# The listed delays hold on a light load, and a cell that drives a trunk
# buffer is slower, the weaker ones most. So each cell is timed where it
# stands as every master that the list allows, and keeps the one that leaves
# the least of the gap without overshooting it by more than the tolerance. A
# cell that overshoots as every master is taken out, and its branch is done.
set fronts [dict create \
  registers [list [[$block findInst clock_trunk_registers] findITerm A] [expr {$root_x + [dbu 20]}] [expr {$port_y + [dbu 8]}]] \
  memory [list [[$block findInst clock_memory_leaf] findITerm A] [expr {$memory_x + [dbu 12]}] $memory_y] \
  trunk [list [[$block findInst clock_trunk_middle] findITerm A] $trunk_x [expr {$middle_y + [dbu 8]}]]]
set done_branches {}
for {set round 0} {$round < $::env(CLOCK_DELAY_LIMIT)} {incr round} {
  set gaps [branch_gaps]
  puts [format "delay round %d: partition pins %.3f ns (budget %.3f ns), register gap %+.3f ns, memory gap %+.3f ns" \
    $round [dict get $gaps pins] $partition_pin_latency [dict get $gaps registers] [dict get $gaps memory]]
  set branch ""
  foreach {name front} {budget trunk late trunk registers registers memory memory} {
    if {$name in $done_branches} continue
    if {[dict get $gaps $name] > $tolerance && [llength [fitting_cells [dict get $gaps $name]]]} {
      set branch $name
      break
    }
  }
  if {$branch eq ""} break
  if {$front eq "trunk" && [dict get $gaps pins] - $partition_pin_latency > $::env(CLOCK_BUDGET_EXCESS)} {
    utl::error FLW 523 [format "partition pins at %.3f ns, past the budget's %.3f ns by more than %s ns" \
      [dict get $gaps pins] $partition_pin_latency $::env(CLOCK_BUDGET_EXCESS)]
  }
  lassign [dict get $fronts $front] input x y
  set masters [fitting_cells [dict get $gaps $branch]]
  set cell [delay_cell $input [lindex $masters 0] $x $y]
  set best ""
  foreach master $masters {
    $cell swapMaster [$db findMaster $master]
    set left [dict get [branch_gaps] $branch]
    puts [format "delay round %d: %s as %s leaves %+.3f ns" $round [$cell getName] $master $left]
    if {$left >= -$tolerance && ($best eq "" || $left < [lindex $best 1])} {
      set best [list $master $left]
    }
  }
  if {$best eq ""} {
    remove_delay_cell $cell
    lappend done_branches $branch
    continue
  }
  $cell swapMaster [$db findMaster [lindex $best 0]]
  set next_x [expr {[lindex [$cell getLocation] 0] + [[$cell getMaster] getWidth] + [dbu 2] + $widest_delay / 2}]
  dict set fronts $front [list [$cell findITerm A] $next_x $y]
}
detailed_placement

# the trunk, the memory's branch and the delay cells stay as built
set trunk_cells [get_cells {clock_trunk_* clock_memory_* clock_delay_*}]
set_dont_touch $trunk_cells
set_dont_touch [get_nets {clock_trunk_*_out clock_memory_*_out clock_delay_*_out}]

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
set pins [mean_late_arrival $quad_sta_pins]
puts [format "partition registers slow: pin %.3f ns and insertion %.3f ns, %.3f ns" $pins $partition_register_insertion \
  [expr {$pins + $partition_register_insertion}]]
puts [format "registers: %d clock pins, mean late arrival %.3f ns, %d delay cells" [llength $register_pins] \
  [mean_late_arrival $register_pins] $::clock_delay_count]
puts [format "memory: clock pin %.3f ns, partition memories %.3f ns" [get_property $memory_sta_pin arrival_max_rise] \
  [expr {$pins + $partition_memory_insertion}]]
report_clock_latency -scene slow
report_clock_latency -scene fast
