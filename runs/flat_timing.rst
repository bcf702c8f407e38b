Flat timing of the first routed block
=====================================

``scripts/flat_timing.tcl`` read the first routed top and the partition it was
built against, each with parasitics extracted by the sign-off command, linked
the four partitions into the top and timed both modes at the slow and fast
corners with 5% derates and the specification's uncertainty.

.. list-table::
   :header-rows: 1

   * - figure
     - func slow
     - func fast
     - shift slow
     - shift fast
   * - setup WNS (ns)
     - +0.686
     - +2.854
     - +7.366
     - +8.707
   * - hold WNS (ns)
     - +0.130
     - +0.001
     - +0.130
     - +0.001
   * - insertion, 7,956 clock pins (ns, limit 5.1)
     - 1.677
     - 0.763
     - 1.677
     - 0.763
   * - skew (ns, limit 0.7)
     - 0.419
     - 0.201
     - 0.419
     - 0.201
   * - partition pin latency / budget (ns)
     - 0.750 / 1.30
     - 0.330 / 0.70
     - same
     - same

The only miss was the partition's budget: its source latency still held the
plan's first estimate of 1.3 ns at slow, while the matched trunk delivers the
clock to the partition pins in 0.75 ns. The budget
(``constraints/pae_quad_budget.sdc``) now carries 0.75 ns at slow and 0.33 ns
at fast, and 0.52 ns at the typical corner, which lies between them and is
not timed flat. The budget moved again when the scan order of the top changed
(top_scan_order.rst).

The worst flat hold path at fast, 1 ps, ends at ``A_DIN[22]`` of channel 1's
SRAM in every partition. The same pin has 44 ps when the partition is timed
alone, so the flat run sees less margin than the partition's own run, as
expected from the top's early clock arrival at the partition pins. This run
was made on the partition before its port registers were held to the edges
and its hold margin raised; the flat run on the final layouts replaces it.
