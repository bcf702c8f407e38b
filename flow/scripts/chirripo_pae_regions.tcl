# Spine regions for global placement. The registers of each unit are held to
# their part of the spine, together with the logic that feeds only them. The
# column beside each partition, PORT_COLUMN_WIDTH wide, holds that
# partition's port registers. The west column holds the measurement engine at
# the north end, below the reference SRAM and in the strip at its pins, and
# the command, status, loop and register file at the south end. The trigger
# and apply registers and the last reset stage sit at mid-height, where the
# two ends meet.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDefUnits]

proc dbu {value} {
  expr {round($value * [[ord::get_db_block] getDefUnits])}
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found [list [$inst getName] $inst] }
  }
  lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }
}

set quads [instances_of pae_quad]
set memory_master RM_IHPSG13_1P_512x32_c2_bm_bist
if {[info exists ::env(MEMORY_MASTER)]} {
  set memory_master $::env(MEMORY_MASTER)
}
set sram [lindex [instances_of $memory_master] 0]
set sram_box [$sram getBBox]
set halo [dbu 4]
set spine_west [$core xMin]
set spine_east [expr {[[[lindex $quads 0] getBBox] xMin] - $halo}]
set column_west [expr {$spine_east - [dbu $::env(PORT_COLUMN_WIDTH)]}]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
# the west column's rows end at the SRAM's halo
set west_top [$core yMin]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] < [$sram_box xMax] && [$box yMax] <= [$sram_box yMin]} {
    set west_top [expr {max($west_top, [$box yMax])}]
  }
}
set pin_strip_west [expr {[$sram_box xMax] + [dbu $::env(SRAM_PIN_CLEARANCE)]}]
set south_pin_top [expr {[$core yMin] + [dbu $::env(SOUTH_PIN_DEPTH)]}]

proc quad_box {quad} {
  set box [$quad getBBox]
  list [$box yMin] [$box yMax] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A region gets its boxes once all members are known, since the split
# between the north and south regions follows their cell area.
proc make_region {name} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  odb::dbGroup_create $region $name
}

# registers by name, as synthesis keeps the hierarchy in them; the
# database escapes the brackets of bus bits
proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc add_members {group patterns} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [plain_name $inst]
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
    foreach pattern $patterns {
      if {[regexp $pattern $name]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  return $count
}

# read chain stage j: flattened bit b of a field of width w belongs to stage b / w
proc read_chain_stage {group stage {fields {}}} {
  set count 0
  set widths {south_en 1 south_channel 4 south_addr 9 north_en 1 north_channel 4 north_addr 9 meas_en 1 quad_word 24 return_word 24}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^u_meas\.u_read_chain\.(\w+)\[(\d+)\]} [plain_name $inst] -> field bit]} continue
    if {![dict exists $widths $field] || [$inst getGroup] ne "NULL"} continue
    if {[llength $fields] && $field ni $fields} continue
    if {$bit / [dict get $widths $field] == $stage} {
      $group addInst $inst
      incr count
    }
  }
  return $count
}

# north end, below the reference memory and in the strip at its pins
# The read chain's last return stage feeds only the channel demodulator, so it
# is placed with the engine. Beside u_quad3 its fanout into the multipliers
# would run between two regions, and the placer keeps the buffers that it adds
# on such a net outside both.
set group [make_region north]
set count [add_members $group {{^u_meas\.(?!u_read_chain\.)} {^u_meas\.u_read_chain\.read_} {^u_port_ref\.}}]
incr count [read_chain_stage $group [expr {[llength $quads] - 1}] return_word]
puts "region north: $count registers"

# beside each partition
foreach quad $quads {
  set index [string index [$quad getName] end]
  set group [make_region port_$index]
  set count [add_members $group [list "^g_port\\\[$index\\\]\\." "^g_staging\\\[$index\\\]\\."]]
  incr count [read_chain_stage $group $index]
  puts "region port_$index: $count registers"
}

