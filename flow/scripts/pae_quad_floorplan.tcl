set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# capture memories
# Instance names sort by channel, so channels 0 and 1 take the south pair and
# channels 2 and 3 the north pair, each pair with its lower channel at the east edge.
set memory_master RM_IHPSG13_1P_512x32_c2_bm_bist
if {[info exists ::env(MEMORY_MASTER)]} {
  set memory_master $::env(MEMORY_MASTER)
}
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $memory_master} {
    lappend memories [$inst getName]
  }
}
set memories [lsort -dictionary $memories]
if {[llength $memories] != 4} {
  error "expected 4 instances of $memory_master, found [llength $memories]"
}

set master [[ord::get_db] findMaster $memory_master]
set memory_width [expr {double([$master getWidth]) / $dbu}]
set memory_height [expr {double([$master getHeight]) / $dbu}]
set memory_gap 20.0
set east_column [expr {$core_right - $memory_width}]
set west_column [expr {$east_column - $memory_gap - $memory_width}]
set north_row [expr {$core_top - $memory_height}]

# pins on the bottom edge in R0; MX turns them to face north
place_macro -macro_name [lindex $memories 0] -location [list $east_column $core_bottom] -orientation MX -exact
place_macro -macro_name [lindex $memories 1] -location [list $west_column $core_bottom] -orientation MX -exact
place_macro -macro_name [lindex $memories 2] -location [list $east_column $north_row] -orientation R0 -exact
place_macro -macro_name [lindex $memories 3] -location [list $west_column $north_row] -orientation R0 -exact
foreach name $memories {
  [$block findInst $name] setPlacementStatus FIRM
}

# keep-out and rows
# The halo on the pin side leaves the memory pins free for routing, and the
# minimum width drops the short pieces that would remain beside the memories.
set memory_halo_x 20.0
set memory_halo_y 10.0
cut_rows -halo_width_x $memory_halo_x -halo_width_y $memory_halo_y -row_min_width 20.0

# pins
proc bit_range {name low count} {
  set bits {}
  for {set index $low} {$index < $low + $count} {incr index} {
    lappend bits "$name\[$index\]"
  }
  return $bits
}

proc port_bits {name} {
  set block [ord::get_db_block]
  set count 0
  while {[$block findBTerm "$name\[$count\]"] ne "NULL"} {
    incr count
  }
  bit_range $name 0 $count
}

proc place_column {pins x bottom top} {
  set layer Metal3
  set pitch [expr {($top - $bottom) / ([llength $pins] + 1)}]
  set y $bottom
  foreach pin $pins {
    set y [expr {$y + $pitch}]
    place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size {1.0 0.3} -force_to_die_boundary
  }
}

set coef_width [expr {[llength [port_bits coef_cos]] / 4}]
proc channel_pins {channel coef_width} {
  concat [bit_range smp_i [expr {12 * $channel}] 12] \
    [bit_range smp_q [expr {12 * $channel}] 12] \
    [bit_range coef_cos [expr {$coef_width * $channel}] $coef_width] \
    [bit_range coef_sin [expr {$coef_width * $channel}] $coef_width]
}

set die [$block getDieArea]
set die_left [expr {double([$die xMin]) / $dbu}]
set die_right [expr {double([$die xMax]) / $dbu}]
set middle [expr {($core_bottom + $core_top) / 2}]

# west edge, south to north, with the clock at mid-height
set south_pins [concat \
  [channel_pins 0 $coef_width] \
  [channel_pins 1 $coef_width] \
  {scan_in[0] scan_out[0]} \
  [bit_range meas_data 0 12] \
  [port_bits meas_addr] \
  [port_bits meas_channel] \
  rst_n]
set north_pins [concat \
  scan_en meas_en cap_trigger coef_apply \
  [bit_range meas_data 12 12] \
  {scan_in[1] scan_out[1]} \
  [channel_pins 2 $coef_width] \
  [channel_pins 3 $coef_width]]
place_column $south_pins $die_left $core_bottom $middle
place_pin -pin_name smp_clk -layer Metal3 -location [list $die_left $middle] -pin_size {1.0 0.3} -force_to_die_boundary
place_column $north_pins $die_left $middle $core_top

# east edge, in the band between the memory pairs
set band_bottom [expr {$core_bottom + $memory_height + $memory_halo_y}]
set band_top [expr {$north_row - $memory_halo_y}]
set east_pins {}
for {set channel 0} {$channel < 4} {incr channel} {
  lappend east_pins {*}[bit_range out_i [expr {12 * $channel}] 12] {*}[bit_range out_q [expr {12 * $channel}] 12]
}
place_column $east_pins $die_right $band_bottom $band_top

set unplaced [lmap bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ni {NONE UNPLACED}} continue
  $bterm getName
}]
if {[llength $unplaced]} {
  error "ports without a place: $unplaced"
}
