source [file dirname [info script]]/../flow/scripts/libraries.tcl
read_libraries slow
read_db $::env(DESIGN_ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misses {}

proc report {name value limit} {
  puts [format "%-34s %8s   (%s)" $name $value $limit]
  if {$value != 0} {
    lappend ::misses $name
  }
}

# constraints that match nothing: the flow's logs, then a fresh read in this mode
set missing_object {\[WARNING STA-\d+\][^\n]*(not found|list is empty|lists is empty)}
set log_misses {}
foreach log $::env(FLOW_LOGS) {
  set stream [open $log]
  foreach line [split [read $stream] "\n"] {
    if {[regexp $missing_object $line]} {
      lappend log_misses "[file tail $log]: $line"
    }
  }
  close $stream
}

with_output_to_variable sdc_text {
  foreach sdc $::env(MODE_SDC) {
    read_sdc $sdc
  }
}
set sdc_misses [regexp -all -inline -line $missing_object $sdc_text]
set sdc_misses [lmap {line word} $sdc_misses { set line }]

# unconstrained endpoints and the rest of check_setup, in this mode
with_output_to_variable setup_text {
  check_setup -verbose
}

# A warning of unclocked pins that lists spare flops without a clock alone
# is set apart.
set setup_warnings {}
set spare_clocks 0
set warning ""
foreach line [concat [split $setup_text \n] [list {Warning: end}]] {
  if {[string match {Warning: *} $line]} {
    if {$warning ne ""} {
      set spares [lsearch -all -regexp $pins {^spare_\d+_\w+/CLK$}]
      if {[string match {*unclocked register/latch pins*} $warning] && [llength $pins]
          && [llength $spares] == [llength $pins]} {
        incr spare_clocks [llength $pins]
      } else {
        lappend setup_warnings $warning
      }
    }
    set warning $line
    set pins {}
  } elseif {[regexp {^\s+(\S+)$} $line -> pin]} {
    lappend pins $pin
  }
}

# macros: placed or firm, inside the core, on the grid, apart
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
set macro_faults {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set box [$inst getBBox]
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$inst getPlacementStatus] ni {PLACED FIRM}} {
    lappend macro_faults "$name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend macro_faults "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend macro_faults [format "%s at (%.3f, %.3f) um is off the grid of %.3f um" $name \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($grid) / $dbu}]]
  }
}
foreach first $macros {
  foreach second $macros {
    lassign $first name1 x1 y1 u1 v1
    lassign $second name2 x2 y2 u2 v2
    if {[string compare $name1 $name2] < 0 && $x1 < $u2 && $x2 < $u1 && $y1 < $v2 && $y2 < $v1} {
      lappend macro_faults "$name1 overlaps $name2"
    }
  }
}

# supplies: every supply pin on a net of its kind, and each grid whole
set supply_pins 0
set loose_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend loose_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
set broken_grids {}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend broken_grids "check_power_grid -net $net: $message"
  }
}

puts ""
puts "placed flow check of [file tail $::env(DESIGN_ODB)] in mode $::env(MODE_NAME)"
report "unmatched names in the flow's logs" [llength $log_misses] "[llength $::env(FLOW_LOGS)] logs read"
report "unmatched names in the SDC" [llength $sdc_misses] "[llength $::env(MODE_SDC)] files read"
report "check_setup warnings" [llength $setup_warnings] "none; unconstrained endpoints among them; spare flops without a clock $spare_clocks"
report "illegal macros" [llength $macro_faults] "[llength $macros] placed"
report "supply pins on no net" [llength $loose_pins] "$supply_pins pins"
report "supply nets cut apart" [llength $broken_grids] "VDD and VSS"

foreach line [concat $log_misses $sdc_misses $setup_warnings $macro_faults [lrange $loose_pins 0 9] $broken_grids] {
  puts "  $line"
}
if {[llength $setup_warnings]} {
  puts [join [lrange [split [string trim $setup_text] "\n"] 0 29] "\n"]
}

if {[llength $misses]} {
  puts "FAIL: [join $misses {, }]"
  exit 1
}
puts "PASS"
