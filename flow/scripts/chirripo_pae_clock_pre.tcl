# The partitions' clock pins and the reference memory's clock pin are taken
# off smp_clk while the tree builder runs, so that it builds the spine's
# register tree alone. The partitions get the matched trunk afterwards, and
# the memory a branch of its own, timed to the partitions' memories.
foreach inst [[ord::get_db_block] getInsts] {
  switch -glob [[$inst getMaster] getName] {
    pae_quad { [$inst findITerm smp_clk] disconnect }
    RM_IHPSG13_* { [$inst findITerm A_CLK] disconnect }
  }
}
