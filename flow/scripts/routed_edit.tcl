# Procedures of the stages that edit a routed database: the ECO stage and the
# metal-only patch. Each stage sets ::stage and ::report first.
source [file join [file dirname [info script]] libraries.tcl]

proc note {text} {
  puts $text
  puts $::report $text
  flush $::report
}

proc stop {text} {
  note "$::stage FAIL: $text"
  close $::report
  error $text
}

# corners, as the level's flow reads them, recorded under the stage's name
proc read_corners {} {
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    file delete $::env(LIBRARY_RECORD_DIR)/$::env(DESIGN_NAME)_$::stage.$corner.txt
    foreach file $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $file
      record_library $::env(DESIGN_NAME)_$::stage $corner $file
    }
  }
}

# the routed database with the functional constraints, whose port budgets
# count against the built tree
proc read_routed {database constraints} {
  read_db $database
  set ::block [ord::get_db_block]
  note "$::stage on $database"
  set ::clock_tree_built 1
  foreach sdc $constraints {
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# masters and places of the cells, fill left out if asked
proc cell_state {{skip_fill 0}} {
  set cells {}
  foreach inst [$::block getInsts] {
    if {$skip_fill && [[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc wire_shapes {} {
  set wires {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set box [$wire getBBox]
    dict set wires [$net getName] [list [$wire getLength] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $wires
}

# A pin that the router finds no way into stops it, also on nets that the
# edit did not touch. Their wires are removed and the route is run again.
proc route_detail {label} {
  if {[catch {detailed_route -verbose 0} message]} {
    set blocked [regexp -all -inline {No access point for (\S+)\.} $message]
    if {![llength $blocked]} {
      stop "detailed route: $message"
    }
    foreach {match pin} $blocked {
      set net [[$::block findITerm $pin] getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    note "$label: no access to [expr {[llength $blocked] / 2}] pins, their nets routed again"
    detailed_route -verbose 0
  }
  set violations [drt::detailed_route_num_drvs]
  if {$violations > 0} {
    stop "$violations routing violations after $label"
  }
}

# every net with two or more pins must be routed
proc check_open_nets {} {
  set open {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend open [$net getName]
    }
  }
  if {[llength $open]} {
    stop "[llength $open] nets without wires, first [lindex $open 0]"
  }
}