# At the south pins: the first registers of the stream inputs and reset, and
# the last registers of the stream and LO outputs, found through the logic
# between them and the ports.
proc excepted {name} {
  foreach pattern $::env(SOUTH_EXCEPT) {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

proc port_registers {inputs outputs} {
  set names {}
  foreach pin [get_fanout -from [get_ports $inputs] -endpoints_only -flat] {
    lappend names [get_full_name [$pin instance]]
  }
  foreach pin [get_fanin -to [get_ports $outputs] -startpoints_only -flat] {
    lappend names [get_full_name [$pin instance]]
  }
  set found {}
  foreach name [lsort -unique $names] {
    if {[excepted $name]} continue
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { utl::error FLW 530 "port register $name not in the database" }
    lappend found $inst
  }
  return $found
}
set south_pin_registers [port_registers $::env(SOUTH_INPUTS) $::env(SOUTH_OUTPUTS)]
set group [make_region south_pins]
foreach inst $south_pin_registers { $group addInst $inst }
puts "region south_pins: [llength $south_pin_registers] registers"

# south end, by the stream and LO pins
set group [make_region south]
set count [add_members $group {{^u_cmd_decoder\.} {^u_status\.} {^u_regfile\.} {^u_reset_sequence\.} {^u_reset_pipe\.rst_pipe\[0\]} {^u_track_loop\.(?!(trigger|apply)\$)}}]
puts "region south: $count registers"

# mid-height, west of the port column
set group [make_region middle]
set count [add_members $group {{^u_track_loop\.(trigger|apply)\$} {^u_reset_pipe\.rst_pipe\[2\]}}]
puts "region middle: $count registers"

# The placer keeps every other cell out of a region, so each region also takes
# in the logic cones that feed only its own registers, walked back from them.
proc is_register {inst} {
  string match {sg13g2_[sd]*f*} [[$inst getMaster] getName]
}

proc single_group {inst} {
  set group NULL
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} { return NULL }
    foreach load [$net getITerms] {
      if {$load eq $iterm} continue
      set owner [[$load getInst] getGroup]
      if {$owner eq "NULL" || ($group ne "NULL" && $owner ne $group)} { return NULL }
      set group $owner
    }
  }
  return $group
}

set queue {}
foreach group [$block getGroups] {
  lappend queue {*}[$group getInsts]
}
set absorbed 0
while {[llength $queue]} {
  set inst [lindex $queue end]
  set queue [lreplace $queue end end]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach source [$net getITerms] {
      if {![$source isOutputSignal]} continue
      set driver [$source getInst]
      if {[$driver getGroup] ne "NULL" || [[$driver getMaster] isBlock] || [is_register $driver]} continue
      set group [single_group $driver]
      if {$group eq "NULL"} continue
      $group addInst $driver
      lappend queue $driver
      incr absorbed
    }
  }
}
puts "regions: $absorbed logic cells taken in with their registers"

# A cell that serves several regions belongs to none, and the placer pushes it
# into the few rows left between regions, up to 1,000 um from both ends. Where
# every input but a constant comes from one region, the cell goes with that
# region instead, at its edge towards the loads.
proc single_source {inst} {
  set group NULL
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[llength [$net getBTerms]]} { return NULL }
    foreach source [$net getITerms] {
      if {![$source isOutputSignal]} continue
      set driver [$source getInst]
      if {[string match sg13g2_tie* [[$driver getMaster] getName]]} continue
      set owner [$driver getGroup]
      if {$owner eq "NULL" || ($group ne "NULL" && $owner ne $group)} { return NULL }
      set group $owner
    }
  }
  return $group
}

set queue {}
foreach group [$block getGroups] {
  lappend queue {*}[$group getInsts]
}
set shared 0
while {[llength $queue]} {
  set inst [lindex $queue end]
  set queue [lreplace $queue end end]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set cell [$load getInst]
      if {[$cell getGroup] ne "NULL" || [[$cell getMaster] isBlock] || [is_register $cell]} continue
      set group [single_source $cell]
      if {$group eq "NULL"} continue
      $group addInst $cell
      lappend queue $cell
      incr shared
    }
  }
}
puts "regions: $shared cells that serve several regions placed with their drivers"

# cell area by region, and of the cells in none
proc cell_area {inst} {
  set master [$inst getMaster]
  expr {[$master getWidth] * double([$master getHeight]) / ([[ord::get_db_block] getDefUnits] ** 2)}
}
set free_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} continue
  if {[[$inst getMaster] getType] ne "CORE"} continue
  set free_area [expr {$free_area + [cell_area $inst]}]
}
set region_area {}
foreach group [$block getGroups] {
  set area 0.0
  foreach inst [$group getInsts] {
    if {![[$inst getMaster] isBlock]} { set area [expr {$area + [cell_area $inst]}] }
  }
  dict set region_area [$group getName] $area
}

