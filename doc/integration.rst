Integration notes
=================

Chirripo-PAE is delivered as one hard block, ``chirripo_pae``. It holds a
spine of top logic on its west side, with the reference SRAM turned into the
spine's north-west corner, and four placed copies of the hardened partition
``pae_quad`` stacked in one column against its east side. The block takes 16 receive
channels, a reference path and the clock on its west edge, drives the rotated
channels out of its east edge towards the beamforming combiner, and exchanges
commands, status and LO commands on its south edge. The behaviour at the
ports is specified in the interface specification (doc/interface.rst). This
page gives what the chip around the block needs, with the figures of the runs
that signed it off.

Views
-----

``make handoff`` collects the views of both levels into ``build/handoff/``,
one folder per level (*L* is ``chirripo_pae`` or ``pae_quad``, *C* is
``slow``, ``typ`` or ``fast``, *M* is ``func`` or ``shift``), with a
``MANIFEST`` that lists each file's size and SHA-256.

.. list-table::
   :header-rows: 1

   * - view
     - files
   * - layout
     - *L*\ ``.gds``; the top's has the partitions and SRAMs merged
   * - abstract
     - *L*\ ``.lef``
   * - timing
     - *L*\ ``_``\ *C*\ ``.lib``, one corner a session, from constraints
       without driving cells
   * - netlist
     - *L*\ ``.v``, the routed netlist of the sign-off run
   * - parasitics
     - *L*\ ``_``\ *C*\ ``.spef``, as the sign-off extracted them
   * - constraints
     - *L*\ ``_``\ *M*\ ``_``\ *C*\ ``.sdc``, each complete on its own
   * - partition budget
     - ``pae_quad/pae_quad_budget.rst``, the budget against flat slack
   * - clock reports
     - *L*\ ``_slow.txt``, *L*\ ``_fast.txt`` and ``flat_slow.txt``,
       ``flat_fast.txt``

The chip is placed and timed with the views of ``chirripo_pae``. The
partition's views serve gate-level simulation, LVS and flat timing, because
the block's netlist and parasitics stop at the four ``pae_quad`` instances.
Flat timing reads each partition's SPEF onto its instance path.

Each SDC of the set holds the clocks, uncertainty, case analysis, drivers,
loads, derates and port delays of one mode at one corner, and sources
nothing. The project's constraints count each port budget from the mean
clock arrival at the port registers of this layout; the set's SDC writes that
reference out as figures for its corner, from the register nearest the mean
as OpenSTA, which the sign-off runs, picks it. Read back in OpenSTA with the
block's netlist, the partition's Liberty and the block's SPEF, the set
reproduces the top's sign-off within 0.007 ns at every mode and corner
(runs/handoff_readback.rst), since the views, the layout flow and the
sign-off all read the kit's standard-cell Liberty of revision 0.1.4.

Placement and pins
------------------

The block is placed unrotated, because its abstract declares no symmetry and
each edge faces a different neighbour. The west edge takes ``smp_i`` and
``smp_q`` level with the partition that serves each channel, the reference
samples just south of the reference SRAM and ``smp_clk`` at mid-height. The
reference pins lie among those of ``u_quad3``'s channels, from 2,424 to
2,516 um. The east edge drives ``out_i`` and ``out_q`` level with the
partition that produces them. Reset, the command and status streams, the LO
command and the scan ports lie on the south edge, below the spine. The north
edge has no pins.

Release 3.0 keeps release 2.0's footprint, pins and views' form: both levels
are laid out anew as a 128 MHz grade, with the same outlines, ports and
function, as release 2.1 did at lower power. Release 2.0 was a new
footprint. The outline is 1,815.84 x 2,955.96 um
(5,367,550 um2), 120 um narrower than release 1.2's 1,935.84 um, because the
spine is sized to its cells. The west edge's pins for the samples and the
clock, and every pin of the east edge, keep their heights from the south-west
corner; the east edge moves 120 um west with the outline. The reference pins
moved from the north end to just south of the SRAM, and the south edge's pins
are spread over the narrower spine (2.94 um apart at least, from 21.84 um).
The ports, their function, the modes and every timing target are those of
release 1.2, and the partition's layout and views are release 1.2's, byte
for byte.

