set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

proc um {value} {
  expr {$value / double([[ord::get_db_block] getDefUnits])}
}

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

proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# partitions
# u_quad0 lies at the south and u_quad3 at the north, all against the output
# buffer strip at the east core edge. Rounding the core to whole rows only
# widens the channels.
set quads [instances_of pae_quad]
set quad_count [llength $quads]
set quad_master [[lindex $quads 0] getMaster]
set quad_width [$quad_master getWidth]
set quad_height [$quad_master getHeight]
set channel [expr {([$core dy] - $quad_count * $quad_height) / ($quad_count - 1)}]
set quad_x [expr {[$core xMax] - [dbu $::env(OUTPUT_STRIP_WIDTH)] - $quad_width}]
set quad_y [$core yMin]
foreach quad $quads {
  place_fixed $quad $quad_x $quad_y R0
  set quad_y [expr {$quad_y + $quad_height + $channel}]
}
puts [format "partitions at x %.2f um, channels %.2f um" [um $quad_x] [um $channel]]

# reference SRAM
# At 416.64 um it is wider than the spine, so it stands turned in the
# north-west corner, with the pins of its long edge facing east towards the
# north region. R90 puts the master's south edge on the east side.
set memory_master RM_IHPSG13_1P_512x32_c2_bm_bist
if {[info exists ::env(MEMORY_MASTER)]} {
  set memory_master $::env(MEMORY_MASTER)
}
set sram [lindex [instances_of $memory_master] 0]
$sram setOrient R90
$sram setLocation 0 0
set sram_box [$sram getBBox]
$sram setLocation [expr {[$core xMin] - [$sram_box xMin]}] [expr {[$core yMax] - [$sram_box yMax]}]
$sram setPlacementStatus FIRM
set sram_box [$sram getBBox]

# The rows keep a narrow halo beside the partitions, so that the output
# buffer strip stays, and the least row width removes the sliver between the
# SRAM and u_quad3.
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width $::env(ROW_MIN_WIDTH)

# a strip east of the SRAM left free of cells for access to its pins
set clearance [odb::dbBlockage_create $block [$sram_box xMax] [expr {[$sram_box yMin] - [dbu $halo_y]}] \
  [expr {[$sram_box xMax] + [dbu $::env(SRAM_PIN_CLEARANCE)]}] [$core yMax]]
puts [format "reference SRAM at %.2f %.2f to %.2f %.2f um, R90" [um [$sram_box xMin]] [um [$sram_box yMin]] \
  [um [$sram_box xMax]] [um [$sram_box yMax]]]

# pins
proc ports {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} { lappend found [$bterm getName] }
  }
  lsort -dictionary $found
}

proc bit_of {name} {
  if {[regexp {\[(\d+)\]$} $name -> bit]} { return $bit }
  return 0
}

proc pin_center_y {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { return "" }
  set box [$iterm getBBox]
  expr {([$box yMin] + [$box yMax]) / 2}
}

# channel n is in bits 12n+11:12n, and partition k serves channels 4k to
# 4k+3, so bit b meets bit b mod 48 of partition b / 48
proc place_beside_partition {quads pattern layer x} {
  foreach name [ports $pattern] {
    set bit [bit_of $name]
    set quad [lindex $quads [expr {$bit / 48}]]
    set base [regsub {\[\d+\]$} $name ""]
    set y [pin_center_y $quad "$base\[[expr {$bit % 48}]\]"]
    place_pin -pin_name $name -layer $layer -location [list $x [um $y]] -force_to_die_boundary
  }
}

proc spread {names layer side low high} {
  set count [llength $names]
  set step [expr {($high - $low) / double($count)}]
  set index 0
  foreach name $names {
    set position [expr {$low + ($index + 0.5) * $step}]
    switch $side {
      west  { set location [list 0 $position] }
      south { set location [list $position 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

set horizontal_layer Metal3
set vertical_layer Metal2

# clock at mid-height of the west edge
place_pin -pin_name smp_clk -layer $horizontal_layer -location [list 0 [expr {[um [$die dy]] / 2}]] -force_to_die_boundary

# samples in at the west edge and out at the east edge, level with the
# partition pins that they meet, and the reference samples on the west edge
# just south of the SRAM, where the north region starts
set reference [concat [ports {ref_i\[*}] [ports {ref_q\[*}]]
set reference_top [expr {[um [$sram_box yMin]] - $halo_y}]
set reference_bottom [expr {$reference_top - 4 * [llength $reference]}]
if {![info exists ::env(WEST_PIN_ORDER)]} {
  place_beside_partition $quads {smp_[iq]\[*} $horizontal_layer 0
  place_beside_partition $quads {out_[iq]\[*} $horizontal_layer [um [$die xMax]]
  spread $reference $horizontal_layer west $reference_bottom $reference_top
} else {
  place_beside_partition $quads {out_[iq]\[*} $horizontal_layer [um [$die xMax]]
  # The west edge keeps the order given in the list. Each pin aims at the
  # level above, and is walked from the north end down: a pin goes no higher
  # than WEST_PIN_PITCH below the pin after it. Where the SRAM is taller than
  # the base's, the sample pins that the base has south of the reference pins
  # follow them south of the SRAM, rather than enter beside it.
  set level [dict create smp_clk [expr {[um [$die dy]] / 2}]]
  foreach name [ports {smp_[iq]\[*}] {
    set bit [bit_of $name]
    set quad [lindex $quads [expr {$bit / 48}]]
    set base [regsub {\[\d+\]$} $name ""]
    dict set level $name [um [pin_center_y $quad "$base\[[expr {$bit % 48}]\]"]]
  }
  set step [expr {($reference_top - $reference_bottom) / double([llength $reference])}]
  set index 0
  foreach name $reference {
    dict set level $name [expr {$reference_bottom + ($index + 0.5) * $step}]
    incr index
  }
  set order {}
  set list_file [open $::env(WEST_PIN_ORDER)]
  foreach line [split [read $list_file] "\n"] {
    if {[lindex $line 0] eq "west"} { lappend order [lindex $line 1] }
  }
  close $list_file
  if {[lsort [dict keys $level]] ne [lsort $order]} {
    utl::error FLW 502 "the west pins differ from those listed in $::env(WEST_PIN_ORDER)"
  }
  set above [expr {[um [$die yMax]] + $::env(WEST_PIN_PITCH)}]
  set moved 0
  foreach name [lreverse $order] {
    set y [expr {min([dict get $level $name], $above - $::env(WEST_PIN_PITCH))}]
    if {$y < [dict get $level $name] - 0.01} { incr moved }
    if {$y < [um [$core yMin]]} {
      utl::error FLW 503 "west pin $name would lie below the core at [format %.2f $y] um"
    }
    place_pin -pin_name $name -layer $horizontal_layer -location [list 0 $y] -force_to_die_boundary
    set above $y
  }
  puts [format "west pins in the listed order: %d of %d moved south of their level" $moved [llength $order]]
}

# streams, LO command and scan along the south edge of the spine
set south {}
foreach pattern {rst_n cmd_data* cmd_valid cmd_ready sts_data* sts_valid sts_ready lo_valid lo_phase* scan_en scan_in* scan_out*} {
  set south [concat $south [ports $pattern]]
}
spread $south $vertical_layer south [expr {[um [$core xMin]] + 10}] [expr {[um [$core xMin]] + $::env(SPINE_WIDTH) - 20}]

# every signal port has its place
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} {
  utl::error FLW 501 "pins without a place: [lrange $unplaced 0 9]"
}
