Chirripo-PAE implementation plan
================================

Chirripo-PAE is the LO phase-alignment engine of a 16-channel beamforming
receiver in IHP SG13G2, clocked at 115.2 MHz. What is seen at its ports is
given in the interface specification (doc/interface.rst). This document gives
how it is built: levels, units, clocking, reset, floorplan and power.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - contents
   * - top
     - ``chirripo_pae``
     - 1
     - reset pipeline, sample port registers, reference capture and its SRAM,
       measurement engine, tracking loop, coefficient generator and staging
       registers, trigger and apply registers, command decoder, register file,
       status unit, read chain
   * - partition
     - ``pae_quad``
     - ``u_quad0`` (south) to ``u_quad3`` (north)
     - four channels with input registers, rotators, output registers,
       capture SRAMs and their controllers, read path and coefficient
       registers

``u_quadK`` serves channels 4K to 4K+3. The partition is hardened once and
placed four times. Its parameter ``COEF_WIDTH`` is 14: the first synthesis
gave 10,744, 12,651 and 14,242 cells per partition at widths 10, 12 and 14,
and 14 comes nearest the estimate of 17,000 (runs/synthesis.rst).

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - edge
     - driven by or driving
   * - ``smp_clk``, ``rst_n``, ``scan_en``
     - in
     - 1 each
     - west
     - clock trunk, reset pipeline, scan enable tree
   * - ``smp_i``, ``smp_q``
     - in
     - 48 each
     - west
     - the top's sample port registers (stage 1)
   * - ``coef_cos``, ``coef_sin``
     - in
     - 4 x COEF_WIDTH each
     - west
     - the top's staging registers, channel j of the partition in bits
       W*j+W-1:W*j
   * - ``coef_apply``, ``cap_trigger``
     - in
     - 1 each
     - west
     - the top's apply and trigger registers
   * - ``meas_en``, ``meas_channel``, ``meas_addr``
     - in
     - 1, 2, 9
     - west
     - the read chain's stage beside the partition
   * - ``meas_data``
     - out
     - 24
     - west
     - the read chain's return stage, {q, i}
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - west
     - block scan chains
   * - ``out_i``, ``out_q``
     - out
     - 48 each
     - east
     - block outputs

Every path across the partition boundary runs from a register to a register,
with only wire and buffers between them. ``coef_apply`` drives the enables of
the coefficient registers directly, and ``cap_trigger`` is taken by a register
at the west edge.

Partition timing rules:

- ``smp_i`` and ``smp_q`` are taken into the stage-2 input registers at every
  edge.
- The coefficient registers of all four channels load ``coef_cos`` and
  ``coef_sin`` at the edge that samples ``coef_apply`` high. ``coef_apply`` is
  high for the one cycle after edge *P*, so they load at *P* + 1 and the
  stage-3 products of edge *P* + 2, which come from the sample of edge *P*, use
  them.
