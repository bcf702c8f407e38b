# The partitions' clock pins are taken off smp_clk while the tree builder
# runs, so that it builds the spine's register tree alone. They get the
# matched trunk afterwards.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "pae_quad"} {
    [$inst findITerm smp_clk] disconnect
  }
}
