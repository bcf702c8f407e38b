Release 3.0: the 128 MHz grade
==============================

Release 3.0 is release 2.1's block signed off at 128 MHz (7.8125 ns) as well
as at the specification's 115.2 MHz, on the same outlines, pins and function.
There is no RTL change. Both levels are synthesized against 7.8125 ns and laid
out anew with the repairs held to the grade's setup floor.

Trial layout
------------

Before the plan's fixes were settled, one trial layout of each level was made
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

The review of the speed plan (design review G1 to G9) then raised the ECO
stage's margins and added the SRAM lead to the flat check, the strobes to the
path classes and the period and power goals to the 115.2 MHz sign-offs. Its
rows landed before the layouts of record.

Layouts of record
-----------------

Both levels were laid out again from the same netlists with the reviewed
flow. In the partition the ECO stage found one hold miss in its extraction
(+0.065 ns at fast against its 0.07 ns margin) and mended it with one buffer
(+0.101 ns). At the top the stage first failed: with the partition's 0.5 ns
setup margin it counted 18 endpoints under the margin, all ``ref_word``
registers of the reference SRAM at +0.482 ns in its own extraction, which no
sizing moves, and two rounds of repair left them there. The top's extraction
reads setup 0.035 ns below the sign-off's, so its margin is 0.42 ns; the
stage then passed the top on unchanged, and the sign-off read those paths at
+0.526 ns flat.

The global route of the top ended with 5 gcell edges over their adjusted
capacity by 6 tracks in all, each with free tracks left (tightest area 98%,
0% of the die above 100%), where release 2.1 had none. Detailed routing
finished with no violation. The partition's global route had no overflow.
The placed, congestion and routed pictures of both levels are in doc/images.

.. list-table::
   :header-rows: 1

   * - sign-off run (``signoff run --record``)
     - verdict
     - period
     - setup / hold WNS
     - power, typical
   * - ``pae_quad``
     - SIGNOFF PASS, 29 checks
     - 7.8125 ns
     - +0.500 / +0.082 ns
     - 19.763 mW (goal 20.2)
   * - ``chirripo_pae``
     - SIGNOFF PASS, 30 checks
     - 7.8125 ns
     - +0.527 / +0.117 ns
     - 99.491 mW (goal 107.3)
   * - ``pae_quad-115``
     - SIGNOFF PASS, 29 checks
     - 8.68 ns
     - +1.368 / +0.082 ns
     - 17.787 mW (goal 18.2)
   * - ``chirripo_pae-115``
     - SIGNOFF PASS, 30 checks
     - 8.68 ns
     - +1.395 / +0.117 ns
     - 89.544 mW

Speed plan against the layouts of record
----------------------------------------

Flat timing at slow, 7.8125 ns (runs/speed_3_0.rst, ``make checks-speed``);
the predicted figures are the trial's.

.. list-table::
   :header-rows: 1

   * - class
     - release 2.1 at 7.8125 ns
     - predicted
     - measured
   * - rotators
     - +0.335
     - +0.500
     - +0.500
   * - reference SRAM read
     - +0.304
     - +0.552
     - +0.526
   * - demodulators
     - +0.066
     - +0.634
     - +0.662
   * - capture SRAM read
     - +0.617
     - +0.670
     - +0.670
   * - south inputs
     - +0.471
     - +0.736
     - +0.747
   * - vectoring CORDIC
     - +0.162
     - +0.807
     - +0.773
   * - coefficient generation
     - +0.168
     - +0.786
     - +0.810
   * - estimate multiply
     - +0.273
     - +0.678
     - +0.818
   * - estimate correlation
     - +0.109
     - +1.093
     - +0.954
   * - control (register file, decoder, status)
     - +0.361
     - +1.046
     - +0.956
   * - normalizer
     - +0.253
     - +1.208
     - +1.012
   * - apply strobe, worst partition
     - +2.513
     - +2.864
     - +2.160
   * - capture trigger, worst partition
     - +4.651
     - +4.674
     - +4.821
   * - flat hold at fast (floor +0.03)
     - +0.085
     - about +0.05
     - +0.082

Every class keeps the floor. The apply strobe lost 0.7 ns against the trial:
its path now ends at a ``sine`` register of ``u_quad3``'s channel 3 with
4.917 ns of data delay, where the trial's ended with 4.191 ns. The strobe
fans out to 384 registers through each channel's coefficient gate, and the
layout of record spreads that tree differently; it keeps +2.16 ns.

Both rates
----------

