# The partition's insertion delay from its Liberty view: the clock tree path
# of the given arc at the given clock slew, interpolated in the view's table.
proc partition_insertion {views arc slew} {
  foreach file $views {
    set text [read [set channel [open $file]]]
    close $channel
    set start [string first "timing_type : $arc;" $text]
    if {$start < 0} continue
    regexp -start $start {cell_rise\((\w+)\)[^"]*"([^"]+)"} $text -> template values
    set values [split [string map {" " ""} $values] ,]
    set at [string first "lu_table_template($template)" $text]
    if {$at < 0} {
      return [lindex $values 0]
    }
    regexp -start $at {index_1\("([^"]+)"} $text -> index
    set index [split [string map {" " ""} $index] ,]
    for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
  }
  return 0.0
}
