Top-level scan order and equivalence
====================================

The first whole sign-off run of the top passed every check but ``equiv`` and
``rtl``:

::

   FAIL  equiv  5 of 6 items passed
     fail macros: 8 of 1064 macro inputs differ from the synthesised netlist:
     u_quad3/scan_in[0], u_quad3/scan_in[1], u_quad2/scan_in[0], ...
   FAIL  rtl    4 of 6 items passed
     error registers: 201 of 3175 registers' next states are undecided, with
     differences elsewhere: u_meas.u_channel_demod.product_ic[10], ...

The top's stitch ran each chain from ``scan_in[j]`` through the top's flops
into the partition, so the partitions' scan inputs came from top flops in the
layout, while the RTL wires them to the block's ports. The sign-off command
compares every input of a hardened block, and ``[[inserted]]`` covers only the
block's own ports, so the difference stood even with ``scan_en`` held at 0.
The undecided multiplier registers rest on random cycles, which the command
accepts only where nothing else differs.

Each chain now enters its partition straight from ``scan_in[j]``, as in the
RTL, leaves it through the partition's lockup latch and then runs through the
top's flops to ``scan_out[j]``. Chain lengths are unchanged (990 to 993
flops).

The new order changed the spine's register tree enough that the trunk's
balancing loop put delay stages in front of the partitions, which moved the
partition pins from 0.69 to 0.93 ns at slow and from 0.31 to 0.41 ns at fast.
The partition budget was set to the new arrivals (0.93, 0.62 and 0.41 ns at
slow, typical and fast), and both levels were signed off again.

.. list-table::
   :header-rows: 1

   * - figure (flow's clock report)
     - top flops before the partition
     - partition before the top flops
   * - partition pin arrival, slow / fast (ns)
     - 0.692 / 0.314
     - 0.935 / 0.410
   * - flat insertion estimate, slow (ns)
     - 1.140 to 1.587
     - 1.193 to 1.764
   * - flat skew estimate, slow (ns)
     - 0.447
     - 0.571
   * - setup slack estimate, slow (ns)
     - +0.961
     - +0.655
