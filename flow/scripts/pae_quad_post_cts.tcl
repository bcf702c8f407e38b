# Port budgets count from the mean clock arrival at the registers, which is
# known only now, so the SDC is read again with the tree in place before the
# timing repair that the flow's own step leaves out.
set ::clock_tree_built 1
read_sdc $::env(PAE_QUAD_FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
