Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second time by reading the plan and the
requirements alone. Each row gives a failing case found that way, the fix made
in the plan or the reason for none, and the test or run that covers it. Bench
runs are those of tb/chirripo_pae_tb.sv (``+test=NAME``). The last column says
whether the covering test has been run and what it gave. Rows C1 to C4 are
findings on the signed-off layouts that changed the clock tree and the
floorplan; that change was reviewed the same way, which gave rows C5 to C8.
Rows S1 to S10 come from the same kind of review of release 1.1's two new
parts of the plan, the Liberty of record and the spare cells, and rows L1 to
L3 are findings of release 1.1's own runs. Rows E1 to E8 come from a review
of release 1.2's change, the specification of STATE bit 1 and the patch plan,
by a reviewer who had only the requirements, the specification, the patch
plan and the patch. It read a draft that had been routed in trial and put the
register in island 10; the plan was then changed as rows E2 and E6 say. Rows
F1 to F10 come from a review of release 2.0's new top outline (the plan's
Floorplan, Clock tree, Power grid and spare-cell changes, and their scripts),
made before the first placement on that outline by a reviewer who had the
requirements, the plan and a floorplan-only database. Rows P1 to P6 come from
a review of release 2.1's Power section and RTL changes against the
specification and the locked testbench. The reviewer had the requirements,
the specification, the plan, the RTL changes and the bench. The review ran
beside the first layouts of 2.1's netlists, not before them: the partition
had been laid out once and the top's layout ran during the review. No
finding changed the RTL or a layout.
Rows G1 to G9 come from a review of release 3.0's speed grade (the plan's
Speed grade part, the constraint, configuration and flow changes, the path
classes of release 2.1 and of a trial layout) against the specification and
the locked testbench, by a reviewer who had the requirements, the plan, the
changes, the trial's tables and logs and the bench. It ran before the layouts
of record of 3.0's netlists and after one trial layout of each level; its
rows landed before those layouts. There is no RTL change in release 3.0.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 20 10

   * - id
     - severity
     - failing case
     - fix
     - test or run
     - status
   * - R1
     - high
     - Read words of different partitions reach the shared NCO a different
       number of cycles after the reference word. At a 38.4 MHz tone the NCO
       turns 120 degrees a cycle, so channels of two partitions settle 120 and
       240 degrees apart while every measured phase reads zero.
     - The read chain turns at ``u_quad0``: each partition takes its request
       on the northbound leg and returns its word through one stage fewer, so
       every word arrives after the same number of cycles, and the reference
       word is delayed to match.
     - ``align``: one tone at one phase into all 16 channels and the
       reference at NCO steps for 38.4 and 1.2 MHz, all phases equal; then
       known offsets in all four partitions. ``measure``: phases bit for bit
       against the model.
     - ``align`` and ``measure`` pass
   * - R2
     - high
     - The sense in which a divider step turns the captured samples was
       undefined. With the opposite sense, a loop gain of 1/2 never settles
       for 315 of 360 start phases.
     - CONFIG bit ``sense`` gives it, and the loop gain is the shift in
       CONFIG. Both are defined in the interface specification.
     - ``sense``: LO models of both senses, from each of the 8 coarse offsets
       plus 10 degrees and with a drifting channel.
     - ``sense`` passes
   * - R3
     - high
     - A missing or weak tone gives a zero correlation. The CORDIC returns
       an arbitrary angle for (0, 0), and the loop walks the LO divider on
       every update.
     - A channel is held when C, R or the correlation is zero or its exponent
       E lies below FLOOR. A held channel keeps its correction and
       coefficients and is reported in UPDATE_DONE.
     - ``floor``: reference at zero, one channel at zero, a tone 40 dB down,
       a channel of noise only.
     - ``floor`` passes
   * - R4
     - medium
     - LO steps and the apply strobe reached the combiner on different
       samples, and the next capture could start before an LO step reached
       the samples.
     - One LO command for all 16 dividers, the apply after a settling count
       of 0 to 255, and no trigger taken before the apply has reached the east
       edge (busy until *P* + 6).
     - ``settle255`` and ``workload``: LO latencies of 40 and 255 cycles,
       back-to-back triggers, ``FIGURE update_cycles``.
     - ``settle255`` and ``workload`` pass; 9,161 cycles at N = 255
   * - R5
     - medium
     - A correction settled near a 45-degree step boundary toggles the
       divider on about half the updates.
     - Hysteresis h of up to 11.25 degrees on the split.
     - ``hyst``: the measured angle alternating between 22.4 and 22.6
       degrees for 10 updates.
     - ``hyst`` passes
   * - R6
     - medium
     - cos 0 = 2^(W-1) cannot be coded in a signed W-bit coefficient and
       wraps to a 180-degree turn.
     - The cosine saturates at 2^(W-1) - 1, and the specification states the
       gain error.
     - ``coef``: outputs bit for bit from model vectors at W = 12; the
       partition's unit bench at W = 10 and 14.
     - ``coef`` passes at W = 14; ``make unit-pae_quad`` passes at 10, 12
       and 14
   * - R7
     - medium
     - The LO dividers keep their phase through a reset while the block
       returns to phase 0, so the first update after reset misaligns every
       channel by its old divider phase.
     - After reset, before ``cmd_ready`` rises, the block sends one LO
       command with every phase at zero.
     - ``reset``: converge with nonzero divider phases, reset during an
       update, one all-zero LO command, one update back within tolerance.
     - ``reset`` passes
   * - R8
     - medium
     - With the reset pipelined to the partitions and taken through D, the
       handshake outputs fell one edge late and samples kept leaving.
     - No transfer at an edge that samples ``rst_n`` low. ``cmd_ready``,
       ``sts_valid`` and ``lo_valid`` take the pin into their D logic. The
       specification gives the cycles of ``out_i`` and ``out_q``.
     - ``reset``; the four-state reset simulation on RTL and netlist.
     - ``reset`` passes; the reset X-check passes on RTL and netlists
   * - R9
     - medium
     - 52% utilization counted standard cells only, while the floorplan and
       the sign-off report count SRAMs too.
     - Utilization is standard cells and SRAMs over the core area.
     - The floorplan check in CI prints the figure of the placed partition.
     - 52.2% on the routed partition
   * - R10
     - medium
     - SRAM setup and hold were quoted from the wrong pins. Hold on
       ``A_ADDR`` reaches 1.0 to 1.2 ns at the slow corner.
     - Figures corrected per pin, and hold delay budgeted on address and data.
     - Hold at slow and fast to every ``A_ADDR``, ``A_DIN`` and ``A_WEN`` pin
       in the partition, top and flat runs, with the hold-buffer area.
     - hold met at every SRAM pin in the partition and top sign-off runs (worst +0.087 and +0.073 ns at fast) and flat (worst path of the block +0.007 ns, on ``lo_phase``); hold buffers 2.45% and 0.33% of cell area
   * - R11
     - not a fault
     - Port registers were planned within 0.3 ns of their mean arrival
       against a bar of 3% of the period (0.26 ns) or 500 ps.
     - Sign-off applies the larger bar with macros. The plan target is 0.25
       ns all the same.
     - ``signoff run --only timing`` at both levels and the flat script.
     - port-register spread 0.048 ns (partition) and 0.06 ns (top) in sign-off, 0.162 ns flat at slow
   * - S1
     - high
     - The magnitude floor cannot reject weak channels when it is compared
       after normalization: a healthy channel near 2^36 and a channel of
       noise near 2^12 enter the CORDIC at the same scale.
     - The floor is compared with E, the exponent of the correlation before
       normalization, taken from the shifts of both normalizations.
     - ``floor``: a channel of noise only is held at the reset FLOOR while a
       tone 40 dB down is accepted.
     - ``floor`` passes
   * - S2
     - high
     - A trigger soon after reset captured samples while the LO dividers were
       still settling from the reset LO command.
     - ``cmd_ready`` stays low for 262 cycles after the reset LO command,
       the largest settling count plus the sample path and one cycle.
     - ``lodelay``: a trigger as soon as ``cmd_ready`` allows, old divider
       phases nonzero, LO latency 200 cycles.
     - ``lodelay`` passes
   * - S3
     - medium
     - No rule said whether a stalled status stream delays the update or
       loses reports.
     - Held channels set flags that UPDATE_DONE carries. The loop never waits
       for the status unit, and ``cmd_ready`` is low while any message waits.
     - ``backpressure``: ``sts_ready`` low for over 10,000 cycles from a
       trigger.
     - ``backpressure`` passes
   * - C1
     - medium
     - On the first signed-off layouts the reference SRAM hung on the spine's
       register tree at 1.27 ns, 0.63 ns before the latest partition
       register at slow: flat skew 0.634 ns against 0.7 ns.
     - The memory gets a clock branch of its own, with delay cells that bring
       it to the partitions' memories.
     - ``make checks-flat``, ``make clock-reports`` (runs/spine_clock.rst)
     - flat skew 0.399 ns at slow, 0.206 ns at fast
   * - C2
     - medium
     - The spine's registers were balanced against the midpoint of the
       partition view's clock paths, whose shortest path ends at the
       partition's SRAMs, so they arrived 0.22 ns before the partitions'
       registers at slow. Flat timing then counted the port budgets from a
       mean 0.067 ns later than the top's sign-off did, and output hold at
       fast read +0.007 ns flat.
     - The delay cells aim at the mean insertion of the partition's
       registers and SRAMs, measured on the routed partition. Flat hold must
       keep 0.03 ns, and the flat check fails below it.
     - ``make checks-flat`` (runs/spine_clock.rst, runs/signoff_final.rst)
     - means 0.029 ns apart at slow, 0.035 ns at fast; flat hold +0.069 ns
   * - C3
     - medium
     - The first register of ``rst_n`` sat at y = 979 um and the other south
       port registers anywhere in the spine's south half, so the south
       interface's timing rested on up to a millimetre of wire.
     - The first and last registers of the south ports lie in a region
       within 80 um of the south pins, kept through legalization.
     - ``make chirripo_pae-checks`` in CI, and its planted fault
       ``make chirripo_pae-checks-faults``
     - 126 registers, the highest at 79.38 um
   * - C4
     - low
     - The partition budget's typical clock latency was interpolated between
       slow and fast, not timed.
     - Flat timing takes the typical corner; all three latencies are flat
       measurements.
     - ``make partition-budget`` (doc/partition_budget.rst)
     - within 0.012 ns of the four pins at every corner
   * - C5
     - medium
     - The plan claimed that a hold repair margin of 0.15 ns leaves 0.03 ns of
       flat hold, while naming two losses of up to 0.1 ns each: an output
       path repaired to +0.15 ns could read -0.05 ns flat.
     - The plan states the margin as empirical and the flat check holds the
       0.03 ns.
     - ``make checks-flat``, ``make checks-flat-bad``
     - flat hold +0.069 ns, outputs +0.125 ns at fast
   * - C6
     - low
     - The plan's flat insertion (1.662 ns) did not follow from its own
       partition range (0.59 to 0.97 ns from the pin), which was taken from
       the partition's own run, not the flat one.
     - The range is the flat one, 0.54 to 0.93 ns at slow.
     - ``make clock-reports``
     - corrected in the plan
   * - C7
     - low
     - The plan kept the reference SRAM off the register tree because that
       tree clocked it 0.25 ns early, yet its own branch also clocks it
       0.27 ns before the spine's registers.
     - The plan gives the real reason (the SRAM set the flat skew against the
       partitions) and the effect on the SRAM's read and write paths.
     - ``make checks-flat`` (SRAM data pins +0.29 ns of hold at slow)
     - corrected in the plan
   * - C8
     - low
     - The budget of ``cap_trigger``, ``coef_apply`` and ``rst_n`` claimed
       about 1.8 ns of top delay; the plan's own wire rate gives 1.9 ns.
     - The derivation reads 1.9 ns and 0.7 ns for placement and skew.
     - doc/partition_budget.rst (flat setup slack +1.634 ns at slow)
     - corrected in the plan
   * - S1
     - high
     - A spare flop was to take the reset net of a neighbouring register, but
       every register's ``RESET_B`` is tied high and its reset comes
       synchronously through D. A spare joined so has no reset, and one given
       the synchronous reset on ``RESET_B`` is cleared in mid-shift.
     - ``RESET_B`` moves to the island's high tie, and the island's ``mux2``
       or ``a21o`` gates the new D with the unit's reset register.
     - every ``RESET_B`` of both final layouts on a high tie (1,193 in the
       partition, 3,175 at the top, spares aside)
     - fixed in the plan
   * - S2
     - medium
     - "The nearest leaf with fewer than eight sinks" could be an SRAM's leaf,
       clocked about 0.18 ns early at fast, which leaves a spliced flop about
       0 ns of hold into the next chain flop; or a gated leaf that clocks only
       on configuration writes.
     - The flop joins the leaf of its neighbour in the logic or the chain,
       with the same gate, never an SRAM's leaf, and the change is timed flat.
     - plan procedure; no metal-only change has been made
     - fixed in the plan
   * - S3
     - medium
     - Only the clock join kept under the fanout limit of 8; a ``scan_en`` or
       data net already at 8 loads would take a ninth.
     - Every net that a spare joins keeps under 8, or takes the pin through
       the island's ``buf_1`` or ``buf_4``.
     - plan procedure
     - fixed in the plan
   * - S4
     - medium
     - A spare flop left off the chains, as the plan allowed, breaks full
       scan.
     - The fallback is gone: a spare flop is always spliced, and a chain flop
       lies within 150 um of it.
     - ``make pae_quad-checks`` (chains and spares on the final partition)
     - fixed in the plan
   * - S5
     - low
     - A change inside the partition holds in all four instances, so four
       block chains and four clock sinks change, not one.
     - The plan says so, and a change's targets count four.
     - plan procedure
     - fixed in the plan
   * - S6
     - low
     - The island's area read 170.6 um2 of spares; its cells add to 156.0.
     - 156.0 um2 of spares, 29.0 um2 of ties, 185.1 um2 and 102 sites an
       island.
     - ``scripts/check_spares.tcl`` (4,071.5 um2 for 22 islands)
     - corrected in the plan
   * - S7
     - low
     - A 2% share was said to reach every register within 150 um, but by a
       lattice estimate it needs 2.5 to 3%, and the measure was not named.
     - The number of islands follows from the reach, within about 2%; the
       measure is a straight line between cell centres.
     - ``make pae_quad-checks``, ``make chirripo_pae-checks`` (every register
       reached, at the shares in the README)
     - corrected in the plan; the runs meet the reach at about 2%
   * - S8
     - medium
     - The platform's technology LEF lacks the kit's TopVia1 enclosure in
       Metal5 and the TopMetal2 wide-line spacing, and the footprint names of
       the two Liberty revisions differ, so "the footprints are the same" does
       not make the physical views equal.
     - The plan says which rules the router cannot see and that the kit's
       deck checks them; the cell LEFs are the kit's apart from bus-bit
       characters; no repair reads the footprint names.
     - sign-off ``drc`` on both levels
     - corrected in the plan
   * - S9
     - medium
     - The plan named no corner for each step, nor for power and IR drop,
       whose share depends on the supply.
     - A column gives each corner's steps; power and IR drop are at typical,
       1.2 V.
     - sign-off ``power``, ``ir``
     - corrected in the plan
   * - S10
     - low
     - The memory's fast view is at -55 C, not the cells' -40 C, and the
       closest flat hold is at the memories' data pins.
     - The plan states it.
     - ``make checks-flat``
     - stated in the plan
   * - L1
     - medium
     - The steps read two revisions of the standard-cell Liberty: the flow
       and the sign-off the platform's 0.1.3, the views, flat timing and the
       read-back the kit's 0.1.4, which reads 0.28 ns less setup at slow on
       the top. The top's sign-off read views of one revision and its own
       cells in the other.
     - ``flow/libraries.mk`` names the kit's 0.1.4 files once for every step
       and generates the sign-off corners; each step notes what it read.
     - ``make library-record`` (213 reads by 47 steps, all of record),
       ``make library-record-bad``; read-back within 2 ps of the sign-off
       (runs/release_1_1.rst)
     - fixed, run
   * - L2
     - medium
     - At placement the top missed its target (-0.931 ns with the 1.1
       libraries, -1.142 ns in release 1.0): buffers and logic on nets
       between two spine regions, and the port buffers, belonged to no region
       and were placed in the rows between regions, up to 1,000 um from both
       ends.
     - The read chain's last return stage joins the north region, a cell fed
       from one region joins it, timing-driven placement keeps no buffers,
       and port buffers go to their pins.
     - runs/top_placed_timing.rst (+0.586 ns placed)
     - fixed, run
   * - L3
     - medium
     - The trigger and apply registers were held at the south pins, not at
       mid-height as the plan says, because the region's exception list was
       searched with the register name as the pattern; the floorplan check
       had the same reversal and passed.
     - Both match each pattern against the name, and the check holds the
       excepted registers within 200 um of mid-height.
     - ``make chirripo_pae-checks`` (36 and 40 um from the middle)
     - fixed, run
   * - E1
     - high
     - The bench may hold twelve runs, so the refused bit's checks follow the
       ``backpressure`` run. They set an absolute watchdog of 16,000 edges,
       which that run had already passed at 20,160, so the run failed and the
       refused checks never ran.
     - Their watchdog counts from the edge at which they start.
     - ``backpressure`` passes in 22,223 edges; with a scratch bench, a bit
       that reset leaves, a bit that shows at 0x15 and a bit ORed into the
       REFUSED payload each fail it
     - fixed, run
   * - E2
     - medium
     - The register takes the command ports' decode, so it is a south port
       register, but the draft placed it in island 10, 185 um above the core
       edge, against the 80 um limit; its input path fell to 0.585 ns of setup
       slack.
     - Its gates and flop use island 36, 79 um up, with ``rst_pipe[0]`` as
       reset and a splice between ``refuse_strobe`` and ``write_address[3]``.
     - ``make chirripo_pae-release-checks`` (south port registers pass);
       setup 1.133 ns at slow in the patch stage
     - fixed, run
   * - E3
     - medium
     - "Cleared when a trigger or apply command is taken" can be read with the
       sense of taking a header byte, so a refused header would both set and
       clear the bit.
     - The specification says accepted, that is, not refused.
     - ``backpressure`` reads STATE after refused and accepted headers
     - fixed, run
   * - E4
     - low
     - The Commands section still said that a refused command changes
       nothing but the REFUSED message.
     - It now says that the refusal also sets STATE bit 1.
     - document change
     - fixed
   * - E5
     - low
     - "The first read after a refusal returns the bit set" fails when an
       apply is refused at *P* + 5 and a trigger is accepted after the
       REFUSED message and before the read.
     - The sentence now excepts an accepted command or a reset in between.
     - the testbench's model judges every STATE read by the rule
     - fixed, run
   * - E6
     - low
     - The register's clock joins a higher net of the tree through two
       buffers, not its neighbour's leaf as the plan's spare-cell rule says,
       and the top's skew at slow rose from 0.276 to 0.352 ns in the draft.
     - Every ungated register leaf holds eight sinks, Liberty's limit; the
       plan now records the departure and its reason. In the final patch the
       skew at slow is 0.302 ns, within the 0.7 ns limit.
     - ``make chirripo_pae-release`` clock report, flat timing
     - recorded, run
   * - E7
     - low
     - The draft's route moved six nets that the patch did not touch.
     - In the final patch every net without wire above Metal3 is held to
       Metal2 and Metal3; one untouched net (``net2298``) still moved, within
       those layers.
     - the patch stage's report (25 touched nets and ``net2298`` rerouted)
     - reduced from six to one, run
   * - E8
     - low
     - The draft's figures for shift-mode hold, the scan flush, the four-state
       reset check and flat timing rested on no run of the 1.2 layout.
     - They are taken from the runs of the final patch.
     - ``make checks``, ``make chirripo_pae-release-timing`` and the
       sign-off of both levels (runs/release_1_2.rst)
     - run, every check passed
   * - F1
     - high
     - The north region's pattern also takes the reference SRAM, and the
       region areas counted it, so the north region read 249,200 um2 and the
       split between north and south sat 220 um too low, with the south
       region 57% full and the north 38%.
     - Blocks join no region and count in no region's area. The north region
       now holds 169,500 um2 and the south 114,500 um2, the split lies at
       1,100 um, and both are 45% full.
     - the regions' report in the placement log
     - fixed, run: north 169,490 um2 and south 114,481 um2 of cells, both 47% full, split at 1,111 um (placement log)
   * - F2
     - medium
     - The 1,067 um2 of cells in no region had no rows to go to but a 1.6 um
       sliver at the partitions and three small gaps at the channels, so
       they could be carried to the output strip, 1,450 um east.
     - A lane of 6 um between the west column and the port columns belongs
       to no region; the cells that serve several regions are placed there.
     - cells of no region after global placement, each within 50 um of its
       nets' bounding box and none east of the partitions' edge
     - run: the 41 logic cells of no region lie in the lane and the port columns, each within 50 um of its nets' box; only port buffers lie farther, the output buffers stacked in the strip before legalization
   * - F3
     - medium
     - In release 1.1, 132 to 171 nets crossed each horizontal cut of the
       port column (read chain, staging, port nets). A 60 um column, as
       reviewed, has about 182 adjusted vertical tracks, so that traffic alone would
       take 73 to 94% of them. The plan also gave the top's Metal2 and Metal4
       pitch as 0.48 um; it is 0.42 um (762 tracks each over 320 um, about
       915 adjusted).
     - The plan's figures are corrected. The port columns are regions for
       placement only, and the router may take the west column's tracks
       beside them, which are 45% full.
     - global route of the placed top: no edge over capacity after the
       iterations, and the congestion map read along the port columns
     - run: no edge over capacity; Metal2 43.0% and Metal4 34.3% of their adjusted tracks, tightest area 97% (release 1.2: 134 tracks over on 55 edges, 108%)
   * - F4
     - medium
     - Turned by 90 degrees, the SRAM's pins are Metal2 squares on its east
       edge, as close as 0.51 um, under a Metal3 obstruction that covers the
       whole macro, so no via can land on a pin. Each pin needs a short
       Metal2 stub east, against Metal2's preferred direction, and the
       plan's "reached on Metal3 from the east" was wrong.
     - The plan now describes access by Metal2 stubs into the 6 um
       clearance, where the vias stand.
     - detailed route of the top with no violation and no pin without
       access, and the sign-off DRC
     - run: the router reached every pin; sign-off DRC and LVS clean (runs/release_2_0.rst)
   * - F5
     - low
     - The 48 sample pins of ``u_quad3`` beside the SRAM reach their port
       registers over the SRAM on Metal5, and the architecture's remark that
       no bus passes the reference SRAM no longer holds for them (in release
       1.2 fewer crossed it). Under the SRAM's grid 355 of 868 Metal5 tracks
       are free.
     - Recorded; the north-south buses of the read chain and the write bus
       still run clear of the SRAM.
     - global route over the SRAM and the 10 um margin west of it, and the
       sign-off DRC on the new via stacks
     - run: no edge over capacity over the SRAM; the open router's map reads 100 to 104% in four cells there; sign-off DRC clean
   * - F6
     - low
     - The trunk's second rule (the register tree late, so delay the trunk)
       could take the partition pins past the budget's latency without
       bound, and the trunk is balanced at slow only.
     - The trunk stage stops with an error if the pins would be more than
       0.1 ns past the budget's latency.
     - flat timing's latency check at slow and fast (within 0.15 ns), the
       four pins within 0.02 ns, insertion and skew
     - run: flat latency +0.004 ns at slow and -0.015 ns at fast, the four pins within 0.006 ns, insertion 1.825 ns, skew 0.432 ns
   * - F7
     - low
     - Fast hold on the paths from the spine into the partitions and back
       (1.1: +0.232 ns on inputs, +0.184 ns on ``meas_data``) depends on the
       new register tree's spread at fast, which is not balanced.
     - none; the flat check holds 0.03 ns
     - flat hold at fast, both modes, on every port group
     - run: flat hold +0.082 ns at fast in both modes (release 1.2: +0.082 ns)
   * - F8
     - low
     - In the strip at the SRAM's pins the VSS rails are fed from a strap up
       to 69 um away, against 37.8 um elsewhere.
     - none; the strip holds few cells
     - the sign-off's IR drop within its 1.5% share
     - run: the top's static drop is 0.142% (release 1.2: 0.090%), within its 1.5% share
   * - F9
     - low
     - The top's spare flops sit on the ungated tree, so a fix that needs an
       enabled register must use the island's ``mux2`` to hold its state,
       which is also the gate that takes the synchronous reset.
     - The plan's spare rule now says so: such a fix takes the ``mux2`` for
       the hold and the ``a21o`` or ``nor2`` for the reset.
     - none (a rule for future changes)
     - recorded
   * - F10
     - low
     - The locked die-area limit stays at 5,723,000 um2, and the plan's die
       area was 10 um2 off (5,367,560 for 5,367,550 um2).
     - The sign-off configuration adds the goal of 5,400,000 um2 beside the
       locked one, the utilization check holds the same bound, and the plan's
       figure is corrected.
     - the sign-off's goals and ``make checks-utilization``
     - fixed, run: 5,367,550 um2 against both goals
   * - P1
     - medium
     - The locked testbench never writes NCO_STEP during an update and never
       resets inside a pass, so it cannot see the reference being computed
       again after a step change, nor the read chain's flush after reset.
       Hand-made faults in either (the recompute decided by the channel
       alone; the flush cut to 2 cycles or removed) pass all 12 runs but give
       wrong phases, for instance 0xacb8 for 0x72b8 after a one-cycle reset
       inside a pass.
     - A lockstep check runs release 2.0's RTL (from history) and 2.1's from
       power-up X and compares every output port after every edge, through
       NCO_STEP writes at offsets -12 to +8 of every pass start with and
       without a change, 1- and 2-cycle resets inside passes of all four
       partitions, back-to-back updates and mixed traffic. It fails if a
       scenario falls short of its count. The two faults are planted.
     - ``make checks-lockstep``, ``make checks-lockstep-bad`` (in CI)
     - fixed, run: 2,938,900 edges, 0 mismatches; both planted faults fail
   * - P2
     - low
     - The plan said the reference sums are bit-exact in every cycle. In a
       pass that skips the reference they are held, where release 2.0
       restarted them (channel 1's pass: 55,489,066 against 212,888). The
       estimate reads them only in its steps 3 and 4, where they are equal.
       The partition's ``meas_data`` differs from 2.0's only when a read
       meets a capture write, which the top never issues.
     - The plan's Power and clock-gating text now says where the registers
       are equal, and under which condition ``meas_data`` is.
     - the lockstep check (P1) at the ports
     - fixed
   * - P3
     - low
     - Two faults in the rotator's new carry logic survive the sign-off's
       mutants: the carry add's bit 0 stuck at 0 (i = 453, q = -927,
       c = 1965, s = 5079 gives ``out_q`` 58 for 59) and the borrow compare's
       bit 2 stuck at 0 (i = -1706, q = 1969, c = 8041, s = -2509 gives
       ``out_i`` -1072 for -1071). The carry out of the low product bits
       arises in about one sample in several thousand of the bench.
     - A proof that 2.1's rotator equals release 2.0's from reset at
       COEF_WIDTH 10, 12 and 14, with a stuck carry bit planted. Both
       survivors stay listed in the release record.
     - ``make checks-rotator``, ``make checks-rotator-bad`` (in CI)
     - fixed, run: equal at all three widths; the planted fault is not
   * - P4
     - low
     - The mutant that inverts ``state == IDLE`` in the loop's mask clear
       survives: FLOOR = 0x7F, a trigger (all 16 channels held, UPDATE_DONE
       0xFFFF), then an apply reports 0xFFFF where 0x0000 is right. Release
       2.0's bench had the same gap.
     - The locked bench cannot be changed. The lockstep check (P1) fails on
       this mutant in its mixed traffic.
     - ``make checks-lockstep`` with the mutant applied by hand
     - run: the mutant fails the mixed run at edge 31,601 (``sts_data``);
       listed as a survivor of the sign-off's draw
   * - P5
     - low
     - A fault in a power-saving enable that only opens a gate for an extra
       cycle changes no output (``pending_enable`` bit 4 set at reset), so no
       test can catch it, and the partition's mutant margin is two above its
       bar. Release 2.1 adds about 30 such enable terms.
     - None in the design. The sign-off's proof replaces such a mutant when
       it settles in time; a survivor is listed, and a draw that falls under
       the bar would stand in the open list.
     - sign-off ``mutants``
     - recorded: partition 29 of 30 and 19 of 20 in the recorded run (28 of
       30 in the run before it, where this mutant stayed undecided), top 29
       of 30 and 19 of 20
   * - P6
     - low
     - Both levels failed the sign-off's ``record`` (and the top ``levels``)
       while runs/signoff.csv held release 2.0's figures.
     - The figures of 2.1's layouts are recorded.
     - sign-off ``record``
     - fixed: both levels SIGNOFF PASS
   * - G1
     - high
     - The partition's identity check and the sign-off's ``record`` still
       held release 2.1's checksums and figures. A 3.0 partition fails all six
       identity files, which stops ``make signoff`` and CI, and no record rows
       existed for the 115.2 MHz configurations.
     - A 3.0 identity record written from the layout of record, and all four
       configurations recorded with ``--record``.
     - ``make pae_quad-identity`` (in CI), sign-off ``record``
     - fixed, run: flow/pae_quad_3_0.sha256 written from the layout of
       record, which passes; all four configurations recorded
   * - G2
     - medium
     - The ECO stage, which writes the final database, counted a setup miss
       only below 0.02 ns, and its hold repair could spend setup slack. On the
       trial partition its extraction read setup 0.105 ns above the
       sign-off's (+0.605 against +0.500 ns), more than the 0.01 ns between
       the repairs' 0.4 ns target and the 0.39 ns floor.
     - The ECO counts a setup miss below 0.5 ns, and its hold repair keeps
       that setup margin.
     - sign-off ``slack``, ``make checks-speed``, ``make checks-flat``
     - fixed, run: at 0.5 ns the top's stage failed on 18 ``ref_word``
       endpoints of the reference SRAM that no sizing moves (+0.482 ns in its
       extraction, which reads the top 0.035 ns low), so the top keeps
       0.42 ns; sign-off +0.500 (partition) and +0.527 ns (top), flat
       +0.500 ns
   * - G3
     - medium
     - Flat hold at fast fell to +0.047 ns on the partition's SRAM data pins
       (release 2.1 +0.085 ns, floor +0.03 ns), and the ECO's hold margin of
       0.03 ns in an extraction that reads 0.018 ns optimistic could not hold
       the floor. The plan predicted no hold figure.
     - The ECO's hold margin is 0.07 ns, and the plan predicts flat hold.
     - ``make checks-flat`` (hold at fast, +0.03 ns)
     - fixed, run: the partition's ECO mended one miss (+0.065 to +0.101 ns
       in its extraction); flat hold +0.082 ns at fast
   * - G4
     - medium
     - The SRAM reads keep the floor only because each read register is
       clocked 0.28 ns or more after its SRAM, which the plan called no useful
       skew. With the two clocked together the reference read would have
       +0.36 ns. The plan's single-cycle bound took 0.34 ns for setup and
       clock variation, where the trial shows 0.43 ns, so the same-clock bound
       is 7.84 ns, not 7.75 ns.
     - The plan states the lead and the corrected bound, and the flat check
       holds the lead to 0.2 ns at slow.
     - ``make checks-flat`` (sram lead), ``make checks-flat-bad`` (a lead of
       1.0 ns required)
     - fixed; run on the trial: least lead 0.275 ns, the planted case fails
   * - G5
     - medium
     - Counts that stand for times change with the clock. At 128 MHz the reset
       NCO_STEP 0x5555 demodulates 42.67 MHz, so a 38.4 MHz tone needs
       0x4CCD written after reset; the settling count reaches 1.99 us instead
       of 2.21 us, and the reset hold-off is 2.05 us. The interface
       specification still gave the clock as 115.2 MHz. The locked testbench
       works in cycles and cannot show it.
     - The interface specification gives NCO_STEP for any clock, and the
       settling reach and hold-off in microseconds at both rates. The
       measurement engine's unit bench runs a 0.3-turn tone with NCO_STEP
       0x4CCD, and its generator checks the model's phases against the
       planted 22.5-degree offsets within 0.1 degree.
     - ``make unit`` (in CI), ``make unit-bad`` (NCO_STEP 0x5555 on the
       same tone must miss)
     - fixed, run: 7 cases pass, phases within 0.01 degree; with 0x5555 the
       generator reports 14 of 16 channels off, up to 1.49 degrees
   * - G6
     - low
     - The path-class tables kept one path per endpoint, so the capture
       trigger into the partitions had no flat figure in the trial (the
       partition's own reset register was worse at those endpoints), SRAM
       input pins fell into other classes, a class could vanish unnoticed, and
       the text tables given for the review came from an earlier classifier.
     - The trigger, the apply strobe, and the partitions' coefficient and
       read-request inputs are timed apart, one row for each partition. SRAM
       inputs have their own class. The classifier fails when a required
       class is missing. Both records were generated again by the committed
       scripts.
     - ``make checks-speed``, ``make checks-speed-bad``
     - fixed, run on release 2.1 and the trial (runs/speed_2_1.rst,
       runs/speed_3_0_trial.rst)
   * - G7
     - low
     - The plan cited a trial record that was not in the repository, gave
       spine-to-partition slack inside the partition as +4.6 ns (it was
       +4.0 ns), named the wrong path for one predicted row, credited the
       repair margin where synthesis did the work, and gave a cell cost that
       could not be checked.
     - The plan is corrected, and the trial's tables and cell counts are
       committed.
     - runs/release_3_0.rst, runs/speed_3_0_trial.rst
     - fixed; the margin's share alone was not measured
   * - G8
     - low
     - The 115.2 MHz configurations did not check their period: without
       ``SMP_PERIOD`` the SDC would fall back to 7.8125 ns and still pass, a
       value left in the shell would reach synthesis and layout, and no power
       bound remained at 115.2 MHz.
     - Both configurations hold ``period_ns`` at 8.68 ns and release 2.1's
       power goals. The SDC stops on a value that is not a period, and make
       does not pass ``SMP_PERIOD`` to synthesis or the flow.
     - sign-off ``goals`` of both 115.2 MHz runs
     - fixed, run: ``pae_quad-115`` and ``chirripo_pae-115`` SIGNOFF PASS
       with ``period_ns`` 8.68, 17.787 and 89.544 mW
   * - G9
     - low
     - At the reviewed commit ``make bench`` ran the testbench at 8.68 ns
       and the power breakdown counted workload cycles at 8.68 ns.
     - Both take the period of the run.
     - ``make bench``, ``make power-breakdown``
     - fixed before the review ended; ``make bench``: 12 of 12 at 7.8125 ns

Rows W1 to W10 come from a review of release 4.0's derivative part of the
plan (Derivative with 256x48 memories) and its section of the interface
specification, made before any RTL change or layout of the derivative by a
reviewer who had the requirements, the specification, the plan and the kit's
views of the new memory (LEF, Liberty and behavioural model). In that model
``A_DOUT`` is a register that loads only on an access with ``A_REN`` high, so
it holds while ``A_MEN`` is low and through a write with ``A_REN`` low, which
the wrapper gives (``A_REN`` is the inverse of the write).

Row W11 is no finding of that review: it was found after the derivative's
first layouts of record, by comparing its pins with the base's, and is
listed here with its check.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 20 10

   * - id
     - severity
     - failing case
     - fix
     - test or run
     - status
   * - W1
     - high
     - The half bit is kept in the channel's address register, which the next
       read loads one edge later. With one read a cycle, the read register
       (edge *t* + 3 for a request at *t*) selects with the half of the read
       at *t* + 1, so a pass at addresses 0, 1, 2, 3 returns samples 1, 0,
       3, 2. The base's read gate opens on ``sram_enable`` and not
       ``sram_write``, which a read of the held word no longer sets, so
       with that gate every odd address would return the even sample again.
     - A read pipeline of its own in the channel: a read flag and the half
       bit, two stages, set by every read that the capture does not refuse,
       whether or not the macro is enabled. The read gate and the select take
       the second stage. The flop count of the scan and power figures
       includes these stages.
     - partition lockstep (base ``pae_quad`` against the derivative's,
       ``meas_data`` compared after every edge) with reads in order, in
       reverse, the same address twice, odd before even and channels
       interleaved; planted faults: the half from the address register, the
       base's read gate; ``measure`` and ``align`` on the derivative
     - run: ``make w48-partition-lockstep``, 17 runs, no mismatch; the half
       taken from the address register fails 16 of them (``w48-partition-
       lockstep-bad``); the locked bench passes on the derivative
   * - W2
     - high
     - Every pass ends on word 255 and starts on word 0, so a tag that a
       capture write or a reset never clears still gives the right words in
       normal traffic. It shows only when a reset comes after the first read
       of a pass (addresses 0 or 1, tag valid on word 0), a new capture
       follows, and the same channel's pass reads addresses 0 and 1 from the
       held output of the old capture. The valid bit takes reset through D,
       like every register here, so it is cleared only if its gate opens in
       reset, and the plan puts the tag behind gates that open only in the
       cycles that load it.
     - The valid bit is cleared by every write of its channel and by reset,
       with its gate open while reset is asserted, as the coefficient gate
       does. The tag and valid bit are loaded in exactly the cycles that set
       the macro's enable for a read.
     - block lockstep with resets at each of the first four requests of a
       pass in every partition and of the reference read, then a trigger;
       planted faults: no clear on write, no clear on reset; the four-state
       reset simulation on the derivative's RTL and netlist
     - run: both lockstep targets with resets at capture counts and first
       reads, no mismatch; the unit benches' faults with the tag kept through
       a write or a reset are caught; the four-state reset check passes on
       the derivative's RTL and netlists (``make w48-checks``)
   * - W3
     - high
     - The reference controller derives ``capture_last``, the end of the
       capture and its read address from ``sram_enable`` and a 9-bit
       ``sram_addr``. If the derivative counts words, ``sram_addr == 255``
       holds for two cycles: the sequencer takes ``capture_last`` twice,
       clears its idle count again, and every pass, the LO command and
       UPDATE_DONE come one cycle late. If the macro enable replaces
       ``sram_enable`` on the read side, the address restarts at 0 after
       each read that makes no access, and the reference is read as
       0, 1, 0, 1.
     - The controller keeps the base's 9-bit sample address and its
       ``capturing`` and read flags, and ``capture_last`` from them as in the
       base. The macro is enabled for a write at odd addresses and for a read
       at even ones; reference reads always start at 0 and step by one, so
       no tag is needed there.
     - block lockstep on ``lo_valid``, ``lo_phase`` and ``sts_*`` through
       ``workload`` (``FIGURE update_cycles`` equal to the base's 9,161);
       measurement engine unit bench comparing ``ref_word`` each cycle;
       planted fault: ``capture_last`` two cycles wide
     - run: ``make w48-lockstep`` (every output port, 553 updates), no
       mismatch; ``bench_update_cycles`` 8,946 in the derivative's sign-off;
       the reference unit bench and its faults
   * - W4
     - medium
     - In the base the capture's write takes the access at every count from
       0 to 511, so a read in that cycle is dropped and ``meas_data`` repeats
       the word before it. The derivative makes no write at even counts. If
       that frees the macro for a read, ``meas_data`` differs at the
       partition's port, and the interface section, which lists one
       difference only, gives no outcome for a read that meets a capture.
     - The channel refuses reads at every count of the capture counter, as
       the base does, and the interface section states that a read meeting
       a capture is dropped as in the base, at even and odd counts.
     - partition lockstep with a read at each count 2\ *k* - 1 to
       2\ *k* + 2 of a capture, in every channel
     - run: ``make w48-partition-lockstep`` reads at every count of four
       captures in every channel, 17,483 refused, no mismatch; reads refused
       only at odd counts fail 5 runs
   * - W5
     - medium
     - The read slack of +1.30 ns is a hand sum without derate, from a clock
       to output of 5.30 to 5.38 ns, where the slow Liberty reads 5.35 ns
       (rise, 0.192 ns clock slew, 10 fF) to 5.40 ns (34 fF). The base's
       +0.19 ns is derived from a measured slack (+0.670 ns less its lead),
       and the same hand sum gives the base +0.45 ns, 0.26 ns more. Taken
       alike, the derivative has about +1.0 ns, and a read register clocked
       0.5 ns before its SRAM, which the flat check would accept, leaves
       about 0.11 ns over the 0.39 ns floor, not 0.4 ns.
     - The flat check holds the lead at 0 ns or more (SRAM clocked no later
       than its read register), which the base's tree gives without asking
       (0.26 ns). The plan predicts about +1.0 ns with no lead.
     - ``make checks-flat`` on the derivative (sram lead at 0 ns, with a
       planted case that needs 1.0 ns); sign-off ``slack`` of
       ``pae_quad-w48``
     - run: flat check with the lead held to 0 ns, least lead 0.305 ns;
       capture read +1.199 ns and reference read +1.244 ns at 7.8125 ns
       (``make w48-checks`` on the layouts of record; the first top of
       record: 0.293 ns and +0.987 ns)
   * - W6
     - medium
     - The write side is worse, not equal. ``A_DIN`` hold at slow is
       1.086 ns in the 256x48's Liberty against 0.903 ns in the 512x32's
       (0.192 ns clock slew, 0.107 ns data slew), +0.18 ns, and +0.063 ns at
       fast (0.409 against 0.346 ns). Every macro now has 48 driven
       ``A_DIN`` pins where the base drives 24 and ties 8, so 192 pins in a
       partition need the larger hold delay. An SRAM clocked 0.5 ns after
       its registers, which the plan's bound allows, would add 0.76 ns
       against the base's lead of 0.26 ns on every ``A_DIN``, ``A_ADDR``
       (1.06 ns hold at slow) and enable pin.
     - The lead bound of W5. The plan budgets the hold delay cells for 192
       ``A_DIN`` pins in the partition's cell area and states the predicted
       hold and hold-buffer share.
     - sign-off hold at slow and fast on every ``A_DIN``, ``A_ADDR``,
       ``A_WEN`` and ``A_MEN`` pin; flat hold +0.03 ns; hold buffers under
       10% of cell area (base 2.45%); ``make checks-utilization``
       (52 +/- 2%)
     - run: sign-off hold +0.062 ns at the partition (on ``A_DIN[47]``),
       +0.100 ns at the top, flat +0.063 ns; hold buffers 4.06% and 3.40%,
       over the plan's 4% in the partition; utilization 52.86%
   * - W7
     - medium
     - The plan lists the RTL, design and sign-off files of the derivative
       but no flow or check script, and the base's name the 512x32 master in
       code: the top's floorplan, regions, grid (``define_pdn_grid -macro
       -cells``), clock trunk and image scripts, ``flow/checks.mk``,
       ``scripts/scan_shift.py``, ``scripts/reset_xcheck.py`` and the
       ``[[macro]]`` of ``signoff/pae_quad.common.toml`` and
       ``signoff/chirripo_pae.common.toml``. Only the partition's floorplan
       and grid take ``MEMORY_MASTER``. The top's grid would leave the
       reference SRAM off its straps, and the trunk would count its clock pin
       in the registers' mean.
     - The master is a variable of the flow with the base's value as
       default, the derivative's configurations have common files of their
       own naming the 256x48, and the base's outputs stay bit-identical.
     - ``make pae_quad-identity`` and the top's DEF and GDS checksums; CI's
       unconnected-supply check and sign-off LVS on the derivative; scan
       shift and reset X-check on the derivative's netlists
     - run: the memory master is a variable of the floorplan, grid, clock,
       image and check scripts; ``make pae_quad-identity`` and ``make
       chirripo_pae-identity`` pass; LVS and the early checks pass on the
       derivative
   * - W8
     - medium
     - The lockstep is named but not its scenarios. The base's set (P1)
       resets inside passes, not inside captures, so the held half is never
       lost, and the top never sends a read that meets a capture, reads out
       of order or reads after reset without a capture, which are the cases
       of W1, W2 and W4.
     - Block lockstep from power-up X over release 2.1's scenarios, plus
       1- and 2-cycle resets at every count from 2\ *k* - 1 to 2\ *k* + 2 in
       a capture (the partitions' and the reference's), resets at the first
       reads of a pass, and triggers at the first cycle ``cmd_ready``
       allows. A partition lockstep covers the traffic that the top never
       sends and masks exactly the one listed difference. Each fails on its
       planted faults and when a scenario falls short of its count.
     - lockstep targets for the derivative and their planted faults, in CI
     - run: both lockstep targets and their planted faults in CI, no mismatch
   * - W9
     - low
     - The SRAM power takes the write ratio (1.145) for reads too, where
       reads are 37.82 against 36.01 pJ (1.050), and halves the whole
       0.65 mW. About 0.7 pJ a cycle of the base's 5.1 pJ is not per access
       (the idle clock at 0.32 pJ with ``A_MEN`` low, the clock pin, and
       ``A_DIN`` driven every cycle by the output register) and does not
       halve. The estimate is about 0.40 mW an SRAM, 1.59 mW a partition,
       18.8 mW a partition and 95.4 mW for the block at 128 MHz, still under
       the goals.
     - The prediction is restated; no design change.
     - the power breakdown of the derivative's workload; sign-off power
       goals at both periods
     - run: the first layout read 20.086 mW, over the goal, because the data
       pins' energy per toggle, which this row and the plan both left out,
       cost about 0.19 mW an SRAM; with the pins held still outside the
       capture the partition reads 18.430 mW and the block 93.787 mW
       (runs/release_4_0.rst)
   * - W10
     - low
     - Figures of the top: the die is 5,096,163 um2, not 5,096,155; the
       top's cells start from 420,000 um2 where release 3.0's routed top
       has 425,758 um2, so the spine is about 54.6% full, not 53.9%
       (within 48 to 58%); the reference SRAM is 179.84 um taller than the
       base's, not 179.7; the scan and power parts count 33 and 35 new flops
       a channel.
     - The figures are corrected.
     - ``make checks-utilization`` (die area, spine share, aspect 1.628);
       sign-off die-area goals
     - run: ``make checks-utilization`` on the derivative: die 5,096,163 um2,
       spine 54.17%, aspect 1.628; sign-off goals met
   * - W11
     - high
     - Found after release 4.0's first record, by reading the derivative's
       pin places against the base's, not by the review: the derivative's
       top kept the base's rules for its pins but not their order on the
       west edge. Its SRAM is 179.84 um taller, so the reference pins, just
       south of it, fell between ``smp_i[144]`` and ``smp_i[155]`` where
       the base has them among ``smp_q[164]`` to ``smp_q[167]``; 71 of the
       409 west places differed, and the chip's wiring to them would have
       had to cross. No check compared the order.
     - The base's order along every edge is recorded from its final layout
       (flow/chirripo_pae_pin_order.txt, by scripts/pin_order.py). The
       derivative's floorplan places the west pins in that order: each aims
       at its level and goes no higher than 2.4 um below the pin after it,
       so that the 24 sample pins of ``u_quad3``'s second channel and the
       reference pins lie south of the SRAM, as in the base.
     - ``make w48-chirripo_pae-checks`` compares every edge of the placed
       and final derivative tops with the record;
       ``make w48-chirripo_pae-checks-faults`` swaps two west pins in a copy
       of the record and needs the check to report it
     - run: the layout of 4.0's first record fails the check (71 of 409 west
       places differ); the present layout passes on all four edges, and the
       planted swap is reported
