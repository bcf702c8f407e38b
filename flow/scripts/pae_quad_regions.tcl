set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# port registers, traced from the ports
proc registers_of {cells} {
  set block [ord::get_db_block]
  set registers [all_registers -edge_triggered -cells]
  set names [lmap cell $cells {
    if {$cell ni $registers} continue
    get_full_name $cell
  }]
  lmap name [lsort -unique $names] { $block findInst $name }
}

set west_inputs [get_ports {rst_n smp_i[*] smp_q[*] coef_cos[*] coef_sin[*] coef_apply cap_trigger meas_en meas_channel[*] meas_addr[*]}]
set west_registers [concat \
  [registers_of [get_fanout -from $west_inputs -endpoints_only -only_cells]] \
  [registers_of [get_fanin -to [get_ports {meas_data[*]}] -startpoints_only -only_cells]]]
set east_registers [registers_of [get_fanin -to [get_ports {out_i[*] out_q[*]}] -startpoints_only -only_cells]]

# The budgets of both levels count on every port register sitting at its
# pins, so each group is held to a strip along its edge. The east strip
# spans the band between the memory pairs, where the east pins lie.
set strip [expr {round(48.0 * $dbu)}]
set memory_halo_y [expr {round(10.0 * $dbu)}]
set band_bottom [$core yMin]
set band_top [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box yMin] == [$core yMin]} {
      set band_bottom [expr {max($band_bottom, [$box yMax] + $memory_halo_y)}]
    } else {
      set band_top [expr {min($band_top, [$box yMin] - $memory_halo_y)}]
    }
  }
}

proc make_region {name box registers} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst $registers {
    $group addInst $inst
  }
  set microns [lmap value $box { format %.2f [expr {double($value) / [$block getDbUnitsPerMicron]}] }]
  puts "region $name: [llength $registers] registers in $microns um"
}

make_region west_ports \
  [list [$core xMin] [$core yMin] [expr {[$core xMin] + $strip}] [$core yMax]] $west_registers
make_region east_ports \
  [list [expr {[$core xMax] - $strip}] $band_bottom [$core xMax] $band_top] $east_registers