# boxes
# The west column runs from the south pins' region to the SRAM's halo, less
# the middle region's box at its east side. The north and south regions
# split it at the height that gives both the same share of cells, and the
# north region also takes the strip between the SRAM's pins and the port
# column. A lane of FREE_LANE_WIDTH between the west column and the port
# columns belongs to no region: the cells that serve several regions are
# placed there, beside all of them.
set reach [dbu 40]
set west_east [expr {$column_west - [dbu $::env(FREE_LANE_WIDTH)]}]
set middle_box [list [expr {$west_east - $reach}] [expr {$middle - $reach / 2}] $west_east [expr {$middle + $reach / 2}]]
lassign $middle_box middle_west middle_south - middle_north

# the flow sources this file inside a procedure, so the column's edges are
# handed to the procedure below through a global
set ::column_edges [list $spine_west $west_east $middle_west $middle_south $middle_north]
proc column_boxes {low high} {
  lassign $::column_edges spine_west west_east middle_west middle_south middle_north
  set boxes {}
  if {$low < $middle_south} {
    lappend boxes [list $spine_west $low $west_east [expr {min($high, $middle_south)}]]
  }
  if {$low < $middle_north && $high > $middle_south} {
    lappend boxes [list $spine_west [expr {max($low, $middle_south)}] $middle_west [expr {min($high, $middle_north)}]]
  }
  if {$high > $middle_north} {
    lappend boxes [list $spine_west [expr {max($low, $middle_north)}] $west_east $high]
  }
  return $boxes
}

proc boxes_area {boxes} {
  set area 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set area [expr {$area + double($x1 - $x0) * ($y1 - $y0) / ([[ord::get_db_block] getDefUnits] ** 2)}]
  }
  return $area
}

set pin_strip [list $pin_strip_west $west_top $west_east [$core yMax]]
# With SRAM_STRIP_LANES (width and pitch in um), soft blockages run the
# strip's length in lanes of that width at that pitch, the first beside the
# pin clearance, where the SRAM's own pins add to the wiring, so that global
# placement fills it less densely: the strip is a dead end, whose nets all
# leave through its south end, where global route overflowed at the
# placement density. Its area then counts less the lanes' share.
set strip_weight 1.0
if {[info exists ::env(SRAM_STRIP_LANES)]} {
  lassign $::env(SRAM_STRIP_LANES) lane_width lane_pitch
  set strip_weight [expr {1.0 - double($lane_width) / $lane_pitch}]
}
set west_capacity [expr {[boxes_area [column_boxes $south_pin_top $west_top]] + $strip_weight * [boxes_area [list $pin_strip]]}]
set share [expr {([dict get $region_area north] + [dict get $region_area south]) / $west_capacity}]
set low $south_pin_top
set high $west_top
while {$high - $low > [dbu 1]} {
  set split [expr {($low + $high) / 2}]
  if {[boxes_area [column_boxes $south_pin_top $split]] * $share < [dict get $region_area south]} {
    set low $split
  } else {
    set high $split
  }
}
set split [expr {$low / [dbu 3.78] * [dbu 3.78]}]

dict set region_boxes north [concat [column_boxes $split $west_top] [list $pin_strip]]
dict set region_boxes south [column_boxes $south_pin_top $split]
dict set region_boxes middle [list $middle_box]
dict set region_boxes south_pins [list [list $spine_west [$core yMin] $west_east $south_pin_top]]
foreach quad $quads {
  lassign [quad_box $quad] south north
  dict set region_boxes port_[string index [$quad getName] end] [list [list $column_west $south $spine_east $north]]
}

foreach region [$block getRegions] {
  set name [$region getName]
  foreach box [dict get $region_boxes $name] {
    odb::dbBox_create $region {*}$box
  }
  set area [dict get $region_area $name]
  set capacity [boxes_area [dict get $region_boxes $name]]
  puts [format "region %s: %.0f um2 of cells in %.0f um2, %.1f%%" $name $area $capacity [expr {100 * $area / $capacity}]]
}
puts [format "regions: north and south split at %.2f um, %.0f um2 of cells in no region" \
  [expr {$split / double($dbu)}] $free_area]
if {[info exists ::env(SRAM_STRIP_LANES)]} {
  lassign $pin_strip strip_west strip_south strip_east strip_north
  set lanes 0
  for {set lane $strip_west} {$lane + [dbu $lane_width] <= $strip_east} \
    {incr lane [dbu $lane_pitch]} {
    set blockage [odb::dbBlockage_create $block $lane $strip_south [expr {$lane + [dbu $lane_width]}] $strip_north]
    $blockage setSoft
    incr lanes
  }
  puts [format "strip at the SRAM's pins: %d soft lanes of %s um at %s um" $lanes $lane_width $lane_pitch]
}
