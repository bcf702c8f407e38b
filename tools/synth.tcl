source flow/scripts/libraries.tcl
set top $::env(DESIGN_NAME)
set out $::env(SYNTH_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count $::env(THREADS)

# slow corner of the Liberty of record, the memory last
set ::env(LIBRARY_STEP) ${top}_synthesis
read_libraries slow
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $::env(MACRO_NAMES) {
  read_lef $kit/sg13g2_sram/lef/${macro}.lef
}

# flops are swapped for their scan twins in layout, so synthesis maps to plain ones
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

set parameters {}
foreach parameter $::env(RTL_PARAMETERS) {
  lappend parameters -parameter $parameter
}
read_rtl -top $top {*}$parameters {*}$::env(RTL_FILES)

# registers stay one to one with the RTL for the equivalence and sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# instantiated clock gates stay, also where the enable is constant
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

file mkdir $out
synthesize -stages $out/stages

report_results
report_cell_usage > $out/cell_usage.rpt
report_design_area > $out/area.rpt
write_netlist $out/$top.v
