# Liberty of record by corner, as flow/libraries.mk exports it
proc library_files {corner} {
  set key [dict get {slow SLOW typ TYP typical TYP fast FAST} $corner]
  list $::env(LIB_STDCELL_$key) $::env(LIB_SRAM_$key)
}

proc library_revision {path} {
  set channel [open $path]
  set revision unknown
  for {set line_number 0} {$line_number < 80 && [gets $channel line] >= 0} {incr line_number} {
    if {[regexp {^\s*revision\s*:\s*"?(?:\$Revision:)?\s*([0-9][0-9.]*)} $line - revision]} break
  }
  close $channel
  return $revision
}

# Each step keeps one record a corner of the Liberty files that it read, for
# the library record check.
proc record_library {step corner path} {
  file mkdir $::env(LIBRARY_RECORD_DIR)
  set record [open $::env(LIBRARY_RECORD_DIR)/$step.$corner.txt a]
  puts $record [join [list $step $corner [file normalize $path] [library_revision $path]] "\t"]
  close $record
}

proc library_step {} {
  if {[info exists ::env(LIBRARY_STEP)]} {
    return $::env(LIBRARY_STEP)
  }
  file rootname [file tail [info script]]
}

proc read_libraries {corner args} {
  set step [library_step]
  file delete $::env(LIBRARY_RECORD_DIR)/$step.$corner.txt
  foreach path [library_files $corner] {
    read_liberty {*}$args $path
    record_library $step $corner $path
  }
}
