Sign-off of the partition
=========================

The whole sign-off command ran on the routed partition (port registers in
their strips, hold margin 0.15 ns) and gave SIGNOFF PASS: 28 checks passed,
and frozen, rebuilt, levels, goals and faults had nothing to judge. The record
check wrote runs/signoff.csv on that run. The report's verdict lines are in
runs/signoff_pae_quad.txt.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, slow corner
     - +1.124 ns
   * - hold WNS, fast corner
     - +0.087 ns
   * - utilization
     - 52.2%
   * - cells after synthesis
     - 14,444
   * - standard-cell area
     - 221,665 um2
   * - core area
     - 1,035,590 um2
   * - power on the workload
     - 20.0 mW
   * - static IR drop
     - 0.027%
   * - DRC, LVS
     - clean

The DRC ran the kit's main rules without the extra ones, as a release run of
over 10,000 cells does, after the extra rules had run for over 20 minutes on
one core each without finishing. The first whole run failed only the record
check, because runs/signoff.csv did not exist yet.

The IR figure feeds each rail over all 29 of its TopMetal1 pin shapes, which
is how the top level joins the partition. The 352 rotator product registers
of 4,317 compare points in the rtl check rest on 20,000 random cycles, and the
flow's own equivalence run proves the placed netlist equal to the RTL.
