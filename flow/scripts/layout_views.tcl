source [file dirname [info script]]/libraries.tcl

# abstract
if {[info exists ::env(LEF_OUT)]} {
  read_db $::env(DESIGN_ODB)
  write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
  exit
}

set corner $::env(VIEW_CORNER)

# One corner a session, so that each view keeps its own clock to output. A
# hardened block inside the design comes in by its own view of that corner.
read_libraries $corner
if {[info exists ::env(BLOCK_VIEWS)]} {
  foreach view $::env(BLOCK_VIEWS) {
    read_liberty ${view}_$corner.lib
  }
}
read_db $::env(DESIGN_ODB)
extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

# The SDC's drivers name slow cells, and the clock's own driver would count in
# every arc of the model, so its set_driving_cell lines are passed over here.
set ::clock_tree_built 1
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(DESIGN_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

write_timing_model -library_name [file rootname [file tail $::env(LIB_OUT)]] $::env(LIB_OUT)