Signal pins are on Metal3 on the west and east edges and on Metal2 on the
south edge. Inside the block, signals route on Metal2 to Metal5, and the
supply grid uses TopMetal1 and TopMetal2 as well. The abstract obstructs
every layer from Metal1 to TopMetal2 over the whole outline, and TopMetal2
carries the block's supply straps from edge to edge, so no chip wiring may
cross the block.

Input pins carry no antenna diode of their own. Since release 4.1 every net
inside the block stays at or below 90% of its antenna limits in the router's
own report (runs/release_4_1.rst); the earlier stricter analysis, now
retired, read ratios of up to 199 against 200 on the input nets
(runs/antenna_strict.rst). The chip's wire to each input must bring its own
protection.

The tables below are generated from the abstract that ``make handoff`` builds
(``make doc-pins``, with ``DOC_LEF`` set to use another LEF).
``make doc-pins-check`` fails when the tables no longer match that abstract.

.. include:: integration_pins.rst

Drive, load and port budgets
----------------------------

Sign-off timed each input as driven by an sg13g2_buf_2 and each output as
loaded with 20 fF. Every port that switches is buffered inside the block.
The budgets below count from the mean clock arrival at the block's port
registers, which the clock table gives for each corner. The minimum delay of
every budget is 0.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - functional budget (ns)
     - shift budget (ns)
   * - ``smp_i``, ``smp_q``, ``ref_i``, ``ref_q``
     - in
     - 3.5
     - 10.0
   * - ``rst_n``, ``cmd_data``, ``cmd_valid``, ``sts_ready``
     - in
     - 4.3
     - 10.0
   * - ``out_i``, ``out_q``
     - out
     - 3.9
     - 10.0
   * - ``cmd_ready``, ``sts_data``, ``sts_valid``
     - out
     - 4.3
     - 10.0
   * - ``lo_valid``, ``lo_phase``
     - out
     - 4.7
     - 10.0
   * - ``scan_in``, ``scan_out``
     - in, out
     - false path
     - 10.0
   * - ``scan_en``
     - in
     - held at 0
     - held at 1

``scan_in`` and ``scan_out`` carry no function while ``scan_en`` is 0, so
the functional constraints take them out of timing. The chip should do the
same in its functional mode.

Clock
-----

``smp_clk`` is the only clock. It runs at up to 128 MHz (7.8125 ns) in
functional operation, the grade of release 3.0, and at up to 25 MHz (40 ns)
in scan shift. The same layouts were also signed off at the specification's
115.2 MHz (8.680 ns). All flip-flops and SRAMs
take its rising edge. The pin drives a single root buffer. Behind it a
matched trunk reaches the four partitions, a synthesized tree behind a driver
of its own serves the spine's registers, and a branch of its own the
reference SRAM. Delay cells bring the spine's registers and SRAM level with
the partitions' (the plan's clock tree section).

