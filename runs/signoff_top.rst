Sign-off of the top level
=========================

The whole sign-off command ran on the routed top, in which each scan chain
enters its partition from the block's scan input, and gave SIGNOFF PASS: 30
checks passed, among them levels (the partition's own run passed on the same
GDS and RTL), and frozen, rebuilt, faults and record had nothing to judge. The
verdict lines are in runs/signoff_chirripo_pae.txt.

The run before it failed only ``crossings``:

::

   FAIL  crossings    1 of 2 items passed
     fail unlisted/func: 8 crossings with no [[crossing]] entry:
     scan_in[7] (asynchronous) to u_quad3.scan_in[1] (smp_clk)

With the chains entering the partitions straight from the ports, the
functional mode's false path on ``scan_in`` made the port asynchronous to the
partitions' clocked scan inputs. The port carries no function while
``scan_en`` is 0, so it is listed as a crossing of scheme ``other`` in the
functional mode, with that reason. The sign-off command prints such an entry
as taken on its reason, not verified.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, slow / typical / fast (func)
     - +0.921 / +2.205 / +2.885 ns
   * - hold WNS, slow / typical / fast (func)
     - +0.222 / +0.126 / +0.073 ns
   * - setup WNS, slow (shift)
     - +18.247 ns
   * - clock latency and skew of the top's registers, slow
     - 1.506 ns, 0.135 ns
   * - port-register skew
     - 0.059 ns
   * - clock slew at the registers
     - 52.9 ps
   * - power on the workload, the four partitions included
     - 107.7 mW (84.0 mW of it in the partitions and SRAMs)
   * - static IR drop
     - 0.238% (2.86 mV), fed at the 174 and 177 TopMetal2 pin shapes
   * - cells, all levels
     - 75,913
   * - DRC, LVS
     - clean (the kit's main rules, without the extra rules)

The top's timing reads each partition by its Liberty view, so the paths inside
the partitions are timed in the partition's own run and in the flat run
(flat_timing_final.rst).
