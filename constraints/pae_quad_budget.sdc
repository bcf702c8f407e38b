# source latency of smp_clk from the block's clock pin to this partition's
# clock pin, by corner, from the flat timing of the routed block; the typical
# figure lies between the two and is not timed flat
set budget_role slow
if {[info exists ::SIGNOFF_ROLE]} {
  set budget_role $::SIGNOFF_ROLE
}
set source_latency [dict create slow 0.93 typical 0.62 fast 0.41]
set_clock_latency -source [dict get $source_latency $budget_role] [get_clocks smp_clk]