- ``cap_trigger`` is high for the one cycle after edge *T*. The SRAM of every
  channel is written at edges *T* + 7 + *a* for address *a* = 0 to 511, with
  the stage-6 output register's value as data, which is the sample of edge
  *T* + 1 + *a*. The word is {8'b0, q, i}.
- A read request sampled at edge *r* (``meas_en`` high) returns the word of
  channel ``meas_channel`` at address ``meas_addr`` on ``meas_data`` after edge
  *r* + 5. After a request with ``meas_en`` low, ``meas_data`` is zero. The
  stages are the west request register (*r*), the SRAM control register beside
  the macro (*r* + 1), the macro itself (*r* + 2), the output register at the
  macro's pins (*r* + 3), the channel select register (*r* + 4) and the
  west-edge output register (*r* + 5). The block drops a read whose macro
  edge *r* + 2 is one of the capture's write edges (*T* + 7 to *T* + 518),
  and ``meas_data`` after *r* + 5 then repeats that channel's read register,
  the word of its last read that was not dropped.
- The partition's reset register samples ``rst_n`` at every edge, and the
  partition's logic takes its output as a synchronous reset. The block loses
  every read whose word has not reached ``meas_data``, and ``meas_data`` is
  zero from the edge after the reset register samples ``rst_n`` low.

Sample path
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - register
     - level
     - placed
   * - 1
     - sample port register
     - top
     - at the west pins, beside the partition that it feeds
   * - 2
     - input register
     - partition
     - at the partition's west edge
   * - 3
     - rotator products
     - partition
     - west part
   * - 4
     - rotator sums
     - partition
     - middle
   * - 5
     - rounded and saturated result
     - partition
     - middle band
   * - 6
     - output register
     - partition
     - at the east edge, driving ``out_i`` and ``out_q``

Stage 1 and the sample registers have no reset. Stages 2 to 6 are cleared by
reset, which gives the zero output of the reset sequence.

Reset
-----

``rst_n`` is registered at the south pins (``rst_pipe[0]``), passed through two
more top registers (``rst_pipe[1]``, ``rst_pipe[2]``, the last at mid-height)
and sent to all four partitions, each of which registers it once more at its
west edge. The top's own logic takes ``rst_pipe[0]`` as its synchronous reset.
The registers behind ``cmd_ready``, ``sts_valid`` and ``lo_valid`` also take
the ``rst_n`` pin into their D logic, so these outputs fall after the first
edge that samples ``rst_n`` low. A counter started by the reset's release sends
the reset LO command and holds ``cmd_ready`` low for the cycles that the
interface specification gives. In shift mode the reset register outputs are
ordinary chain flops, and ``scan_en`` is not combined with the reset.

Capture and measurement
-----------------------

One trigger register in the top drives all four partitions and the reference
capture controller. The reference buffer is written from the reference's
stage-1 register at edges *T* + 2 + *a*, five cycles before the channel
buffers, so address *a* of all 17 buffers holds samples that crossed the west
edge at the same edge *T* + 1 + *a*.

The measurement engine issues one read a cycle, 512 for each channel, with 8
idle cycles between passes. A request leaves the engine's request register and
runs south along the spine through one stage beside each partition, from
``u_quad3`` down to ``u_quad0``, and then north again through one stage beside
each partition. Each partition takes its request from the northbound stage
beside it, so ``u_quad0`` sees it first. The words return north through one
OR stage beside each partition. A partition further north sees its request
later by one stage and returns its word through one stage fewer, so every
partition's word reaches the engine after the same number of cycles. The
reference buffer is read from the same request register, and its word is
delayed to arrive in the same cycle. Words of equal address therefore always
meet the same NCO phase, which the measurement depends on, because at a
38.4 MHz tone the NCO turns 120 degrees a cycle.

Two demodulators share the NCO, and their sums are the channel and reference
phasors. The reference phasor depends only on the captured reference and on
the NCO step, which the NCO takes in the first request cycle of each pass and
from which its phase restarts at 0. The reference buffer is therefore read and
demodulated in channel 0's pass, and again only in a pass whose step differs
from the step of the pass before it, after a write to NCO_STEP. In the other
passes the reference buffer is not enabled and the reference sums are kept, so
every result is the same as with a reference read in every pass.

At the end of a pass the phasors are normalized, multiplied, normalized again
and passed to a vectoring CORDIC, while the next pass is read. The loop step,
the divider split and the rotating CORDIC for the coefficients follow, and the
coefficients are written into the channel's staging registers over a narrow
write bus. After the 16th channel the LO command is sent, the settling count
runs, and the apply register is set.

.. list-table::
   :header-rows: 1

   * - step (*T* is the edge that sets the trigger register)
     - cycles
     - done by
   * - trigger to first write
     - 2 (reference), 7 (channels)
     - *T* + 7
   * - capture, 17 buffers at once
     - 512
     - *T* + 518
   * - 16 passes, the reference read with channel 0
     - 16 x (512 + 8)
     - *T* + 8,842
   * - last correlation, CORDIC, loop and coefficients
     - up to 120
     - *T* + 8,962
   * - one LO command for all 16 dividers
     - 1
     - *T* + 8,963
   * - settling count N (0 to 255), then the apply register
     - N + 1
     - *T* + 9,219 at N = 255
   * - limit
     -
     - *T* + 9,600

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - mode
     - SDC clock
     - source
     - period
     - setup / hold uncertainty
     - case analysis
   * - ``func``
     - ``smp_clk``
     - port ``smp_clk``
     - 7.8125 ns (128 MHz grade); 8.680 ns with ``SMP_PERIOD`` = 8.68
     - 0.26 / 0.05 ns
     - ``scan_en`` = 0
   * - ``shift``
     - ``scan_clk``
     - port ``smp_clk``
     - 40.0 ns
     - 0.26 / 0.05 ns
     - ``scan_en`` = 1

There is one clock domain and no crossing. Setup is signed off at the slow
corner (1.08 V, 125 C) and hold at the slow and fast corners, with 5% OCV on
cells and nets.

Speed grade
^^^^^^^^^^^

From release 3.0 the block is built and signed off as a 128 MHz grade
(7.8125 ns), on release 2.1's outlines, pins and function. The same layouts are
also signed off at the specification's 8.68 ns. The port delays, uncertainty
and derates keep their values in nanoseconds, so the absolute port budgets
leave 0.8675 ns less of the period inside the block. The setup floor is 5% of
the period at each level and flat, +0.39 ns at 7.8125 ns (+0.43 ns at
8.68 ns), and flat hold keeps +0.03 ns.

Every path class of release 2.1 was timed at slow at both periods on its
signed-off netlists and parasitics (``make checks-speed``; the tables are in
runs/speed_2_1.rst). The classes under the floor at 7.8125 ns are:

.. list-table::
   :header-rows: 1

   * - class
     - level
     - slack at 8.68 ns
     - data delay
     - slack at 7.8125 ns
   * - demodulators (NCO to the product registers)
     - top
     - +0.934
     - 7.000 ns
     - +0.066
   * - estimate correlation (step to ``correlation_im``)
     - top
     - +0.976
     - 6.957 ns
     - +0.109
   * - vectoring CORDIC (step to ``x``)
     - top
     - +1.030
     - 6.910 ns
     - +0.162
   * - coefficient generation (step to ``y``)
     - top
     - +1.036
     - 6.975 ns
     - +0.168
   * - normalizer
     - top
     - +1.121
     - 6.808 ns
     - +0.253
   * - estimate multiply
     - top
     - +1.141
     - 6.787 ns
     - +0.273
   * - reference SRAM read
     - top
     - +1.171
     - 7.022 ns
     - +0.304
   * - rotators (stage 2 to the product registers)
     - partition
     - +1.202
     - 6.753 ns
     - +0.335
   * - control (command decoder to the status reply)
     - top
     - +1.229
     - 6.580 ns
     - +0.361

Every other class keeps the floor unchanged: the capture SRAM read +0.617 ns,
the south inputs +0.444 ns, the east outputs +1.812 ns flat, the LO command
+1.697 ns, partition to spine +4.9 ns, and spine to partition against its
budget +4.0 ns and more inside the partition. The capture trigger and the
apply strobe each leave one top register in ``u_track_loop`` and reach all
four partitions in one cycle, so they are timed one partition at a time. The
trigger is registered at each partition's entry and has +4.622 to +5.459 ns
at the four partition pins (+4.651 to +5.492 ns flat) and +4.029 ns against
its 2.6 ns budget inside the partition. The apply strobe loads all 384
coefficient bits directly and has +2.603 to +3.531 ns at the pins, +2.513 to
+3.447 ns flat and +1.866 ns inside the partition. Scan shift at 25 MHz keeps
+9.077 ns in the partition and +18.112 ns at the top.

The misses share one cause. Release 2.1's netlists were synthesized against
8.68 ns. Synthesis maps each level to its target with a small margin in its
own estimate (0.15 ns at 7.8125 ns), so no path of release 2.1 was mapped
for less than about 7.4 ns of data delay. The misses are long carry
and multiplier chains with weak drivers on their select and operand nets
(``buf_1`` and ``inv_1`` cells of 0.25 to 0.35 ns each in the CORDIC's shift
select and the estimate's step decode), and for the reference SRAM a 32 fF
output net with a buffer on the way to ``ref_word``. The fixes, in the order
of preference:

* RTL: none needed. Synthesis at 7.8125 ns and repair to the floor recover
  every class in a trial layout (below), so no pipeline stage and no cycle of
  the update time is spent. The stages held in reserve, with their costs, are
  a register on the NCO outputs beside each demodulator (24 flops, one cycle a
  pass, 16 cycles of the 439 left at N = 255), a step decode registered one
  step ahead in the estimate and both CORDICs (about 30 flops, no cycle), and
  nothing for the rotators, whose stages are fixed by the 6-cycle sample path.
* Floorplan and placement: none beyond release 2.1's regions. The reference
  SRAM's read register is placed at its pins by timing-driven placement once
  the path is critical.
* Clock: no skew is added, but the SRAM reads rely on the lead that the tree
  gives them. Each SRAM's clock pin hangs on a short branch of its own (the
  capture SRAMs near the partition's root, the reference SRAM on the memory
  branch beside the top's root), and each read register sits behind a clock
  gate, so the read registers are clocked 0.28 ns (capture) and more
  (reference) after their SRAMs in the trial. Without that lead the reference
  read would have about +0.36 ns, under the floor. The flat check holds the
  lead to at least 0.2 ns at slow (``make checks-flat``), with a planted
  failure.
* Synthesis and sizing: the functional SDC's period is 7.8125 ns for
  synthesis, placement and every repair. Synthesis is the main lever: it
  maps both levels to 7.8125 ns with 0.15 ns to spare in its own estimate, for
  281 cells more in the partition and 161 at the top. The repairs after the
  floorplan and the tree keep ``SETUP_SLACK_MARGIN`` = 0.4 ns instead of zero.
  The ECO stage on the routed layout, which writes the final database, counts
  a miss below 0.5 ns of setup and 0.07 ns of hold in its own extraction,
  since on the trial partition that extraction read 0.105 ns of setup and
  0.018 ns of hold above the sign-off's, and its hold repair keeps the setup
  margin. The share of the repair margin in the result was not isolated by a
  trial of its own.

A trial layout of both levels with these settings, timed the same way
(runs/release_3_0.rst), predicts:

.. list-table::
   :header-rows: 1

   * - class
     - predicted slack at 7.8125 ns
   * - rotators, partition and flat
     - +0.500
   * - reference SRAM read
     - +0.552
   * - demodulators
     - +0.634
   * - capture SRAM read
     - +0.670
   * - estimate multiply
     - +0.678
   * - south inputs
     - +0.736
   * - coefficient generation
     - +0.786
   * - vectoring CORDIC
     - +0.807
   * - control (the loop's job channel to the register file's CORR bank)
     - +1.046
   * - estimate correlation
     - +1.093
   * - normalizer
     - +1.208
   * - capture trigger, flat, worst partition
     - +4.674
   * - apply strobe, flat, worst partition
     - +2.864
   * - flat hold at fast (floor +0.03 ns)
     - +0.047 in the trial, with release 2.1's ECO margin; about +0.05 with
       the ECO's hold margin of 0.07 ns

The tables of the trial are in runs/speed_3_0_trial.rst. The cost is no
cycle, 130 cells more in each partition and 794 at the top after routing
(about 1.4% of the block's cells, runs/release_3_0.rst), and the power of
the faster clock. The workload's power scales with the clock to about
19.7 mW per partition and 98.7 mW for the block. The trial partition took
19.76 mW.

The SRAM bounds the grade. Its Liberty gives a clock-to-output at slow of
6.38 ns (8 ps clock slew, 0.8 fF) to 6.69 ns (0.6 ns, 64 fF), and 6.43 ns at
the layouts' 0.1 ns clock slew and 5 fF, which is 6.75 ns with the 5% late
derate. The capturing flop's setup and the clock's variation between two
nearby registers take about 0.43 ns at slow (the trial's rotator pair), and
the uncertainty 0.26 ns. A single-cycle read whose SRAM and read register are
clocked together therefore keeps the floor only down to a period of about
7.84 ns (the reference read's 6.76 ns of data delay), above the grade's
period. With the leads of the trial, the capture read keeps the floor down to
about 7.53 ns and the reference read down to about 7.65 ns. A read of one
word a cycle has no RTL reserve, since the SRAM's output must be registered in
the cycle after its address.

Corners and libraries
---------------------

Every step that times or sizes cells reads one revision of the standard-cell
Liberty, the kit's installed copy (revision 0.1.4), and the memory's view of
the same corner. ``flow/libraries.mk`` names the files once.

.. list-table::
   :header-rows: 1

   * - corner
     - standard cells
     - memory
     - read by
   * - slow
     - ``sg13g2_stdcell_slow_1p08V_125C.lib``
     - ``..._slow_1p08V_125C.lib``
     - synthesis, placement and its repairs, the clock tree and its balance,
       setup and hold repair, the ECO stage, setup and hold sign-off
   * - typical
     - ``sg13g2_stdcell_typ_1p20V_25C.lib``
     - ``..._typ_1p20V_25C.lib``
     - views and budget figures, flat timing, power and IR drop at the
       sign-off (1.2 V supply)
   * - fast
     - ``sg13g2_stdcell_fast_1p32V_m40C.lib``
     - ``..._fast_1p32V_m55C.lib``
     - hold repair with the slow corner in one session, the ECO stage, hold
       sign-off

Views, flat timing, clock reports and the hand-off SDC read one corner a
session, so that each corner keeps its own delays. The kit has no memory view
at -40 C, so the fast corner reads the memory at -55 C. Hold into the
memories at fast, the closest hold of the flat timing, rests on that view.

The flow platform carries an older copy (revision 0.1.3) that reads about
0.28 ns more setup slack at slow on the top. No step reads it, and the
library record (``make library-record``) fails if one does. The platform's
cell LEFs are the kit's, apart from the bus-bit characters, and the flow's
tracks and extraction rules are built on its technology LEF, so the physical
views stay the platform's. That technology LEF lacks the kit's enclosure rule
of TopVia1 in Metal5 and the wide-line spacing of TopMetal2, so the router
cannot keep to them. The kit's DRC deck at the sign-off checks both on every
layout, and the grids' vias and straps have passed it. The memory's LEF and GDS
come from the kit. The Liberty footprint names differ between the revisions
(``AO21`` against ``a21o``), which no repair reads.

Memories
--------

All 17 memories are RM_IHPSG13_1P_512x32_c2_bm_bist behind the wrapper
``pae_sram_512x32``, which ties ``A_DLY`` high, the bit mask to all ones and the
BIST inputs inactive. ``A_DOUT`` drives only a register at the macro's pins.
Capture and reads never meet in one buffer, because the passes start after the
capture ends.

Clock gating and scan
---------------------

Clock gates are the wrapper ``pae_clock_gate`` around sg13g2_slgcp_1, with
``scan_en`` on its test enable. They serve enable-loaded banks: coefficient
staging and active registers, tracking state, configuration registers, status
message slots, capture counters and the measurement accumulators. From release
2.1 they also serve the banks that the workload shows idle in most cycles (see
Power). A register whose reset is taken through D has its gate open during
reset.

* In each channel, the SRAM address register is open for a capture write or a
  read request, and the read register at the macro pins in the cycle after a
  read, marked by the flag ``read_issued``.
* In each partition, the request registers are open while ``meas_en`` is
  high, the pending-channel chain while a request is in its first stages, and
  the select and return registers from the first word until both have loaded
  the zero after the last.
* In the measurement engine, registers that are used in part of a pass only:
  the NCO step, the reference read register, the demodulators' products and
  terms, the phase estimate, which is clocked in its 29 steps, and the read
  chain's return registers, each clocked while its partition's words and the
  zero after them pass.

A gated register holds the same value as a free one in every cycle in which
anything reads it. The select and return registers load the zero after the
last word, because the top ORs the four partitions' ``meas_data``. The stage 1 to 6 sample registers run
every cycle and are not gated.

The partitions clear the words still in flight only at their own reset, which
comes later than the top's. The read chain's return registers are therefore
clocked through the top's reset and for 8 cycles after it, so that a reset of a
single cycle in the middle of a pass still leaves them at zero.

Every flip-flop is a scan flip-flop. The partition has 2 chains and the block
8, each passing through at most one partition chain. Flip-flops are swapped
after the floorplan and stitched by location after global placement.

Spare cells
-----------

Both levels carry islands of spare cells, so that a functional fix after
tape-out can be made in metal alone. An island holds one of each kind below,
in one row 102 sites long, with three low ties and one high tie: 156.0 um2
of spares and 29.0 um2 of ties, 185.1 um2 in all.

.. list-table::
   :header-rows: 1

   * - cell
     - use
     - inputs tied
   * - sg13g2_inv_1, sg13g2_buf_1, sg13g2_buf_4
     - inversion, buffering at two strengths
     - low
   * - sg13g2_nand2_1, sg13g2_nor2_1, sg13g2_a21o_1
     - 2-input NAND and NOR, AND-OR
     - low; the NOR's high
   * - sg13g2_mux2_1, sg13g2_xor2_1
     - 2:1 select, compare
     - low
   * - sg13g2_sdfrbp_1
     - scan flop with reset
     - low: ``D``, ``SCD``, ``SCE``, ``CLK`` and ``RESET_B``

Every output is left open and static, and the spare flop is held cleared. A
low tie drives at most eight inputs, Liberty's fanout limit. The islands are
added after global placement and scan stitching, from the registers of each
logic unit: the four channels, the measurement and output path of the
partition, and at the top the port columns, staging, read chain, measurement
engine, tracking loop and control. Each unit gets islands in proportion to
its registers, at the centres of clusters of them, and islands are then
added until every standard-cell register has a spare of each kind within
150 um, measured in a straight line between cell centres, with 5 um left for
legalization. The number of islands follows from that reach, within an area
share of about 2% of the standard-cell area. The gates and ties are
``dont_touch``, so that repair leaves them alone. The flops are not, because
the tree builder refuses a ``dont_touch`` flop. ``flow/spares.mk`` holds the
kinds, the distance, the share and the units, and ``make pae_quad-checks``
and ``make chirripo_pae-checks`` check reach and ties on the placed and final
layouts (``scripts/check_spares.tcl``).

A metal-only change uses a spare flop as follows. Every net that it joins
keeps under Liberty's fanout limit of 8, or takes the new pin through the
island's ``buf_1`` or ``buf_4``.

- Clock, at the top: from release 2.0 the spare flops are sinks of the
  register tree in the base layout. Their ``CLK`` pins join ``smp_clk`` when
  the islands are placed, before the tree is built, so the tree builder puts
  each on a leaf near it within the fanout limit, and a change needs no clock
  wire. Release 1.2 found every ungated leaf of the top at eight sinks, so its
  flop needed a branch of its own. Keeping a sink free on the leaves beside
  the islands was the other choice, but the tree builder offers no such
  bound, and a sink that is already in the tree is timed and balanced with
  the base. The cost is one sink a flop on the ungated tree, with ``RESET_B``
  still tied low, so the flop stays cleared. The spare check holds that every
  top spare flop's ``CLK`` is on the ``smp_clk`` tree. A new register that
  must hold its state takes the island's ``mux2`` for the hold, since its
  clock is ungated, and the ``a21o`` or ``nor2`` for the synchronous reset.
- Clock, in the partition: from release 2.1 its spare flops are sinks of its
  tree too, in the same way as the top's, and the spare check holds it. A
  register that needs a gated clock moves ``CLK`` to the leaf of that gate,
  never an SRAM's leaf. The change is timed flat, for hold at fast above
  all, since the moved pin changes the load and skew of both leaves.
- Reset: every register of the design has its ``RESET_B`` tied high and takes
  its reset synchronously, through its D input, from its unit's reset
  register (``rst_pipe`` at the top). The spare flop does the same:
  ``RESET_B`` moves from the low tie to the island's high tie, and the
  island's ``mux2`` or ``a21o`` gates the new D with the unit's reset
  register. ``rst_n`` itself is never used.
- Scan: ``SCE`` joins the neighbouring register's ``scan_en`` net, and the
  flop is spliced into that register's chain between two flops of the same
  level, which lengthens the chain by one. Every register has a chain flop
  and a spare flop within 150 um, so a splice is always at hand.

A change inside the partition is made in the one hardened layout, so it
holds in all four instances: four block chains grow by one flop each, and the
top gains four clock sinks. The change's own targets count them so, and flat
timing covers all four instances.

Spare flops join no scan chain: their ``SCE`` and ``SCD`` are tied low. They
are set apart by name (``spare_*``) where a count leaves them out: the
floorplan check counts them off the chains. From release 2.1 the spare flops
of both levels are clock sinks and count as such in the clock figures, but
stay out of chain lengths and flop counts. An unclocked pin stops the
placed-flow and flat timing checks, but a spare flop's clock pin without a
clock is listed apart there, and the spare check stops on it.

Floorplan
---------

Utilization is the area of standard cells (without fill) and SRAMs over the
core area, the figure that the floorplan and the sign-off report use.

The partition's core holds the four SRAMs (4 x 79,720 = 318,880 um2) and the
standard cells at 52%. Synthesis gives 181,500 um2 of cells at COEF_WIDTH 14,
and scan flops, the clock tree and repair bring them to 1.21 times that in the
routed partition, about 219,600 um2. (318,880 + 219,600) / 0.52 = 1,035,500
um2, which is 190 rows of 3.78 um by 3,004 sites of 0.48 um: a core of
1,441.92 x 718.20 um (2.0:1) in a die of 1,451.52 x 725.76 um. The routed
partition reads 52.63% with its spare cells and 52.24% without them.

Two SRAMs sit on the north edge (R0, pins facing south) and two on the south
edge (MX, pins facing north), all four flush with the east core edge, with a
halo of 20 um across and 10 um along. Channels 0 and 1 use the south pair. The
band between the pairs holds the later rotator stages, the output registers
and the read registers at the SRAM pins. Rows are cut around the SRAMs with
their halo and a minimum row width, so that no sliver rows remain. The west
boundary registers (input, coefficient, request and ``meas_data`` registers)
are held to a 48 um strip at the west edge, and the output registers to a
48 um strip at the east edge inside the band.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
   * - ``smp_clk`` (middle), ``rst_n``, ``scan_en``, ``smp_i``, ``smp_q``,
       ``coef_cos``, ``coef_sin``, ``coef_apply``, ``cap_trigger``,
       ``meas_en``, ``meas_channel``, ``meas_addr``, ``meas_data``,
       ``scan_in``, ``scan_out``
     - west, spread over the height
   * - ``out_i``, ``out_q``
     - east, in the band between the SRAM pairs

The block stacks ``u_quad0`` (south) to ``u_quad3`` (north) in one column at
the east side with 10.08 um plain channels between them. The spine runs the
full height on the west side. A 24 um strip of rows east of the partitions
holds the buffers of ``out_i`` and ``out_q``, because every block port that
switches needs a buffer of the top's own. Die margins are 10.08 um across and
11.34 um along (whole sites and rows).

Top outline
^^^^^^^^^^^

The partitions fix the height, so the spine sets the width. In release 1.2
the spine was 440 um wide and about 39% full, with an empty area at
mid-height. From release 2.0 it is sized to its cells:

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - standard cells at the top
     - 420,000 um2
     - release 1.2's routed top without fill (396,400 um2 after synthesis;
       scan flops, spares, the tree and repair add 6%)
   * - reference SRAM
     - 79,720 um2
     - 416.64 x 191.34 um
   * - spine width
     - 320 um (320.16 um of core to the partitions' edge)
     - (420,000 + 79,720) / 0.53 / 2,933.28 um of core height = 321 um
   * - core
     - 1,795.68 x 2,933.28 um
     - spine, partition (1,451.52 um) and output strip, in whole sites
   * - die
     - 1,815.84 x 2,955.96 um, 5,367,550 um2
     - 6.2% below release 1.2 (1,935.84 um wide, 5,722,266 um2); the
       sign-off goal is 5,400,000 um2 at most
   * - aspect, height over width
     - 1.63
     - the specification's "about 1.6"; the utilization check allows 1.55 to
       1.67
   * - spine utilization
     - 53%
     - standard cells and the reference SRAM over the spine's core area
       (320.16 x 2,933.28 um)

A spine of 274 um would meet the aspect's upper bound, and one of 331 um the
die-area goal. 320 um leaves 32,000 um2 under the goal and keeps the spine
near the partition's own 52%.

The spine's vertical routes run on Metal2 and Metal4 (0.42 um pitch at the
top), 762 tracks each across 320 um. The global router keeps 35% of Metal2
and 85% of Metal4 for signals, about 915 tracks in all. Release 1.2's top
used 38% of the adjusted Metal2 and 28% of the adjusted Metal4 over its
440 um spine; the same wiring over 320 um would use about 52% and 39%. The
port columns are the tightest part: in release 1.1, 132 to 171 nets of the
read chain, staging and ports ran north to south through each cut of the
column, about as many as the 67 um column (with its 4 um halo) has adjusted
tracks, about 190. Those nets may take the tracks of the lane and the west
column beside it, which is 47% full.

The top's pins stand on three edges, none on the north edge. Those that face
the partitions keep their places from release 1.2.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
   * - ``smp_i``, ``smp_q``
     - west, each level with the partition pin that it meets (Metal3)
   * - ``smp_clk``
     - west, at mid-height
   * - ``ref_i``, ``ref_q``
     - west, 4 um apart just south of the reference SRAM's halo
   * - ``out_i``, ``out_q``
     - east, each level with the partition pin that drives it
   * - ``rst_n``, ``cmd_*``, ``sts_*``, ``lo_valid``, ``lo_phase``,
       ``scan_en``, ``scan_in``, ``scan_out`` (87 pins)
     - south, spread over the spine from 10 um to 300 um (Metal2, 3.3 um
       apart)

Reference SRAM
^^^^^^^^^^^^^^

At 416.64 um the reference SRAM is wider than the spine, so it is turned by
90 degrees (R90) and placed flush with the north and west core edges, where
it covers 191.34 x 416.64 um. R90 brings the pins of the master's south edge
to the east side, facing the strip between the SRAM and the port column,
which belongs to the north region with the reference capture and the
measurement engine below it. The SRAM's halo is 10 um to the south, where
rows are cut, and a placement blockage of 6 um along its east side keeps
standard cells off its pins. The pins are Metal2 squares, as close as
0.51 um, under a Metal3 obstruction that covers the whole macro, so the
router leaves each pin by a short Metal2 stub east, against Metal2's
preferred direction, and places its via in the clearance. Its Metal4 supply pins now run east to west, and the top's
macro grid crosses them with upright TopMetal1 straps (2.2 um at an 18.9 um
pitch, stacked vias through Metal5), joined to the TopMetal2 straps above.
The reference pins ``ref_i`` and ``ref_q`` stand on the west edge just south
of the SRAM.

Regions
^^^^^^^

.. list-table::
   :header-rows: 1

   * - spine region
     - contents
   * - north: the west column from the split to the SRAM's halo, and the strip
       at the SRAM's pins
     - reference port registers and capture control, measurement engine, and
       the read chain's last return stage, which feeds only the demodulators
   * - beside each partition: a column 67 um wide, the partition's height
     - that partition's sample port registers at the west pins, its
       coefficient staging registers, its stages of the read chain but the
       last return stage
   * - mid-height: 40 x 40 um at the port column
     - trigger and apply registers, last reset stage; the clock enters beside
       it
   * - south: the west column from the south pins' region to the split
     - command decoder, register file, status, tracking loop
   * - at the south pins, within 104 um of the core's south edge
     - the first registers of ``rst_n``, ``cmd_data``, ``cmd_valid`` and
       ``sts_ready`` and the last registers of ``cmd_ready``, ``sts_data``,
       ``sts_valid``, ``lo_valid`` and ``lo_phase``, found from the ports
       through logic, but for the trigger and apply registers, which take
       commands and stay at mid-height

The west column is 243 um wide, the spine less the port column and a lane
of 6 um between them. The north and south regions meet at the split, which
is placed at the height that gives both the same share of cells, once each
region's members are known; blocks join no region. The region boxes
therefore cover the spine but for the lane, the 4 um halo at the
partitions and the SRAM's halo and clearance, and no area is left empty at
mid-height. On the synthesized netlist the north region takes 169,500 um2 of
cells and the south 114,500 um2, so the split lies about 1,100 um above the
core's south edge. The port columns' width and the south pins' depth are
chosen so that every region but the middle one is 43 to 47% full, and global
placement aims at a density of 0.52, just above that, so that each region's
cells spread over all of it. At a 60 um column, an 80 um depth and a density
of 0.62, the placer packed the regions into dense patches with empty area
between them, and the worst setup slack at placement was +0.263 ns against
+0.579 ns with these settings (runs/release_2_0.rst).

The regions guide global placement. All but the one at the south pins are
removed before timing repair, since repair and clock buffers join no region;
the south pins' region stays through legalization, so that its registers
remain at the pins. The floorplan check holds them there on the placed and
the final top, and holds the trigger and apply registers within 200 um of
mid-height.

The placer keeps a cell of no region out of every region. Three rules keep
nets between regions short. The read chain's last return stage sits in the
north region with the demodulators it feeds. A cell whose inputs, constants
aside, all come from one region joins that region. Timing-driven placement
keeps none of its own buffers (``GPL_KEEP_OVERFLOW = 0``), and the resize
step buffers those nets once the regions are gone. About 1,100 um2 of cells
belong to no region, and they are placed in the lane, beside the west
column and the port columns that they join.

Partition budgets
-----------------

The partition is timed alone against budgets at its ports, counted from the
mean clock arrival at its registers.

.. list-table::
   :header-rows: 1

   * - ports
     - budget (func)
     - derivation
   * - ``smp_i``, ``smp_q``, ``coef_cos``, ``coef_sin``, ``meas_*``,
       ``scan_in`` (inputs)
     - 1.6 ns input delay
     - the driving top register lies beside the partition: 0.55 ns clock to
       output and about 500 um of buffered wire across the spine (0.4 ns),
       1.0 ns with derate, and 0.6 ns for top placement and skew
   * - ``cap_trigger``, ``coef_apply``, ``rst_n``
     - 2.6 ns input delay
     - one register at mid-height drives all four partitions over up to
       1,600 um: 0.55 ns clock to output and 1.28 ns of buffered wire, 1.9 ns
       with derate, and 0.7 ns for top placement and skew
   * - ``meas_data``
     - 1.6 ns output delay
     - to the read chain's register beside the partition
   * - ``out_i``, ``out_q``
     - 3.9 ns output delay
     - the block's own output budget
   * - every port (shift)
     - 10 ns in and out
     - the block's scan budget

The partition's budget also gives ``smp_clk`` a source latency for each
corner, the arrival at the partition's clock pin in the flat timing of the
block: 0.86 ns at slow, 0.55 ns at typical and 0.38 ns at fast, each the mean
of the four partition pins.

For the 128 MHz grade the budget was derived again from the flat timing of
release 3.0's layouts: the four pins arrive at 0.861 to 0.864 ns at slow and
0.365 to 0.368 ns at fast. The budget's 0.86 and 0.38 ns stand within
0.015 ns of them, so they were kept. Neither the latencies nor the port delays
depend on the period, so the same budget serves the 8.68 ns sign-off.

.. include:: partition_budget.rst

Clock tree
----------

``smp_clk`` enters at mid-height on the west edge and drives a root buffer
there. A trunk of identical buffers, placed by hand, takes it from the root
to the four partition clock pins, each at the middle of its partition's west
edge, so the four pins see the same arrival within 0.02 ns at every corner.
The root also drives two branches of the spine:

* the register tree, which the tree builder builds below a driver of its own
  beside the root, with clusters of 8 (the Liberty fanout limit) and a skew
  bound of 0.3 ns;
* the reference memory's clock pin, over a driver beside the root and a leaf
  buffer in the strip east of the memory's clock pin. On the register tree the memory arrived at
  1.27 ns at slow, 0.24 ns before the partitions' memories and 0.63 ns before
  the latest partition register, which set the flat skew. Its own branch
  brings it near the partitions' memories, before the spine's registers, as
  the partition's tree clocks its own SRAMs. The early clock favours the read path, whose clock to
  output is the longest of the memory's paths; the write path into it keeps
  +0.29 ns of flat hold at slow and the block's setup margin.

The partition was timed with the arrival at its clock pin that its budget
gives (0.86 ns at slow). The narrower spine from release 2.0 shortens the
trunk's wire from the root by about 120 um, so the trunk is balanced against
that figure first: while the partition pins are early by more than the
tolerance of 0.03 ns, delay cells go in front of the trunk's middle buffer.
The stage stops with an error rather than take the pins more than 0.1 ns
past that figure.
Delay cells in front of the register tree's driver then bring the mean
arrival of the spine's registers to that of the partitions' registers at the
slow corner, and those in front of the memory's leaf bring it to the
partitions' memories. The partition's figures come from the clock report of
the routed partition (0.83 ns to its registers and 0.57 ns to its memories,
from its clock pin, at slow). Where the partitions are the early side against
the register tree, the cells also go in front of the trunk's middle
buffer. Inside the partition the tree builder
works with clusters of 8 and a skew bound of 0.3 ns, and clocks the SRAMs
about 0.26 ns before the registers.

With the spine's mean on the partitions', the top's own sign-off and flat
timing count the port budgets from nearly the same reference arrival (0.016
ns apart at fast). Flat timing, run in the router's timer, still reads output
hold about 0.1 ns below the sign-off, because it counts a minimum output
delay from the reference register's late arrival.

Flat hold must keep 0.03 ns at slow and fast in both modes, so that no port
or boundary path of the delivered block sits a few picoseconds from its
limit; the flat timing check fails below it. Hold repair aims 0.15 ns above
zero at both levels, in the flow's own timing. That margin is not derived to
cover the worst case of the two losses above together (0.1 ns from the
placement estimate to the extracted wires, and 0.1 ns more on outputs in flat
timing, which would need 0.23 ns); it is held by the check instead. On the
final layouts the losses were smaller: the worst flat hold is +0.082 ns on
partition SRAM data pins.

.. list-table::
   :header-rows: 1

   * - figure (flat, both levels)
     - slow
     - fast
     - limit
   * - top, clock pin to each partition clock pin
     - 0.858 to 0.864 ns
     - 0.365 to 0.370 ns
     - within 0.15 ns of the budget
   * - partition, clock pin to flops and SRAM clock pins
     - 0.67 to 0.93 ns
     - 0.31 to 0.42 ns
     -
   * - spine registers, partition registers, means
     - 1.702, 1.746 ns
     - 0.743, 0.764 ns
     -
   * - reference SRAM
     - 1.392 ns
     - 0.593 ns
     -
   * - insertion, every flop and SRAM clock pin
     - 1.825 ns
     - 0.786 ns
     - 5.1 ns
   * - skew over both levels
     - 0.432 ns
     - 0.193 ns
     - 0.7 ns

The flat skew runs from the reference SRAM, whose own branch clocks it
earliest, to the spine's latest registers. The memory's branch is balanced
in the placement estimate against the partitions' SRAMs, and the routed
layout clocks it 0.14 ns before them at slow (1.392 against 1.533 to
1.540 ns), while the spine's registers reach 1.825 ns. The partitions' SRAMs
and registers lie within that range. The figures are from the layouts of
release 2.0 (runs/release_2_0.rst, ``make clock-reports``); release 1.1 gave
a skew of 0.345 ns at slow, from the reference SRAM at 1.449 ns to a latest
register at 1.793 ns.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - level
     - Metal1
     - Metal5
     - TopMetal1
     - TopMetal2
     - pins
     - IR drop share
   * - partition
     - rails
     - horizontal straps of 1.2 um at a 52.92 um pitch, and a grid at a 25 um
       pitch across the SRAMs' Metal4 supply pins
     - vertical straps
     - none
     - TopMetal1
     - 1.5%
   * - top
     - rails in the spine
     - straps of 1 um at a 22.68 um pitch in the spine
     - pairs of 2.2 um straps at a 75.6 um pitch in the spine, one pair in the
       output strip, and straps at an 18.9 um pitch over the reference SRAM
     - horizontal straps of 5 um at a 50 um pitch over the whole die
     - TopMetal2, at both die edges
     - 1.5%

The Metal5 straps lie midway between rails, because a strap over a rail
blocks the rail's via stack to TopMetal1. The top's grid follows the die's
new width from release 2.0 with the same pitches, so the spine has four
TopMetal1 pairs where it had six. The reference SRAM's own straps are
described with its placement. The drops of the two levels add, so
each level has half of the 3% limit. Signals route on Metal1 to Metal5 at both
levels.

Power
-----

Power is the sign-off's figure on the bench's workload (``test=workload``) at
the typical corner in the functional mode. In release 2.0 a partition takes
20.22 mW and the top 107.39 mW, of which 80.88 mW are its four partitions and
26.51 mW its own cells (runs/power_2_0.rst). The goals of release 2.1 are
18.2 mW and 96.6 mW, 10% below.

Where the power goes
^^^^^^^^^^^^^^^^^^^^

A scan flop on the free clock takes about 4.1 uW for its clock pin alone
(4.8 uW at the top, with longer clock wires), and 7 to 8 uW once its data
moves. Gated flops take almost nothing, so the flops on the free clock set
the sequential power: 1,039 flops take 7.92 mW in a partition and 1,738 take
11.31 mW at the top. The clock tree's buffers and gates take 2.30 and
4.37 mW.

* In a partition the rotators take 10.99 mW (54%), including their 416
  stage-3 product flops (3.31 mW) and the multipliers. The sample pipeline
  and port registers take 2.28 mW, the SRAMs 2.39 mW, the read return
  0.83 mW. Of the free flops, 779 keep their value in most cycles (5.61 mW),
  but most of them are rotator and sample registers, which take a new sample
  every cycle.
* The read return's registers (``read_word``, ``sram_address``,
  ``selected_word``, ``meas_data``, the request registers) hold in 79 to
  100% of the cycles, because a partition's SRAMs are read in 11% of them.
* At the top the reference SRAM takes 3.97 mW. It is read in 95.5% of the
  cycles at 36 pJ a read, because every one of the 16 passes reads all 512
  reference words again. The reference demodulator takes another 2.89 mW and
  computes the same sums in every pass unless the NCO step changes.
* The phase estimate, the read chain and the loop, status and decoder
  registers hold in 72 to 100% of the cycles on the free clock (about
  3.2 mW together).
* Leakage is under 0.01 mW at either level.

Levers
^^^^^^

The levers are listed in order of their saving, as the breakdown predicts it.
A flop taken off the free clock saves its own power and about 0.4 uW of
tree power for each clock pin that the leaf buffers no longer drive.

.. list-table::
   :header-rows: 1

   * - lever
     - predicted saving
     - evidence
     - cost
   * - top: the reference correlation is computed once per update, and again
       only in a pass whose NCO step differs from the held one; the reference
       SRAM is read and the reference demodulator clocked only in such a pass,
       and its multipliers see a still word otherwise
     - 5.5 mW at the top (15/16 of the SRAM's 3.97 mW, most of the
       demodulator's 2.89 mW)
     - SRAM enable high in 95.5% of the cycles; 16 identical reference sums
       per update
     - a 16-bit compare and a flag on the path to the SRAM's enable
       register; about 20 flops and two clock gates
   * - partition: stage 3 of the rotator keeps each product's upper 14 bits
       and one carry per sum, instead of the full 26-bit products
     - 1.7 mW per partition (184 flops and their share of the tree)
     - the stage-4 sums keep bits 26:12 only, and the low bits reach them
       through one carry; 416 product flops take 3.31 mW
     - two 12-bit carry chains after the multipliers' low bits, away from the
       worst path (+0.915 ns into product bits 24 and 25); about 9,000 um2
       less cell area
   * - partition: clock gates on the read return's registers and the SRAM
       address, open only for the cycles that load them
     - 1.1 mW per partition (197 flops)
     - Q unchanged in 79 to 100% of the cycles
     - five gates per channel and partition, one flag register per channel
   * - top: clock gates on the phase estimate, the read chain's per-partition
       stages and the idle loop, status and decoder banks
     - 2.0 mW at the top
     - estimate active in about 30 of each pass's 520 cycles; three of four
       partitions' return stages idle in every pass
     - gate enables from the request pipeline; no change on the data paths
   * - the clock tree: leaf clusters and buffer sizes
     - under 0.3 mW per level
     - clusters are already at the Liberty fanout limit of 8
     - skew
   * - SRAM clock gating in idle cycles
     - 0.03 mW per SRAM
     - 0.32 pJ per idle clock edge (Liberty), 89% idle cycles in a partition
     - a gate in each SRAM's clock path and its own insertion delay
   * - sizing recovery on paths with slack, and shorter nets
     - a few percent of the combinational and switching power
     - switching power 6.95 mW per partition and 7.52 mW at the top
     - setup margin, which has to stay at +0.43 ns
   * - operand isolation
     - none beyond the reference demodulator
     - the rotators and the channel demodulator use their results in every
       active cycle
     - none

The first four levers are taken. With the partition's spare flops on its
clock tree (0.1 mW), they predict about 17.5 mW per partition and 19.0 mW of
the top's own, 89 mW with the four partitions, so both goals are within reach
without the smaller levers. The function, the ports and the
pass schedule do not change. Every register that is gated holds the value
that it would have loaded in every cycle in which it is read. The
partition's ``meas_data`` equals release 2.0's in every cycle as long as no
read meets a capture write, which the top never issues. The reference sums
are held through the passes that skip the reference, so they differ from
release 2.0's there, but they are equal in the two estimate steps that read
them. The sample registers of stages 1 to 6 stay on the free clock.

Derivative with 256x48 memories
-------------------------------

Release 4.0 adds a derivative of the block, built and signed off beside the
base block from the same checkout. The base block of the specification, with
its seventeen 512x32 SRAMs, stays the product of record, and its function,
RTL, constraints and layouts stay release 3.0's. The derivative puts two
samples in each word of the kit's ``RM_IHPSG13_1P_256x48_c2_bm_bist``. The
block's ports, their order on each edge, and its behaviour at every block
port, cycle for cycle, are the base's.

.. list-table::
   :header-rows: 1

   * - memory
     - words x bits
     - size
     - clock to output, slow (8 ps clock slew, 0.8 fF)
     - energy per write, typical
   * - ``RM_IHPSG13_1P_512x32_c2_bm_bist`` (base)
     - 512 x 32, 8 bits unused
     - 416.64 x 191.34 um, 79,720 um2
     - 6.38 ns (6.38 to 6.69 ns over the table)
     - 42.3 pJ
   * - ``RM_IHPSG13_1P_256x48_c2_bm_bist`` (derivative)
     - 256 x 48, every bit used
     - 596.48 x 118.78 um, 70,850 um2
     - 5.26 ns (5.26 to 5.50 ns over the table)
     - 48.4 pJ (1.145 times)

Files and names
^^^^^^^^^^^^^^^

The design file chooses the variant by its file list; the RTL has no variant
parameter, so the base's sources, netlists and layouts stay as they are. The
derivative's design files are ``designs/pae_quad_w48.json`` and
``designs/chirripo_pae_w48.json``. They list the base's files but for three,
which come from ``rtl/w48/`` and keep the module names of the files they
replace, so that the levels, their modules and their instances keep the
names of the base (``pae_quad``, ``chirripo_pae``, ``u_quad0`` to
``u_quad3``), and the locked limits of each level apply unchanged:

.. list-table::
   :header-rows: 1

   * - derivative file
     - module
     - replaces
   * - ``rtl/w48/pae_sram_256x48.sv``
     - ``pae_sram_256x48``
     - ``pae_sram_512x32`` (the wrapper: ``A_DLY`` high, bit mask all ones,
       BIST inputs inactive)
   * - ``rtl/w48/pae_channel.sv``
     - ``pae_channel``
     - the channel: sample pairing, word address, read tag and half select
   * - ``rtl/w48/pae_ref_capture.sv``
     - ``pae_ref_capture``
     - the reference capture, with the same pairing and read tag

``pae_capture`` (the capture counter), ``pae_quad``, ``chirripo_pae`` and
every other module are the base's files. The layouts build in ``build/w48/``,
the sign-off configurations are ``signoff/pae_quad_w48.toml``,
``signoff/chirripo_pae_w48.toml`` and their ``_115`` copies at 8.68 ns
(names ``pae_quad-w48``, ``chirripo_pae-w48``, ``pae_quad-w48-115``,
``chirripo_pae-w48-115``), and each includes the locked limits of the level
that it builds. For the lockstep against the base, the base's sources are
compiled with their module names prefixed, so that both blocks elaborate in
one simulation.

Memory organization
^^^^^^^^^^^^^^^^^^^

Sample *a* (0 to 511) of a capture lies in word *a* / 2. A sample is the base's
24 bits, {Q[11:0], I[11:0]}. The two samples of a word are interleaved bit
by bit: bit 2\ *j* of the word is bit *j* of the even sample 2\ *k*, and bit
2\ *j* + 1 is bit *j* of the odd sample 2\ *k* + 1. The macro's data pins
stand on its south edge at about 11.2 um apart, ``A_DIN[j]`` and
``A_DOUT[j]`` side by side, in bit order from 3.3 um to 593 um. Interleaved,
the two inputs of each read select are neighbouring output pins, 11 um apart,
and the hold register's bit and the live sample's bit meet neighbouring input
pins. Halves of bits 0 to 23 and 24 to 47 would put the two inputs of every
select about 290 um apart along the macro's edge, 24 nets a channel running
across the band beside the pins.

**Capture.** The capture counter is the base's: it starts three below zero
at the trigger, and the base writes sample *a* at address *a* in the cycle
after the counter reads *a*. The derivative does not write at an even count.
In the cycle in which the base would write sample 2\ *k*, a 24-bit hold
register beside the macro's input pins loads it from the output register
instead; this is where the first sample of a pair waits. In the cycle in
which the base writes sample 2\ *k* + 1, the derivative writes word *k* with
the held sample in the even bits and the live output register in the odd
bits. A capture thus makes 256 writes instead of 512, and its last write,
of samples 510 and 511, comes at the same edge as the base's write of
sample 511, so the capture ends on the same cycle and the passes that follow
start as in the base.

**Reset with a half word held.** The hold register has no reset: it is loaded
before it is read in every pair. A reset that comes after an even sample is
held and before its pair is written loses that sample: word *k* keeps its
older content, where the base would have written sample 2\ *k* at address
2\ *k*. No block port can see this. Every measurement reads only the memory
that the capture of its own update wrote, and a reset abandons the update
(doc/interface.rst, Reset), so the next measurement follows a new capture
that writes every word again. At the partition's ports the difference
would show only if a read of that address followed the reset with no capture
between, which the top never issues; the interface specification lists it
under the derivative.

**Read.** The partition's ports stay as they are (``meas_en``,
``meas_channel``, ``meas_addr[8:0]``, ``meas_data[23:0]``), and the word is
split inside each channel, at the macro's pins. The channel's address
register holds the word address ``meas_addr[8:1]``. A read makes an SRAM
access only when its word differs from the word that the macro's output
holds. The macro's output holds the last word read until the next read
(``A_REN`` is low in a write), so the channel keeps the address register's
word as a tag with a valid bit. A read sets the bit, and every capture count
and reset clear it; the bit is on the free clock, so that reset reaches it. A
read of the word already held makes no access.

The read has a pipeline of its own, two stages of a read flag and the half
bit ``meas_addr[0]``, set by every read that the capture does not refuse,
whether or not the macro is enabled. The address register cannot carry the
half, because the next read loads it one edge before the read register
takes the word, and the base's read flag (an access that is not a write) no
longer marks every read. The read register loads in the base's cycle, from
the half that the second stage selects: ``read_word[j] = half ? A_DOUT[2j+1]
: A_DOUT[2j]``. A pass reads addresses 0 to 511 in order, so it makes 256
accesses, at the even addresses. The read register, the request pipeline and
the return path keep the base's cycles, and ``meas_data`` equals the base's
in every cycle.

**A read that meets a capture** is dropped at every count of the capture
counter, even and odd, as in the base, where the capture's write takes the
access at every count. The channel refuses it although an even count leaves
the macro free, so that ``meas_data`` follows the partition timing rule for
a read that meets a capture exactly as the base's does.

**Reference capture.** The reference SRAM at the top is organized the same
way: pairs of reference samples, the even one held, 256 writes a capture.
The controller keeps the base's 9-bit sample address, its ``capturing`` and
enable flags and ``capture_last``, so the capture ends and the sequencer
sees its last sample in the base's cycles. The macro is enabled for a write
at odd addresses and for a read at even ones. Reference reads always start
at address 0 and step by one, so the odd address always follows its even
one with no access between, and no tag is needed. A register beside the
read register keeps the half of the last access for the select, and
``ref_word`` loads in the base's cycle.

Read timing
^^^^^^^^^^^

With the SRAM and its read register clocked together, at the slow corner and
7.8125 ns:

.. list-table::
   :header-rows: 1

   * - term
     - base (release 3.0)
     - derivative
   * - clock to ``A_DOUT`` (Liberty at 0.19 ns clock slew, 10 to 34 fF)
     - 6.43 to 6.51 ns
     - 5.30 to 5.38 ns
   * - slew, wire and the read register's pin, as in release 3.0's routed
       partition (its data delay of 6.736 ns less the table)
     - 0.29 ns
     - 0.29 ns (the output net is shorter, about 15 um to the select)
   * - half select (``mux2``, slow)
     - none
     - 0.25 ns
   * - data delay
     - 6.74 ns
     - 5.89 ns
   * - setup uncertainty and the scan flop's setup time
     - 0.26 + 0.36 ns
     - 0.26 + 0.36 ns
   * - slack with no lead, by this sum
     - +0.45 ns
     - +1.30 ns
   * - slack with no lead, from the base's measured slack (+0.670 ns with
       its 0.275 ns lead, less the lead), adjusted by the same 0.26 ns
     - +0.19 ns (below the 0.39 ns floor)
     - **about +1.0 ns** (+1.9 ns at 8.68 ns)

The sum misses the 5% derate of sign-off, which the base's measured figure
contains, so the derivative's prediction is about +1.0 ns. The base keeps its
floor only through the tree's lead of at least 0.275 ns, and its flat check
holds that lead to 0.2 ns. The derivative's reads keep the floor with no
lead. Its flat check holds the lead to 0 ns: the SRAM is clocked no later
than its read register, which the tree gives without being asked (about
0.26 ns in the base's partition). A read register clocked before its SRAM
would also add the difference to the hold needed on every SRAM input.

**The write side is worse.** The 256x48's ``A_DIN`` hold is 1.086 ns at slow
against the 512x32's 0.903 ns (0.19 ns clock slew), 0.063 ns more at fast,
and each macro has 48 driven input pins where the base drives 24 and ties 8.
Hold repair therefore adds delay cells on up to 192 data pins a partition;
at the base's rate (hold buffers 2.45% of the partition's cell area for 96
pins and the address and enable pins) the share stays under 4%, within the
10% bound and the cell area above.

Partition floorplan
^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - SRAMs
     - 283,400 um2
     - 4 x 70,850 um2
   * - standard cells, routed
     - 224,000 um2
     - release 3.0's routed partition (214,457 um2) and per channel a 24-bit
       hold register, 24 selects, the tag's valid bit and compare, the read
       pipeline's four flops and their scan flops (about 2,000 um2), and hold
       delay cells on the 96 more data pins (about 1,500 um2 a partition)
   * - core at 52%
     - 1,395.36 x 699.30 um (2,907 sites by 185 rows), 975,774 um2
     - (283,400 + 224,000) / 0.52 = 975,770 um2
   * - die
     - 1,404.96 x 706.86 um, 993,110 um2, 1.99:1
     - margins of 4.8 um at the sides and one row at the top and bottom, as
       in the base; 5.7% below release 3.0's 1,053,455 um2

**The height is not kept.** At the base's core height of 718.20 um the core
would be 1,358.6 um wide, and the block, whose height is four partitions and
whose width is the spine, a partition and the output strip, would be 2,955.96
um tall and 1,732.5 um wide, 1.706 times as tall as wide, above the 1.67 that
the block's utilization check allows. Taking five rows from the partition
(699.30 um of core) gives 1.628. The partitions' west and east pins therefore
move with the partition's height; at the top each ``smp_i``, ``smp_q``,
``out_i`` and ``out_q`` pin still stands level with the partition pin that it
meets.

**Macros.** Two SRAMs stand on the north edge (R0, pins facing south) and two
on the south edge (MX, pins facing north), side by side and flush with the
east core edge, 20 um apart, with the base's halo of 20 um across and 10 um
along; a pair spans 1,212.96 um, and 182.4 um of the core stays west of it
(162.4 um beyond the halo). Channels 0 and 1 use the south pair and channels 2 and 3 the north
pair, each channel's macro in the base's column (the first of each pair
east). The band between the pairs is 441.74 um tall
(the base's 315.52 um), and it holds the rotators' later stages, the output
registers, and at the pins the hold registers, the selects and the read
registers. Rows are cut around the SRAMs with their halo, as in the base.

**Sample flow.** Samples enter on the west edge, where the input,
coefficient, request and ``meas_data`` registers keep the base's 48 um strip;
the rotators fill the band from west to east; the output registers keep the
48 um strip at the east edge inside the band, beside the ``out_i`` and
``out_q`` pins; and the capture writes go north and south from the band to
the macros' pins. The reads return west from the pins to ``meas_data``.

**Pins** stay on the base's edges: every input and ``meas_data`` on the west,
spread over the height, with ``smp_clk`` in the middle, and ``out_i`` and
``out_q`` on the east in the band. Their order along each edge is the base's.

Top floorplan
^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - reference SRAM
     - 70,850 um2, 118.78 x 596.48 um in R90
     - the base's place and orientation: turned by 90 degrees and flush with
       the north and west core edges, pins facing east
   * - standard cells at the top
     - 428,000 um2
     - release 3.0's routed top (425,758 um2) and the reference's hold
       register, selects and half register
   * - spine width
     - 320.16 um, as in the base
     - (428,000 + 70,850) / 0.53 / 2,857.68 um of core height = 329 um; 320.16
       um keeps the spine at 54.5% and every region's share of the base
   * - core
     - 1,749.12 x 2,857.68 um
     - spine, partition (1,404.96 um) and the 24 um output strip; four
       partitions of 706.86 um with three 10.08 um channels
   * - die
     - 1,769.28 x 2,880.36 um, 5,096,163 um2
     - the base's margins of 10.08 um across and 11.34 um along; 5.1% below
       release 3.0's 5,367,550 um2
   * - aspect, height over width
     - 1.628
     - within 1.55 to 1.67

The reference SRAM covers 596.48 um of the west column's north end, 179.84 um
more than the base's, and is 72.56 um narrower; its pins face the strip to its
east, which belongs to the north region as in the base. The region boxes keep
the base's rules: a 67 um port column beside each partition, now 706.86 um
tall, the mid-height box, the south pins' box, and the north and south
regions split where they hold equal shares of the cells. The pins keep the
base's edges and order: ``smp_i`` and ``smp_q`` on the west level with their
partition pins, ``smp_clk`` at mid-height, ``ref_i`` and ``ref_q`` just south
of the SRAM's halo, ``out_i`` and ``out_q`` on the east level with their
partition pins, and the 87 south pins spread over the spine as in the base.

*Changed after the first layouts of record* (review row W11). Those rules
alone did not keep the base's order on the west edge: with the taller SRAM
the reference pins fell among ``u_quad3``'s first channel, where the base has
them at the end of its second. And the 24 sample pins of that second
channel, level with their partition pins beside the SRAM's south end, ran
down the 10 um die margin to pass the SRAM, where 51 of the first layout's
72 tracks over the adjusted capacity lay (and 4 of the base's 6). The west
pins are now placed in the base's order, recorded from its layout: each aims
at its level and goes no higher than 2.4 um below the pin after it, which
puts that channel's pins south of the reference pins and of the SRAM, 193 to
198 um below their level, its first channel 112 to 118 um below, and 26
more pins by 1.4 to 11.5 um (74 of the 409 pins move). The strip
at the SRAM's pins, 596 um long and open only at its south end, overflowed
next by one or two tracks on the vertical layers near that end; soft
blockages in lanes of 8 um at a 20 um pitch, the first beside the pin
clearance, keep 40% of it free of global placement, and the north and south
regions' split counts the strip at 60% of its area. The one to three edges
over capacity that were left stood in gcell columns under TopMetal1 straps,
whose stacked vias to every rail, five cuts wide, left those columns about 10
of their 15 to 17 upright tracks; one strap pair also stood in the spine's
busiest upright band beside the partitions. The derivative's rail vias are
two cuts wide, its strap pitch is 78 um instead of 75.6 um, which moves that
pair west of the band and the next one over the partitions, and its placer
aims at 90% of the routing capacity instead of 100%. Global route then ends
every pass with no edge over the adjusted capacity, and the stage fails
otherwise.

**The top's setup at placement.** In release 3.0 the placed top misses by
-0.621 ns with an ideal clock, on a path from ``u_track_loop.corr_sample``
through a 16-stage compare into the coefficient generator's angle register
``z``, where four nets of 66 to 116 fF on one-times drivers
(``sdfrbpq_1``, ``a22oi_1``, ``inv_1``, ``xor2_1``) take 2.6 ns between them.
Placement repairs only slew, capacitance and fanout limits, and these nets
are within them, so they wait for the setup repair after the tree. The
derivative's top runs the flow's setup repair once on the placed database
with the ideal clock, sizing and buffering only, before the tree, so that
the placed figure measures the placement and not the drive strength of the
synthesized netlist. The target is -0.39 ns or better.

Clock tree, scan, spares and power grid
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

* **Clock tree.** The partition's tree is built with the base's settings
  (clusters of 8, skew bound 0.3 ns). Each SRAM's clock pin is a sink of the
  tree like any register, and no lead is asked for; the flat check holds the
  lead to 0 ns, as derived above. The top's reference SRAM keeps its own
  branch. The hold registers, tags and read registers are behind the
  channel's existing address and read gates or behind gates of their own,
  which open only in the cycles that load them.
* **Scan.** The new flops are swapped for scan flops and joined to the
  partition's two chains and the top's chains as in the base; the chains
  grow by 29 flops per channel (24 hold, the valid bit and the read
  pipeline's four) and by 25 at the top.
* **Spares.** The base's islands: spares within 150 um of every register,
  the spare flops on the clock tree, and the patch machinery and its probe
  list on the derivative's top.
* **Flow and checks.** The memory's master is a variable of the flow and of
  the checks, with the base's 512x32 as its default, so that every script
  that finds, places, powers or clocks the SRAMs serves both blocks; the
  derivative's sign-off configurations have common files of their own that
  name the 256x48. The base's outputs stay bit-identical, which its layouts'
  checksums show.
* **Power grid.** The base's grids. The 256x48 macro's supply pins are upright
  Metal4 stripes like the 512x32's (VDD, VSS and VDDARRAY, 52 + 52 + 48), so
  the partition's Metal5 straps at a 25 um pitch cross them as in the base,
  and the top's upright TopMetal1 straps over the turned reference SRAM cross
  its pins, now east to west, as in the base. Changed after the first layouts
  of record (top floorplan, above): the top's core grid has its TopMetal1
  straps at a 78 um pitch and its rail vias two cuts wide.

Verification
^^^^^^^^^^^^

The locked testbench and its data run on the derivative unchanged, with the
sign-off's coverage and mutant bars. The derivative is held to the base by
simulation in lockstep, from power-up X, every output port compared after
every edge:

* the block, over captures of every channel with passes at N = 40 and
  N = 255, NCO_STEP writes, refused triggers and applies, resets of one and
  two cycles at every count from 2\ *k* - 1 to 2\ *k* + 2 of a capture,
  resets at the first reads of a pass, a command or trigger in the first
  cycle after each reset, and mixed traffic;
* the partition, over the traffic that the top never sends: reads out of
  order, the same address twice, odd before even, channels interleaved, and
  reads at every count of a capture. A read of an address whose even sample
  a reset discarded is the one listed difference (interface specification,
  Derivative with 256x48 memories), and the comparison leaves out exactly
  those reads.

Unit benches of the channel and the reference capture check packing and
splitting (samples 0 and 1, 510 and 511, a held half at reset, the first
read after reset, a repeated read and a read after a write). Each of these
checks fails on planted faults of its own.

Predictions
^^^^^^^^^^^

Power is predicted from release 3.0's generated breakdown (runs/power_3_0.rst):
each capture SRAM took 0.65 mW at 128 MHz with an access in 11.2% of the
cycles at 46 pJ. Half the accesses at 1.145 times the write energy and 1.05
times the read energy, and the part of each cycle's energy that does not
depend on accesses (the idle clock, the clock pin and the data inputs, about
0.7 of 5.1 pJ a cycle), give 0.40 mW an SRAM. The hold registers, selects
and read pipelines add 29 flops per channel, mostly gated, about 0.03 mW per
channel.

.. list-table::
   :header-rows: 1

   * - figure
     - base, release 3.0
     - derivative, predicted
     - goal
   * - partition die area
     - 1,053,455 um2
     - 993,110 um2
     - below 1,053,455 um2
   * - block die area
     - 5,367,550 um2
     - 5,096,155 um2
     - below 5,367,550 um2
   * - capture SRAM read slack, slow, no lead
     - +0.19 ns (+0.670 ns with the lead)
     - about +1.0 ns at 7.8125 ns, +1.9 ns at 8.68 ns
     - +0.39 ns
   * - partition SRAMs, 128 MHz
     - 2.649 mW
     - 1.59 mW
     -
   * - partition hold registers, selects and read pipelines, 128 MHz
     - none
     - 0.12 mW
     -
   * - partition, 128 MHz
     - 19.763 mW
     - 18.8 mW
     - 19.2 mW
   * - partition, 115.2 MHz
     - 17.787 mW
     - 16.9 mW
     - 17.3 mW
   * - reference SRAM, 128 MHz
     - 0.680 mW
     - 0.41 mW
     -
   * - block, 128 MHz
     - 99.491 mW
     - 95.4 mW (4 x 18.8 + the top's own 20.44 less 0.27)
     - 97.0 mW
   * - block, 115.2 MHz
     - 89.544 mW
     - 85.9 mW
     - 87.3 mW