.. list-table::
   :header-rows: 1

   * - item
     - slow
     - typical
     - fast
     - run
   * - driver at the pin
     - sg13g2_buf_8 or stronger
     -
     -
     - ``chirripo_pae_func.sdc``
   * - transition at the pin, as signed off (ps)
     - 34.5
     - 22.0
     - 15.1
     - signoff_final.rst (timing reports; the pin's net to the root buffer
       is drawn the same since)
   * - load of the pin's net (fF)
     - 18.9
     - 19.7
     - 20.7
     - signoff_final.rst (the same)
   * - mean arrival at the top's registers, midway between early and late (ns)
     - 1.739
     - 1.117
     - 0.763
     - release_3_0.rst (the hand-off set's reference register)
   * - insertion delay, flat, to 7,381 flop and SRAM clock pins (ns)
     - 1.967
     - not timed flat
     - 0.855
     - release_3_0.rst
   * - skew, flat over both levels (ns)
     - 0.407
     - not timed flat
     - 0.178
     - release_3_0.rst

Sign-off reserved 0.26 ns of setup uncertainty and 0.05 ns of hold
uncertainty, in which the chip clock's jitter must fit. The Liberty views
tabulate the clock arcs against the pin's transition, so the chip's timing
accounts for a slower edge at the block's ports. The flat figures inside the
block, however, hold only for the edge above, and no slower edge was timed
flat.

Reset
-----

``rst_n`` is synchronous and active low, so ``smp_clk`` must run while it is
low. It is registered at the south pins, passes two more registers in the
spine and is registered once more at the west edge of each partition. The
registers behind ``cmd_ready``, ``sts_valid`` and ``lo_valid`` also take the
pin directly, so these outputs fall after the first edge that samples it low.
Edge *E* is the first edge that samples ``rst_n`` low and edge *F* the first
that samples it high again. The interface specification sets no minimum
length for the reset. The testbench holds ``rst_n`` low for 8 to 13 edges.

.. list-table::
   :header-rows: 1

   * - edge
     - seen at the ports
   * - *E*
     - ``cmd_ready``, ``sts_valid`` and ``lo_valid`` are low after *E*, and a
       message, a command and an update in progress are abandoned
   * - *E* + 1
     - ``lo_phase`` is zero after it
   * - *E* + 4
     - ``out_i`` and ``out_q`` are zero after it, while ``rst_n`` stays low
   * - *F* + 5
     - the reset LO command, ``lo_valid`` high for one cycle with ``lo_phase``
       zero
   * - *F* + 8
     - samples reappear on the east edge, starting with the one sampled at
       *F* + 3, with the reset coefficients
   * - *F* + 267
     - ``cmd_ready`` rises, 262 cycles after the reset LO command
   * - *F* + 268
     - the first command byte can be taken

``cmd_ready`` stays low for 267 cycles after *F*. The 262 cycles after the
reset LO command cover the largest settling count (255), the 6-cycle sample
path and one cycle, so that no capture can hold samples taken before the
dividers settled. A host may hold ``cmd_valid`` high through the reset, and
its byte is then taken at *F* + 268.

LO dividers through a reset
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The block does not reset the LO dividers. They must keep their clock and their
phase through the block's reset, and keep taking LO commands:

- A divider takes an LO command at an edge that samples ``lo_valid`` and
  ``rst_n`` high, so the dividers need ``rst_n`` too. A command whose
  ``lo_valid`` meets edge *E* is not taken.
- The reset LO command, taken at *F* + 6, sets every channel to phase 0.
- A divider's change must reach the samples at the west edge within 255
  cycles of taking a command, the largest settling count.

Commands carry absolute phases, so a divider that lost its phase is set again
by the next LO command. If the chip resets the dividers, it should reset the
block with them, so that the reset LO command and the wait on ``cmd_ready``
cover their settling.

Scan
----

In functional operation ``scan_en`` must be 0. In scan shift it is 1 and
``smp_clk`` runs at up to 25 MHz. Every flip-flop is a scan flip-flop, and
the clock gates pass the clock while ``scan_en`` is 1. Chain *j* runs from
``scan_in[j]`` through the partition chain that the table gives and that
chain's lockup latch, then through one eighth of the top's flip-flops, from
north to south in the spine beside that partition, to ``scan_out[j]``. The
lengths are the shift simulation's count on the signed-off netlists
(``make checks-scan``, runs/release_3_0.rst).

.. list-table::
   :header-rows: 1

   * - chain
     - partition chain
     - partition flops
     - top flops
     - length (flops)
   * - 0
     - ``u_quad0`` chain 0
     - 507
     - 398
     - 905
   * - 1
     - ``u_quad0`` chain 1
     - 506
     - 398
     - 904
   * - 2
     - ``u_quad1`` chain 0
     - 507
     - 398
     - 905
   * - 3
     - ``u_quad1`` chain 1
     - 506
     - 398
     - 904
   * - 4
     - ``u_quad2`` chain 0
     - 507
     - 398
     - 905
   * - 5
     - ``u_quad2`` chain 1
     - 506
     - 398
     - 904
   * - 6
     - ``u_quad3`` chain 0
     - 507
     - 398
     - 905
   * - 7
     - ``u_quad3`` chain 1
     - 506
     - 397
     - 903

The 8 chains hold all 7,235 flip-flops, 1,013 in each partition and 3,183 in
the top; the spare flops stay off them. Each partition chain ends in a
lockup latch (sg13g2_dllrq_1,
``scan_lockup_0`` and ``scan_lockup_1`` in each partition), which is open
while the clock is low. The chain's last bit therefore changes only in the
second half of the cycle, so the top's flip-flops after it may be clocked
later than the partition's without a hold fault. The latch adds no shift
cycle. The top's part of each chain has no latch, and ``scan_out[j]`` is
driven from the chain's last top flip-flop through a buffer at the south
edge.

Every output, ``lo_valid`` included, carries chain data while ``scan_en`` is
1. Because the dividers take a command only while ``rst_n`` is high,
``rst_n`` should be held low through scan. After a scan load, the block must
be reset before functional operation.

Modes and corners signed off
----------------------------

.. list-table::
   :header-rows: 1

   * - mode
     - clock
     - period
     - uncertainty, setup / hold
     - case analysis
   * - ``func``
     - ``smp_clk``
     - 7.8125 ns, and 8.680 ns in a second sign-off of the same layouts
     - 0.26 / 0.05 ns
     - ``scan_en`` = 0
   * - ``shift``
     - ``scan_clk`` on the pin ``smp_clk``
     - 40.0 ns
     - 0.26 / 0.05 ns
     - ``scan_en`` = 1

Both modes were timed at three corners with extracted parasitics and 5% OCV
on cells and nets. The kit's parasitic rules are nominal, and sign-off takes
the capacitance at 1.12 times nominal for the slow corner and at 0.88 times
for the fast one. The SRAM's fast view is at -55 C, the only fast view that
the kit gives for it.

.. list-table::
   :header-rows: 1

   * - corner
     - standard cells
     - SRAM
     - RC
     - judged for
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - max
     - setup and hold
   * - typical
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - nominal
     - setup and hold, clock slew, power
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - min
     - setup and hold

Sign-off of the top reads the partitions by their Liberty views, so its
timing figures are estimates. The flat run times both levels from their
netlists and parasitics at the slow and fast corners.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - partition, setup WNS slow / hold WNS fast, 7.8125 ns
     - +0.500 / +0.082 ns
     - release_3_0.rst
   * - partition, setup WNS slow, 8.68 ns
     - +1.368 ns
     - release_3_0.rst
   * - top, setup WNS slow / typical / fast (estimate), 7.8125 ns
     - +0.527 / +1.726 / +2.241 ns
     - release_3_0.rst
   * - top, hold WNS slow / typical / fast (estimate)
     - +0.389 / +0.219 / +0.117 ns
     - release_3_0.rst
   * - flat, functional setup WNS slow / fast, 7.8125 ns
     - +0.500 / +2.244 ns
     - release_3_0.rst
   * - flat, functional setup WNS slow, 8.68 ns
     - +1.367 ns
     - release_3_0.rst
   * - flat, functional hold WNS slow / fast
     - +0.341 / +0.082 ns
     - release_3_0.rst
   * - flat, shift setup WNS slow / fast
     - +18.075 / +19.079 ns
     - release_3_0.rst
   * - flat, shift hold WNS slow / fast
     - +0.341 / +0.082 ns
     - release_3_0.rst
   * - partition clock pin against its budget, slow / fast
     - within 0.004 / 0.015 ns (limit 0.15)
     - release_3_0.rst, doc/partition_budget.rst
   * - static IR drop at 128 MHz, partition / top
     - 0.030% / 0.192% (limit 1.5% each)
     - release_3_0.rst
   * - power on the testbench workload, typical, 128 MHz / 115.2 MHz
     - 99.5 mW / 89.54 mW
     - release_3_0.rst, runs/power_3_0.rst
   * - DRC, LVS, antennas
     - clean at both levels, with the kit's main rules
     - release_3_0.rst

The grade holds at any clock up to 128 MHz. Every functional path is a
single-cycle path of ``smp_clk``, so setup slack only grows as the period
lengthens from 7.8125 ns, and the 8.68 ns sign-off confirms it at the
specification's rate. Hold does not depend on the period. The port delays of
the constraints are absolute (3.5 and 4.3 ns in, 3.9, 4.3 and 4.7 ns out), so
the chip must meet them at every rate. The update time, the settling count and
the reset hold-off are counted in cycles, so their times scale with the
period, and a host must write NCO_STEP for its tone after every reset at any
clock but 115.2 MHz (doc/interface.rst).

Power
-----

VDD and VSS enter on the TopMetal2 straps of the supply table above, which
run east to west over the whole block and end in pin shapes at both the west
and the east edge. The chip's grid should join them from both sides on the
same tracks. The static drop was computed with the supply held ideal at every
pin shape on both edges, so a grid that feeds one side only leaves the
block's drop figures unproven.

The block's static drop is limited to 3% of the supply. The drops of its two
levels add, so the partition and the top are each held to 1.5%, and they
measured 0.030% and 0.192% at 128 MHz. The chip's drop up to the block's pins comes on
top of that.

The power below is the sign-off's, on the testbench's workload at the typical
corner (1.20 V, 25 C) in the functional mode, from activity without cell
delays, so glitch power is left out. The average current is the power over
1.20 V, and it flows in VDD and out of VSS alike. A chip grid sized for the
block should allow for bursts above the average, since the workload's
measurement engine runs in about 90% of its cycles.

.. list-table::
   :header-rows: 1

   * - level
     - power
     - leakage
     - average current, VDD and VSS
   * - ``pae_quad``, each copy, 128 MHz
     - 19.76 mW
     - 0.004 mW
     - 16.5 mA
   * - ``pae_quad``, each copy, 115.2 MHz
     - 17.79 mW
     - 0.004 mW
     - 14.8 mA
   * - ``chirripo_pae``, its own cells and the reference SRAM, 128 MHz
     - 20.44 mW
     - 0.006 mW
     - 17.0 mA
   * - ``chirripo_pae``, its own cells and the reference SRAM, 115.2 MHz
     - 18.40 mW
     - 0.006 mW
     - 15.3 mA
   * - ``chirripo_pae`` with its four partitions, 128 MHz
     - 99.49 mW
     - 0.020 mW
     - 82.9 mA
   * - ``chirripo_pae`` with its four partitions, 115.2 MHz
     - 89.54 mW
     - 0.020 mW
     - 74.6 mA

Between the two rates the power follows the clock: the workload's activity is
counted in cycles, and leakage is under 0.03% of it. Release 3.0's cells add
about 0.3% to release 2.1's power at 115.2 MHz (17.73 mW per partition and
88.88 mW for the block in release 2.1).

