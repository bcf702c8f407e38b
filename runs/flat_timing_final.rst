Flat timing of the signed-off layouts
=====================================

``make checks`` ran on the layouts that the last sign-off runs judged: the
partition with its port-register strips and the budget of 0.93, 0.62 and
0.41 ns, and the top with each scan chain entering its partition from the
block's scan input. Netlists and parasitics are the sign-off command's own
(``layout/final.v`` and ``parasitics/*.spef`` of each level), each partition
read with ``read_spef -path``.

.. list-table::
   :header-rows: 1

   * - figure
     - func slow
     - func fast
     - shift slow
     - shift fast
     - limit
   * - setup WNS (ns)
     - +0.619
     - +2.738
     - +18.152
     - +19.079
     - 0
   * - hold WNS (ns)
     - +0.200
     - +0.007
     - +0.201
     - +0.006
     - 0
   * - insertion, 7,956 flop and SRAM clock pins (ns)
     - 1.908
     - 0.847
     - 1.908
     - 0.847
     - 5.1
   * - skew (ns)
     - 0.634
     - 0.284
     - 0.634
     - 0.284
     - 0.7
   * - partition pin latency less budget (ns)
     - +0.039 to +0.051
     - -0.007 to +0.003
     - the same
     - the same
     - 0.15
   * - top port registers, spread about their mean (ns)
     - 0.162
     - 0.075
     - 0.162
     - 0.075
     - 0.50

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - hold buffers
     - partition 508 cells, 5,421 um2, 2.45%; top 135 cells, 1,330 um2,
       0.33% (limit 10%)
   * - utilization and channels
     - partition 52.2%; three channels of 10.08 um (limit 20 um)
   * - scan shift
     - 8 chains of 990 to 993 flops hold all 7,939 flops and shift a pattern
       from ``scan_in`` to ``scan_out``
   * - reset X-check
     - no control output unknown after reset, on the RTL and on the netlists

Every check passed. The flat skew, 0.634 ns at slow, is the closest to its
limit: the spine's register tree spreads over 0.37 ns, and the trunk's delay
stages match the mean arrival of the partitions' registers to that of the
spine, not the extremes. The flat hold margin at fast, 7 ps, is on the
``lo_phase`` outputs (``lo_phase[11]`` 7 ps, ``lo_phase[14]`` 14 ps), whose
budget has a minimum output delay of 0.