The same layouts were signed off at both periods with the same budget, since
the partition's clock latencies and port delays do not depend on the period.
The flat timing at 8.68 ns reads setup +1.367 ns at slow and hold +0.082 ns
at fast, the 7.8125 ns figures plus 0.8675 ns for setup and the same hold.

.. list-table::
   :header-rows: 1

   * - power on the workload, typical
     - 128 MHz
     - 115.2 MHz
     - release 2.1 at 115.2 MHz
   * - partition, each
     - 19.763 mW
     - 17.787 mW
     - 17.727 mW
   * - top with its four partitions
     - 99.491 mW
     - 89.544 mW
     - 88.879 mW
   * - leakage, partition / top's own cells
     - 0.004 / 0.006 mW
     - 0.004 / 0.006 mW
     - 0.004 / 0.005 mW

The breakdown at 128 MHz is in runs/power_3_0.rst.

Release 2.1 against release 3.0
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1
     - release 3.0
     - cause of a worse figure
   * - flat setup WNS at slow, 7.8125 ns / 8.68 ns
     - +0.066 / +0.934
     - +0.500 / +1.367
     -
   * - partition / top setup WNS at 7.8125 ns
     - +0.335 / +0.066
     - +0.500 / +0.527
     -
   * - hold WNS at fast, partition / top / flat
     - +0.085 / +0.087 / +0.085
     - +0.082 / +0.117 / +0.082
     - the partition's SRAM data pins; within the ECO's 0.07 ns margin in its
       extraction, which reads 0.018 ns above the sign-off
   * - flat insertion, slow / fast
     - 1.788 / 0.799 ns
     - 1.967 / 0.855 ns
     - the top's register branch carries one more delay cell (its first round
       found a gap of +0.098 ns to the partitions' registers, which the
       partition's tree puts 1.93 ns after the pin at slow)
   * - flat skew, slow / fast
     - 0.468 / 0.220 ns
     - 0.407 / 0.178 ns
     -
   * - partition pins against the budget, slow / fast
     - 0.034 / 0.032 ns
     - 0.004 / 0.015 ns
     -
   * - hold buffers, top / partition
     - 2.66% / 3.02%
     - 3.56% / 2.99%
     - 1,466 at the top where there were 1,028: 197 in the read chain beside
       the partitions (70 in 2.1) and 396 at the west sample ports (407);
       the rest rose by about 150 across the spine, not traced further
   * - cells routed without fill, top / partition / all
     - 26,675 / 16,833 / 94,007
     - 27,610 / 16,964 / 95,466
     - synthesis at 7.8125 ns (281 more in the partition, 161 at the top)
       and the hold buffers above
   * - standard-cell area, top / partition (um2)
     - 416,838 / 215,322
     - 425,758 / 214,457
     - as the cells
   * - partition utilization
     - 51.58%
     - 51.50%
     -
   * - wire length, top / partition (um)
     - 1,530,462 / 746,653
     - 1,646,807 / 761,748
     - at the top 7.6% longer: hold buffers and the repairs' buffers on the
       engine's long nets; not broken down by net
   * - global route, top
     - no overflow, 95% tightest
     - 6 tracks over the adjusted capacity on 5 edges, 98% tightest
     - as the wire; detailed routing clean
   * - static IR drop, partition / top
     - 0.033% / 0.171%
     - 0.030% / 0.192%
     - the top's worst point stays at the west input buffers of
       ``smp_i[11]`` and its neighbours (11.97, 120.79 um), a column at the
       core's west edge fed through the Metal1 rails from the TopMetal1 strap
       at x = 21.4 um, since the Metal5 straps start at x = 58 um; the
       buffers switch 11% more often at 128 MHz
   * - power at 115.2 MHz, partition / block
     - 17.727 / 88.879 mW
     - 17.787 / 89.544 mW
     - the repairs' and hold buffers' cells
   * - mutants, top / partition
     - 29 of 30, 19 of 20 / 29 of 30, 19 of 20
     - the same
     -
   * - coverage
     - 100% of lines and branches
     - 100% (925 lines, 553 branches)
     -

Weak points of release 2.1
--------------------------

The trunk reached ``u_quad2`` and ``u_quad3`` 0.03 ns before ``u_quad0`` and
``u_quad1``. Release 2.1's partition view gave its clock pin 0.134 pF, since
the tree builder hung a ``buf_16`` and a ``buf_8`` on the port. That load on
the four ``buf_8`` trunk leaves amplified the south leg's extra 6 fF of wire
into 0.015 ns at ``clock_trunk_south`` and 0.011 ns at the leaves. In release
3.0 the port drives one ``buf_8`` (0.079 pF), and the four pins arrive within
0.003 ns at slow and 0.004 ns at fast.