Liberty views
-------------

Each view is written from the final routed layout of its level, one corner
in each session, so that each view keeps the clock-to-output of its corner.
The session reads that corner's standard-cell and SRAM Liberty, extracts the
parasitics of the layout, reads the functional constraints with the clock
propagated, and writes a boundary model of the port paths. The top's session
reads each partition by the partition's view of the same corner. The
constraints' ``set_driving_cell`` lines are passed over, because the clock's
driver would otherwise count in every arc of the model.

The views read the kit's standard-cell Liberty (revision 0.1.4), as the
layout flow and the sign-off do. The flow platform's older copy (revision
0.1.3) reads about 0.28 ns more setup slack at slow on the top, so a chip
timed with it would read the block faster than it was signed off.

The views leave out the following:

- Shift mode. They are written from the functional constraints with
  ``scan_en`` held at 0, so ``scan_in`` and ``scan_en`` have no arcs. Shift
  must be timed from the netlists and parasitics with
  ``chirripo_pae_shift.sdc``.
- Path exceptions with ``-to``. The false path to ``scan_out`` is dropped, so
  ``scan_out`` keeps clock-to-output arcs that the block's functional
  constraints exclude.
- Drivers. The chip's timing supplies the drivers of the inputs and the
  clock.
- RC corners. The parasitics are extracted with the kit's nominal rules at all
  three corners, whereas sign-off scales the capacitance to 1.12 times at slow
  and 0.88 times at fast.
