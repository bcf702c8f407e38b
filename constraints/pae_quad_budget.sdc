# source latency of smp_clk from the block's clock pin to this partition's
# clock pin, by corner; the figures are placeholders until the flat run
set budget_role slow
if {[info exists ::SIGNOFF_ROLE]} {
  set budget_role $::SIGNOFF_ROLE
}
set source_latency [dict create slow 1.30 typical 0.95 fast 0.70]
set_clock_latency -source [dict get $source_latency $budget_role] [get_clocks smp_clk]
