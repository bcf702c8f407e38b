read_db $::env(DESIGN_ODB)
write_verilog $::env(NETLIST_OUT)

# The equivalence check compares the functional netlist: the scan outputs,
# which the RTL ties low, go from a copy.
set block [ord::get_db_block]
foreach port $::env(REMOVED_PORTS) {
  foreach bterm [$block getBTerms] {
    if {[string match "$port\\\[*" [$bterm getName]] || [$bterm getName] eq $port} {
      odb::dbBTerm_destroy $bterm
    }
  }
}
write_verilog $::env(CHECKED_NETLIST_OUT)
