source [file dirname [info script]]/../flow/scripts/libraries.tcl
read_libraries slow
read_liberty $::env(QUAD_LIB)
read_db $::env(DESIGN_ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc setting {text name} {
  if {![regexp -line "^export $name\\s*=\\s*(.*)$" $text -> value]} {
    error "the flow sets no $name"
  }
  string trim $value
}
set stream [open $::env(LAYOUT_CONFIG)]
set config [read $stream]
close $stream

proc um {value} {
  format %.2f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# The registers of the south stream and LO ports, found from the ports
# through logic as the flow finds them, must lie within the set depth of the
# core's south edge and west of the partitions' port column.
set inputs [setting $config SOUTH_INPUTS]
set outputs [setting $config SOUTH_OUTPUTS]
set depth [expr {round([setting $config SOUTH_PIN_DEPTH] * $dbu)}]
set column [expr {round([setting $config PORT_COLUMN_WIDTH] * $dbu)}]
set quad_west {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pae_quad"} { lappend quad_west [[$inst getBBox] xMin] }
}
if {[llength $quad_west] != 4} {
  error "[llength $quad_west] partitions found, 4 expected"
}
set north_limit [expr {[$core yMin] + $depth}]
set east_limit [expr {[tcl::mathfunc::min {*}$quad_west] - $column}]

set names {}
foreach port $inputs {
  set found [get_ports -quiet $port]
  if {[llength $found] == 0} { error "no port $port" }
  foreach pin [get_fanout -from $found -endpoints_only -flat] {
    lappend names [get_full_name [$pin instance]]
  }
}
foreach port $outputs {
  set found [get_ports -quiet $port]
  if {[llength $found] == 0} { error "no port $port" }
  foreach pin [get_fanin -to $found -startpoints_only -flat] {
    lappend names [get_full_name [$pin instance]]
  }
}
set except [setting $config SOUTH_EXCEPT]
proc excepted {name} {
  foreach pattern $::except {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}
# registers only: antenna diodes on these nets end paths too
set excepted_names {}
set names [lmap name [lsort -unique $names] {
  if {[excepted $name]} {
    lappend excepted_names $name
    continue
  }
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] findMTerm CLK] eq "NULL"} continue
  set name
}]
if {[llength $names] == 0} {
  error "no south port registers found"
}

set outside {}
set highest 0
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "register $name not in the layout" }
  set box [$inst getBBox]
  set highest [expr {max($highest, [$box yMax] - [$core yMin])}]
  if {[$box yMax] > $north_limit || [$box xMax] > $east_limit || ![$inst isPlaced]} {
    lappend outside [format "%s at (%s, %s)" $name [um [$box xMin]] [um [$box yMin]]]
  }
}
puts [format "south port registers: %d, highest %s um above the core edge (limit %s um)" \
  [llength $names] [um $highest] [um $depth]]
foreach line [lrange $outside 0 9] {
  puts "    outside: $line"
}

# The excepted registers (trigger and apply) drive all four partitions and
# sit at mid-height, within 200 um of the core's middle.
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set away {}
foreach name $excepted_names {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] findMTerm CLK] eq "NULL"} continue
  set box [$inst getBBox]
  set offset [expr {([$box yMin] + [$box yMax]) / 2 - $middle}]
  puts [format "excepted register %s %s um from the middle" $name [um $offset]]
  if {abs($offset) > 200 * [$block getDbUnitsPerMicron]} {
    lappend away $name
  }
}
if {[llength $outside] || [llength $away]} {
  if {[llength $outside]} {
    puts "MISS south port registers: [llength $outside] outside the region at the south pins"
  }
  if {[llength $away]} {
    puts "MISS excepted registers: [llength $away] more than 200 um from the middle"
  }
  puts "FAIL: south port registers"
  exit 1
}
puts "PASS: south port registers"