- Power. The views carry no internal or leakage power.
- Paths inside the block. Only port paths, the clock's insertion and a
  minimum period are modelled, and arcs that pass through a partition, such
  as those of ``out_i`` and ``out_q``, rest on the partition's view.

STATE bit 1 and spare cells
---------------------------

Release 1.2 added STATE bit 1, ``refused``, which is set when a trigger or
apply command is refused and cleared when one is accepted and by reset (the
interface specification, The refused bit). Software that polls STATE can
read it instead of every status message. Bit 1 read 0 in releases 1.0 and
1.1. Release 1.2 wired it from spare cells in metal alone; from release 2.0
it is part of the synthesized logic, and every spare cell is free again.

Both levels carry islands of spare cells for a later change in metal alone,
one of each kind within 150 um of every standard-cell register (the plan's
Spare cells section). The top's spare flops are sinks of its register tree
from release 2.0, and the partition's from release 2.1, so a change at
either level needs no new clock wire.

.. list-table::
   :header-rows: 1

   * - level
     - islands
     - spare cells
     - area
     - spare flops' clock
     - farthest register from a spare of a kind
   * - ``pae_quad`` (in each of the four copies)
     - 22
     - 286, 22 of each kind
     - 1.93% of the standard cells
     - on the ``smp_clk`` tree
     - 142.9 um
   * - ``chirripo_pae``
     - 40
     - 520, 40 of each kind
     - 1.81% of the standard cells
     - on the ``smp_clk`` register tree
     - 138.5 um

