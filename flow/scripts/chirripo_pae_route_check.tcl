# Detailed routing starts only with setup nearly met. The global router has
# already stopped the flow on any overflow.
set worst [sta::worst_slack -max]
puts [format "global route: worst setup slack %.3f ns, worst hold slack %.3f ns" $worst [sta::worst_slack -min]]
if {$worst < -$::env(ROUTE_SETUP_ALLOWANCE)} {
  utl::error FLW 511 "setup misses by [format %.3f [expr {-$worst}]] ns before detailed routing"
}

# The port nets were held through the timing repairs. They are freed now, so
# that antenna repair after detailed routing can put diodes on them too.
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name eq "smp_clk"} continue
  unset_dont_touch [get_nets $name]
}
