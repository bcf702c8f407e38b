Partition port registers held to their edges
============================================

The first routed partition met timing, but its boundary registers lay where
global placement left them. The input registers sat 198 um from the west edge
on average (767 um at worst), the ``meas_data`` output registers 650 um from
it, and the output registers 569 um from the east edge. The plan puts each of
them at its pin edge, so that the port budgets hold for every copy of the
partition and the top's wires stop at the boundary.

The 246 west registers and the 96 output registers are found by tracing from
the ports and are held to 48 um strips at their edges before global placement
(``flow/scripts/pae_quad_regions.tcl``). The strips moved the registers to
within 31 um of their edges and improved every port path. Internal setup lost
0.41 ns, because the input registers now lie farther from the rotators, and
fast-corner hold into the SRAMs' data pins fell to 18 ps. The hold margin of
the flow was then raised from 0.10 to 0.15 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - free placement
     - strips
     - strips, hold margin 0.15 ns
   * - input registers from the west edge, mean / worst (um)
     - 198 / 767
     - 23 / 31
     - 22 / 31
   * - ``meas_data`` registers from the west edge (um)
     - 650 / 732
     - 12 / 31
     - 12 / 31
   * - output registers from the east edge (um)
     - 569 / 922
     - 25 / 31
     - 25 / 31
   * - input paths, setup slow / hold fast (ns)
     - 2.51 / 0.087
     - 2.96 / 0.068
     - 2.86 / 0.113
   * - setup WNS at slow (ns)
     - +1.536
     - +1.137
     - +1.124
   * - hold WNS at fast (ns)
     - +0.044
     - +0.018
     - +0.087
   * - hold buffers
     - 193 (1.10%)
     - 282 (1.31%)
     - 508 (2.45%)

The slack figures are from ``signoff run signoff/pae_quad.toml --only
timing,...`` on each routed partition, with extracted parasitics and 5% OCV.
DRC and LVS were not part of these runs.
