# Global placement leaves some cells over the partitions, and detailed
# placement then moves each to the nearest free row, which east of a
# partition's middle is the output strip, up to 1,400 um from the logic that
# the cell serves and from every spare; it may also put a cell straight into
# the output strip. Each cell east of the spine whose pins lie mostly in the
# spine is moved beside them before the spares are planned; the rest, the
# output strip's own cells among them, are left where they are.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pae_quad"} {
    lappend partitions [$inst getBBox]
  }
}
set partition_left [lindex [lsort -integer [lmap box $partitions {$box xMin}]] 0]
set partition_right [lindex [lsort -integer -decreasing [lmap box $partitions {$box xMax}]] 0]
set partition_middle [expr {($partition_left + $partition_right) / 2}]
set core_left [[$block getCoreArea] xMin]
set spine_right [expr {$partition_left - int(10 * $dbu)}]


set moved 0
set left 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [$inst isFixed]} continue
  lassign [$inst getLocation] x y
  if {$x < $partition_left} continue

  # mean place of the other pins on its signal nets
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      lassign [$other getAvgXY] found pin_x pin_y
      if {!$found} {
        lassign [[$other getInst] getLocation] pin_x pin_y
      }
      incr sum_x $pin_x
      incr sum_y $pin_y
      incr count
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} continue
  set mean_x [expr {$sum_x / $count}]
  set mean_y [expr {$sum_y / $count}]
  if {$mean_x > $partition_middle} {
    incr left
    continue
  }
  set width [[$inst getMaster] getWidth]
  set new_x [expr {max($core_left, min($mean_x, $spine_right - $width))}]
  $inst setLocation $new_x $mean_y
  incr moved
}
puts "stray cells: $moved moved from east of the spine into it, $left left where they are"

source $::env(W48_TOP_SCAN_TCL)
