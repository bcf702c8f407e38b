# Spine regions for global placement. The registers of each unit are held to
# their part of the spine, together with the logic that feeds only them. The spine is split
# at PORT_COLUMN_WIDTH from the partitions: the column beside each partition
# holds that partition's port registers, and the wider column to the west
# holds the measurement engine at the north end and the command, status,
# loop and register file at the south end. The trigger and apply registers
# and the last reset stage sit at mid-height, at the channel between u_quad1
# and u_quad2.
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
set sram [lindex [instances_of RM_IHPSG13_1P_512x32_c2_bm_bist] 0]
set halo [dbu 4]
set spine_west [$core xMin]
set spine_east [expr {[[[lindex $quads 0] getBBox] xMin] - $halo}]
set column_west [expr {$spine_east - [dbu $::env(PORT_COLUMN_WIDTH)]}]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]

proc quad_box {quad} {
  set box [$quad getBBox]
  list [$box yMin] [$box yMax] [expr {([$box yMin] + [$box yMax]) / 2}]
}
lassign [quad_box [lindex $quads 1]] - - quad1_centre
lassign [quad_box [lindex $quads 2]] quad2_south - quad2_centre

proc make_region {name boxes} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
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
    if {[$inst getGroup] ne "NULL"} continue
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

# north end, south of the reference memory
# The read chain's last return stage feeds only the channel demodulator, so it
# is placed with the engine. Beside u_quad3 its fanout into the multipliers
# would run between two regions, and the placer keeps the buffers that it adds
# on such a net outside both.
set north_south [expr {($quad2_south + $quad2_centre) / 2}]
set group [make_region north [list [list $spine_west $north_south $column_west [expr {[[$sram getBBox] yMin] - $halo}]]]]
set count [add_members $group {{^u_meas\.(?!u_read_chain\.)} {^u_meas\.u_read_chain\.read_} {^u_port_ref\.}}]
incr count [read_chain_stage $group [expr {[llength $quads] - 1}] return_word]
puts "region north: $count registers"

# beside each partition
foreach quad $quads {
  set index [string index [$quad getName] end]
  lassign [quad_box $quad] south north
  if {$index == [llength $quads] - 1} {
    set north [expr {[[$sram getBBox] yMin] - $halo}]
  }
  set group [make_region port_$index [list [list $column_west $south $spine_east $north]]]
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
set group [make_region south_pins [list [list $spine_west [$core yMin] $column_west \
  [expr {[$core yMin] + [dbu $::env(SOUTH_PIN_DEPTH)]}]]]]
foreach inst $south_pin_registers { $group addInst $inst }
puts "region south_pins: [llength $south_pin_registers] registers"

# south end, by the stream and LO pins
set group [make_region south [list [list $spine_west [expr {[$core yMin] + [dbu $::env(SOUTH_PIN_DEPTH)]}] $column_west $quad1_centre]]]
set count [add_members $group {{^u_cmd_decoder\.} {^u_status\.} {^u_regfile\.} {^u_reset_sequence\.} {^u_reset_pipe\.rst_pipe\[0\]} {^u_track_loop\.(?!(trigger|apply)\$)}}]
puts "region south: $count registers"

# mid-height, west of the port column
set reach [dbu 40]
set group [make_region middle [list [list [expr {$column_west - 3 * $reach}] [expr {$middle - $reach}] $column_west [expr {$middle + $reach}]]]]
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
