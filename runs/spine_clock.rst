Spine clock balanced against the partitions
===========================================

The signed-off block read 0.634 ns of flat skew at slow against the limit of
0.7 ns, and 7 ps of flat hold slack at fast on ``lo_phase``. Both came from
the top's clock. The clock report of the flat block (``scripts/clock_report.tcl``,
late arrivals of every flop and SRAM clock pin, the sign-off command's own
netlists and parasitics of both levels) gave the cause:

::

   before, slow                pins  min    mean   max    spread
   spine registers             3175  1.518  1.598  1.662  0.145
   spine SRAM                     1  1.274  1.274  1.274
   u_quad0 registers           1191  1.778  1.819  1.896  0.118
   u_quad0 SRAMs                  4  1.514  1.539  1.565  0.051

* The reference memory hung on the tree builder's register tree, which
  clocked it 0.24 ns before the spine's registers and 0.63 ns before the
  latest partition register. That pair set the flat skew.
* The trunk's delay stages matched the spine's registers to the midpoint of
  the partition view's shortest and longest clock paths. The shortest path
  ends at the partition's SRAMs, which its tree clocks 0.28 ns before its
  registers, so the spine's registers came out 0.22 ns (slow) and 0.11 ns
  (fast) before the partitions' registers.

Fix
---

* The reference memory leaves the tree builder's net before the tree is
  built. After it, the memory gets a branch of its own from the trunk's root:
  a driver beside the root and a leaf buffer below the memory.
* The register tree gets its own driver beside the root, so that each delay
  cell in front of it drives one input. The first attempt put the delay cell
  straight in front of the tree's root buffers, and a single cell added
  0.93 ns.
* The target of each branch is measured, not taken from the view: the
  routed partition's clock report (``build/pae_quad/pae_quad_clock_slow.txt``)
  gives the mean insertion of its registers (0.828 ns) and SRAMs (0.565 ns)
  from its clock pin. Delay cells from a list (``sg13g2_dlygate4sd3_1``,
  ``sg13g2_dlygate4sd1_1``, ``sg13g2_buf_2``, ``sg13g2_buf_1``) go in front of
  the register tree, the memory branch or the partitions' trunk, the longest
  that fits the gap first, until each gap is under 0.03 ns or no cell fits.
* The top's hold repair aims 0.15 ns above zero, as the partition's does.
  With 0.1 ns, one trial layout read 22 ps of flat hold at fast on the west
  sample registers.

The trials, each judged in flat timing on the sign-off command's parasitics
of the top (``signoff run --only parasitics``):

.. list-table::
   :header-rows: 1

   * - trial
     - flat skew, slow (ns)
     - flat hold, fast (ns)
     - spine and partition register means, slow (ns)
     - partition pin, slow (ns)
   * - signed-off layout
     - 0.634
     - +0.007
     - 1.598 / 1.819
     - 0.97
   * - memory branch, register driver, one delay cell
     - 0.403
     - +0.048
     - 1.502 / 1.582
     - 0.73
   * - with ``sg13g2_buf_1`` in the list (a buffer in front of the trunk too)
     - 0.457
     - +0.022
     - 1.703 / 1.719
     - 0.87
   * - the same with a hold margin of 0.15 ns
     - 0.451
     - +0.047
     - 1.708 (all sinks)
     - 0.87
   * - south port region, re-placed (the layout carried on)
     - 0.399
     - +0.069
     - 1.556 / 1.585
     - 0.73

The delay cell list gives steps of 0.07 to 0.55 ns at the slow corner, and
the placement estimate that the balance reads differs from the extracted
wires by up to 0.1 ns, so the spine's mean lands within about 0.05 ns of the
partitions' registers rather than on them.

After
-----

The layout carried on, at slow and fast:

::

   after, slow                 pins  min    mean   max    spread
   all sinks                   7956  1.263  1.568  1.662  0.399
   spine registers             3175  1.458  1.556  1.639  0.181
   spine SRAM                     1  1.286
   u_quad0 registers           1191  1.544  1.585  1.662  0.118
   u_quad0 SRAMs                  4  1.280  1.305  1.331  0.051

   after, fast
   all sinks                   7956  0.558  0.704  0.764  0.206
   spine registers             3175  0.644  0.688  0.731  0.087
   spine SRAM                     1  0.558
   u_quad0 registers           1191  0.701  0.723  0.764  0.063
   u_quad0 SRAMs                  4  0.582  0.598  0.614  0.032

The flat skew at slow, 0.399 ns, is now set inside the partition: its SRAMs'
clock pins (1.280 ns) against its latest register (1.662 ns). The partition's
own spread from its clock pin is 0.382 ns (0.586 to 0.968 ns in its sign-off
parasitics), and the four partition pins differ by 0.017 ns, so no change at
the top can bring the flat figure under about 0.40 ns. The partition's tree
was left as it is, since 0.40 ns is under the 0.5 ns aimed at.

The partition pins now see 0.72 to 0.74 ns at slow, 0.46 to 0.48 ns at typical
and 0.31 to 0.33 ns at fast in flat timing, against the budget's 0.93, 0.62 and
0.41 ns. The budget took the new flat figures (0.73, 0.47 and 0.32 ns), and
the partition was signed off again against them.

Flat hold and the reference arrival
-----------------------------------

On the signed-off layout, ``lo_phase[11]`` read +0.007 ns of hold at fast in
flat timing and +0.174 ns in the top's own sign-off (the sign-off's worst hold,
+0.073 ns, was on another path). Port budgets count from the mean clock
arrival at the registers, and two things moved that reference between the two
runs:

* The top's sign-off reads the partitions by their Liberty views, so its mean
  is that of the spine's 3,176 registers. Flat timing sees all 7,939 flops,
  and the partitions' later registers pulled the mean later: 0.757 ns at fast
  against the spine's 0.690 ns, 0.067 ns on every output's hold check.
* Flat timing reads the constraints in the router's timer, which counts an
  output's minimum delay from the reference register's late arrival, where
  OpenSTA, which the sign-off runs, takes its early arrival. That took about
  0.10 ns more from the flat figure (runs/handoff_readback.rst).

The first is fixed at its cause: with the spine balanced, the two means lie
0.016 ns apart at fast. The second is a difference of the timers and stays;
it makes flat timing the more pessimistic of the two on output hold. On the
layout carried on, ``lo_phase`` hold at fast reads +0.125 ns flat and +0.229 ns
in the sign-off, and the worst flat hold is +0.069 ns, on partition SRAM data
pins. Hold repair at the top now aims 0.15 ns above zero, as the partition's
does.

Not done
--------

The placement of the register tree is still the tree builder's, under a skew
bound of 0.3 ns. Separate trees for the spine's regions, joined by a matched
trunk, were set aside: a tree built only on listed nets leaves the branches
behind the top's 56 clock gates unbalanced unless each gated net is listed
too, and the register tree's spread (0.181 ns at slow) is under the
partition's own.