The top's worst IR point stays at the south-west input buffers, for the cause
in the table; at 0.192% it uses an eighth of the level's 1.5% share, so the
grid was not changed.

Flat skew is 0.407 ns at slow. The earliest pin is the reference SRAM's
clock, ``u_meas.u_ref_capture.u_sram.u_macro/A_CLK`` (1.560 ns), and the
latest a register behind a gate of the register file,
``u_regfile.g_channel[0].corr_held[11]`` (1.967 ns). The SRAM is clocked
early on purpose: its read register needs the lead (at least 0.275 ns in
release 3.0, held to 0.2 ns by the flat check).

Hand-off
--------

The hand-off set was rebuilt at 128 MHz: the SDC of each level, mode and
corner, the partition's budget and its Liberty views under the new
constraints, and the clock reports. Read back in OpenSTA, it gives the top's
sign-off WNS exactly at every mode and corner. Of the port paths, all but one
are within 0.001 ns of the sign-off's; ``rst_n`` at fast reads 0.013 ns less
setup (+2.278 ns) because its worst path ends at ``u_status.sts_data[6]``,
where the sign-off's table keeps only the worse path from ``sts_ready``. The
first rebuild read the fast corner 0.013 ns apart on every port, because the
set's reference register was OpenSTA's own pick on the set's netlist rather
than the sign-off's; the set now takes the sign-off's.

Release run
-----------

Commit 1909d42, the release candidate, was cloned clean beside the locked
folder with an empty build folder and an empty HOME, on a machine with the
same tool versions as the layouts of record (tools/README.rst). ``make
signoff`` then ``make handoff``, ``handoff-readback``, ``doc-pins-check`` and
``handoff-bad`` ran in 31 minutes, every one exiting 0.

- ``signoff run --release``: SIGNOFF PASS on ``pae_quad`` (30 checks),
  ``chirripo_pae`` (31 checks, ``levels``, ``goals`` with the period,
  die-area and power goals, and ``record`` among them), ``pae_quad-115`` (30)
  and ``chirripo_pae-115`` (31), each with the lock compared and the
  testbench included. Every figure of the four runs equals runs/signoff.csv:
  setup +0.500, +0.527, +1.368 and +1.395 ns, hold +0.082 and +0.117 ns,
  power 19.763, 99.491, 17.787 and 89.544 mW.
- The partition's identity with flow/pae_quad_3_0.sha256 passed (final DEF,
  GDS, LEF and the three Liberty views).
- The project's checks all passed (15 PASS lines, no MISS or FAIL): flat
  setup +0.500 ns and hold +0.082 ns at 7.8125 ns, skew 0.407 ns at slow,
  insertion 1.967 ns, SRAM lead 0.275 ns, partition pin latency within
  0.015 ns of its budget, hold buffers 2.99% and 3.56%, the lockstep
  comparison and the rotator proof. The path classes (``make checks-speed``)
  gave every figure of runs/speed_3_0.rst. Cells: 16,964 per partition,
  27,610 at the top, 95,466 in all, of which 1,677 spares. The library
  record covers 50 steps and 225 reads, all of revision 0.1.4. The power
  breakdown summed to 19.763 and 99.491 mW and failed on its planted fault.
- The stricter antenna deck listed 401 gate inputs, none over the limit,
  worst metal ratio 199.8.
- The hand-off set holds 39 files and its manifest; its read-back passed at
  every level, mode and corner, the pin tables match the top's LEF, and each
  read-back check failed on its planted fault.

CI (``.ci/run``) on a clean clone of the same commit with an empty HOME
passed in about 4 minutes.

In the same clone after the sign-off, ``make checks-bad``,
``pae_quad-eco-fault``, ``chirripo_pae-eco-fault``, ``checks-antenna-bad``
and ``doc-pins-bad`` each exited 0, every check failing on its planted input
(flat latency, hold margin and SRAM lead, hold buffers, utilization and
outline, a broken scan chain, an unknown reset input, the ECO stage held to
a 1 ns hold margin with no repair round, antenna ratio and deck time-out, and moved pins).

What was not run
----------------

The share of the repair margin in the result was not isolated by a trial of
its own. The top's hold-buffer increase outside the read chain and the wire
length increase were not broken down by net.