Derivative with 256x48 memories
-------------------------------

Release 4.0 adds a derivative of the block with the kit's
RM_IHPSG13_1P_256x48_c2_bm_bist in place of its 17 SRAMs (doc/plan.rst,
Derivative with 256x48 memories). ``make w48-handoff`` collects its views
into ``build/w48/handoff/`` in the same form as the base's, and
``make w48-handoff-readback`` reads them back. Its pins are listed in
doc/integration_pins_w48.rst, generated from its abstract as the base's are.

What is the same: the module and port names, the order of the pins along
each edge and the edges themselves, the supply straps' layers and their
run from edge to edge, the clock and its budgets, the port budgets, drives
and loads, the modes and corners signed off, and every behaviour at the
ports, counted in cycles (doc/interface.rst). The same chip wiring serves
both blocks once it follows the derivative's outline and pin places.

.. list-table::
   :header-rows: 1

   * - item
     - base
     - derivative
   * - memories
     - 17 of RM_IHPSG13_1P_512x32_c2_bm_bist
     - 17 of RM_IHPSG13_1P_256x48_c2_bm_bist
   * - outline of the block
     - 1,815.84 x 2,955.96 um, 5,367,550 um2
     - 1,769.28 x 2,880.36 um, 5,096,163 um2
   * - outline of a partition
     - 1,451.52 x 725.76 um
     - 1,404.96 x 706.86 um
   * - west and east pins
     - level with the partition pins they meet
     - the same rule and the base's order along each edge; the partitions
       are 18.9 um lower, so the pins stand at other heights, and to keep the
       order south of the taller reference SRAM, 74 of the 409 west pins stand
       up to 198 um south of their level: ``u_quad3``'s first two channels
       (``smp_i``, ``smp_q`` bits 144 to 167) below the reference pins, and
       ``u_quad2``'s last channel packed below them
       (doc/integration_pins_w48.rst)
   * - ``ref_i``, ``ref_q``
     - west, just south of the reference SRAM, 2,424.00 to 2,516.16 um
     - west, just south of the taller reference SRAM, 2,164.32 to
       2,260.32 um, with ``ref_i[0]`` and ``ref_i[1]`` among ``smp_q[164]``
       to ``smp_q[167]`` as in the base
   * - south pins
     - spread over the spine
     - the same places
   * - static IR drop, top
     - 0.192%
     - 0.279%, with the top's TopMetal1 straps at a 78 um pitch and its rail
       vias two cuts wide (runs/release_4_0.rst)

