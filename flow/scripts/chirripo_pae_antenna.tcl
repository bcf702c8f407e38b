# Each net across a partition edge gets an antenna diode beside the
# partition's input pin, and beside every gate that a partition output
# drives. The clock trunk's leaves are left alone: each is a few microns long.
# A pin with no row within reach gets no diode, because legalisation would
# move it up to 200 um away, where it protects little. The router still
# judges those nets from the partition's antenna figures.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster $::env(ANTENNA_CELL)]

proc add_diode {block diode net x y} {
  set inst [odb::dbInst_create $block $diode "partition_antenna_$::antenna_count"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr ::antenna_count
}

proc row_within {block x y reach} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] - $reach && $x <= [$box xMax] + $reach
        && $y >= [$box yMin] - $reach && $y <= [$box yMax] + $reach} {
      return 1
    }
  }
  return 0
}

set ::antenna_count 0
set rowless 0
set reach [expr {round(3 * [$block getDefUnits])}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pae_quad"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} continue
    set box [$iterm getBBox]
    if {[$iterm isInputSignal]} {
      set x [expr {[$box xMin] - $reach}]
      if {[row_within $block $x [$box yMin] $reach]} {
        add_diode $block $diode $net $x [$box yMin]
      } else {
        incr rowless
      }
      continue
    }
    foreach load [$net getITerms] {
      if {$load eq $iterm || ![$load isInputSignal]} continue
      set gate [$load getInst]
      if {[[$gate getMaster] isBlock]} continue
      set gate_box [$gate getBBox]
      add_diode $block $diode $net [$gate_box xMax] [$gate_box yMin]
    }
  }
}
puts "antenna diodes beside the partitions: $::antenna_count, partition inputs without a row beside them: $rowless"

global_connect
detailed_placement
check_placement -verbose
