Release 3.0: the 128 MHz grade
==============================

Release 3.0 is release 2.1's block signed off at 128 MHz (7.8125 ns) as well
as at the specification's 115.2 MHz, on the same outlines, pins and function.
There is no RTL change. Both levels are synthesized against 7.8125 ns and laid
out anew with the repairs held to the grade's setup floor.

Trial layout
------------

Before the plan's fixes were fixed, one trial layout of each level was made
from the netlists synthesized at 7.8125 ns, with the repairs after the
floorplan and the tree at ``SETUP_SLACK_MARGIN`` = 0.4 ns and release 2.1's
ECO margins (0.02 ns setup, 0.03 ns hold). Its path classes are in
runs/speed_3_0_trial.rst. It decided the plan: no class needed an RTL change.

.. list-table::
   :header-rows: 1

   * - figure, trial
     - partition
     - top
     - flat
   * - setup WNS at slow, 7.8125 ns (sign-off timing, ``--only timing``)
     - +0.500 ns
     - +0.556 ns
     - +0.500 ns
   * - hold WNS at fast
     - +0.047 ns
     - +0.118 ns (any corner)
     - +0.047 ns
   * - setup WNS read by the flow's ECO stage at slow
     - +0.605 ns
     - +0.521 ns
     -
   * - cells after synthesis (release 2.1)
     - 14,185 (13,904)
     - 20,553 (20,392)
     -
   * - cells routed, without fill (release 2.1)
     - 16,963 (16,833)
     - 27,469 (26,675)
     - 95,321 (94,007)
   * - power on the workload at 128 MHz, typical
     - 19.762 mW
     - not run
     -

Synthesis's own estimate met 7.81 ns with 0.15 ns to spare at both levels.
The partition's ECO stage read its setup
0.105 ns above the sign-off's and its hold 0.018 ns above, because it
extracts at nominal RC for both corners; its margins were raised to 0.5 ns and
0.07 ns for the layouts of record (design review G2, G3).

Two placements of the top at 7.8125 ns differed by 0.36 ns of setup at
placement (+0.002 ns and -0.358 ns, ideal clock) on the same netlist, because
the partition's views changed between them. Placement alone was therefore not
used to judge the grade; the routed sign-off timing was.