The power is the sign-off's, on the testbench's workload at the typical
corner, as for the base. The current is the power over 1.20 V, in VDD and out
of VSS alike.

.. list-table::
   :header-rows: 1

   * - level
     - power
     - leakage
     - average current, VDD and VSS
   * - ``pae_quad``, each copy, 128 MHz
     - 18.43 mW
     - 0.004 mW
     - 15.4 mA
   * - ``pae_quad``, each copy, 115.2 MHz
     - 16.59 mW
     - 0.004 mW
     - 13.8 mA
   * - ``chirripo_pae``, its own cells and the reference SRAM, 128 MHz
     - 20.07 mW
     - 0.006 mW
     - 16.7 mA
   * - ``chirripo_pae``, its own cells and the reference SRAM, 115.2 MHz
     - 18.06 mW
     - 0.006 mW
     - 15.1 mA
   * - ``chirripo_pae`` with its four partitions, 128 MHz
     - 93.79 mW
     - 0.020 mW
     - 78.2 mA
   * - ``chirripo_pae`` with its four partitions, 115.2 MHz
     - 84.41 mW
     - 0.020 mW
     - 70.3 mA

What was not run and what stays open
------------------------------------

- The sign-off runs' DRC runs the kit's main rules at both levels
  (``extra_rules = false`` in each sign-off configuration, as at a release
  of over 10,000 cells). The kit's whole deck, the extra rules included,
  runs in configurations of its own (``make drc-extra``) and passes on the
  final layouts of release 4.1 at both levels of both blocks, each top with
  its partitions as black boxes by the partition's own whole-deck run
  (runs/release_4_1.rst).
- The kit's SRAM layouts break the whole deck's ``metal1_pin_Offgrid`` rule
  on their own Metal1 pin shapes (``make kit-sram-drc``: 512 markers on the
  512x32 memory, 768 on the 256x48). The block's runs take the kit's SRAMs
  as the kit's black boxes; a chip-level run that checks the block's
  memories inside will show those markers.
- Metal density was not checked, and the block has no metal fill, so the
  chip's fill and density check must cover the block's area from its GDS.
- The top's DRC and LVS read the partitions and SRAMs as black boxes. The
  partition passed DRC and LVS in its sign-off run, and the SRAM is the
  kit's.
- An antenna deck stricter than the kit's, one that gives no credit to a
  driver joined only on a higher metal, ran on the top's merged GDS up to
  release 4.0 (runs/antenna_strict.rst) and is retired; release 4.1 keeps
  every net 10% below its limits in the router's repair and checks that on
  the router's report. The sign-off antenna check found no fault.
- At the typical corner only the partition clock pins were timed flat, for
  the budget; setup and hold were timed flat at slow and fast. A clock edge
  at the pin slower than the one above was not timed flat.
- The closest flat margin is hold at fast, +0.082 ns on partition SRAM data
  pins; the sign-off's input hold at fast is +0.095 ns on ``ref_q`` and
  +0.106 ns on ``smp_i``, whose budgets have a minimum delay of 0. A receiver of the block's outputs whose clock arrives later
  than the block's port registers, or which has a hold time of its own, must
  be timed at the chip with the views.
- Equivalence compared the netlists with ``scan_en`` at 0 and left the scan
  outputs out. The chains are covered by the shift simulation alone. In the
  RTL comparison 201 compare points of the top and 352 of the partition rest
  on 20,000 random cycles (the multiplier product registers).
- In the functional mode ``scan_in`` reaches the partitions' scan inputs
  through a false path. It is listed as a crossing with its reason, which the
  sign-off command takes without verifying, and the shift mode was not
  searched for crossings.
- Power was computed from activity without cell delays, so glitch power is
  left out, and each partition counts with the figure of its sign-off run.
  The IR analysis is static only.
