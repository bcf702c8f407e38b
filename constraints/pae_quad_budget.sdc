# source latency of smp_clk from the block's clock pin to this partition's
# clock pin at each corner, all three measured in the flat timing of the
# routed block
set budget_role slow
if {[info exists ::SIGNOFF_ROLE]} {
  set budget_role $::SIGNOFF_ROLE
}
set source_latency [dict create slow 0.86 typical 0.55 fast 0.38]
set_clock_latency -source [dict get $source_latency $budget_role] [get_clocks smp_clk]
