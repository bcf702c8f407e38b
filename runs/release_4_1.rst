Release 4.1: the kit's whole deck, antenna margin and a clean global route
==========================================================================

Release 4.1 takes both blocks, the base of release 3.0 and the derivative
with 256x48 memories of release 4.0, through three tape-out checks that no
earlier release had met at every level: the kit's whole DRC deck with its
extra rules, antenna ratios with a margin below the limits, and a global
route whose last pass leaves no gcell edge over its adjusted capacity. It
changes no RTL, constraint, outline, pin, macro place, placement or clock
tree; every change is made from the routing stage on.

Unless a row says otherwise, figures come from the clean-clone release runs
of 0af1951 and of 6b32883, the release candidates (last section), whose
layouts have the checksums of
flow/pae_quad_4_1.sha256, flow/chirripo_pae_4_1.sha256,
flow/w48/pae_quad_4_1.sha256 and flow/w48/chirripo_pae_4_1.sha256, and
from the sign-off runs that wrote runs/signoff.csv on those layouts.

What stays fixed
----------------

Placement and clock trees. Each level's clock-tree database, written as
DEF, was recorded before any change: the base's from a build of release
3.0's commit (1909d42) in a worktree, which gave the same two checksums as
the 4.0 checkout of 5ab4969 did for its base levels; the derivative's from
5ab4969, whose flow files are those of 6e09010 (``git diff 6e09010
5ab4969`` holds only documents and records). The records are
flow/pae_quad_cts_3_0.sha256, flow/chirripo_pae_cts_3_0.sha256,
flow/w48/pae_quad_cts_4_0.sha256 and flow/w48/chirripo_pae_cts_4_0.sha256,
written by scripts/layout_identity.py. ``make cts-identity`` holds all four
levels to them, and passed in the release run: placement and trees are those
of 3.0 and 4.0 at every level. Its planted fault, a clock-tree DEF with one
cell moved by one site, is refused (``make cts-identity-fault``).

A top's placement and tree read its partition's timing views. The first
layouts of this release placed the tops again on the partitions' new views
(the partitions' routes changed, so their views moved by picoseconds), and
the timing-driven placement then differed in most cells: the base top's
clock-tree DEF differed from its record on 91,194 lines and the
derivative's on 94,188, and the re-placed derivative top left four registers
150.0 to 150.9 um from a spare of one kind (limit 150 um) and one global
route edge over capacity. The flow therefore keeps the partitions of record
for the tops' placement and tree: flow/record_partitions.mk rebuilds
release 3.0's partition and release 4.0's derivative partition from their
own commits in ``build/record/`` (each gave its release's six checksums,
``same`` on every file), and the tops' placement and clock-tree stages read
those views; global routing, detailed routing, the ECO stage, finishing and
sign-off read this release's partitions. The partitions' LEF views differ
only in the antenna figures of one pin (``ANTENNAMAXAREACAR`` 185.4 against
175.9 on Metal5, base), so the tops' routing sees the same outline, pins
and obstructions.

The netlists up to the clock tree are those of 3.0 and 4.0 (the clock-tree
DEFs hold them). RTL, constraints and the locked testbench are unchanged.

The kit's whole deck
--------------------

Each run used a configuration of its own, signoff/<level>_drc_extra.toml,
which includes the level's locked limits and the level's sign-off settings,
sets ``decks.extra_rules = true`` and ``patience = 12``, and ran ``signoff
run ... --only drc`` with its own ``--out`` (the partitions' final runs
``--only drc,lvs``, see Final layouts). The 8 sign-off configurations
keep ``extra_rules = false``, now stated in each of them; it stood in the
shared settings before and moved so that the whole-deck configurations can
include those.

Baseline, on the layouts of record as they stood (rebuilt from this
checkout before any change; all four gave their 3.0 and 4.0 checksums),
all four runs started together:

.. list-table::
   :header-rows: 1

   * - level (layout of record)
     - rules
     - markers by rule
     - run time
   * - base partition (3.0)
     - 862
     - none
     - 1,536 s, PASS
   * - derivative partition (4.0)
     - 862
     - none
     - 1,455 s, PASS
   * - base top (3.0)
     - the parts that ran
     - metal1_pin_Offgrid: 8,192 (in the back-end part); no other marker in
       the parts that finished
     - 2,302 s; the latch-up part (LU rules) was killed by the kernel for
       memory, so no verdict
   * - derivative top (4.0)
     - the parts that ran
     - metal1_pin_Offgrid: 12,288; no other marker in the parts that
       finished, the latch-up part among them (0 errors, 6,705 s)
     - 6,891 s; the well part (NW and others, 179 rules) was killed by the
       kernel for memory, so no verdict

The four runs together held up to 42 GB of the machine's 47; the kernel
ended the largest parts. In these runs the sign-off checked each top's
partitions inside, and with them the 16 kit SRAMs in the partitions: it
takes a hardened block as a black box only where the report named for it
holds an earlier run whose drc and lvs passed on that same GDS file
(``signoff help decks``, Macros and pads), and the reports that the
baseline's top configurations named held no such run.

Markers. Every marker of both tops is ``metal1_pin_Offgrid`` (all features
on a 5 nm grid) on a Metal1 pin shape of the kit's SRAM, 512 on each
RM_IHPSG13_1P_512x32_c2_bm_bist and 768 on each
RM_IHPSG13_1P_256x48_c2_bm_bist, on the 16 memories inside the four
partitions (16 x 512 = 8,192; 16 x 768 = 12,288). The first marker of the
base top lies at (1,735.559, 2,783.1) um, in ``u_quad3``'s
``g_channel[2]`` memory, 375.239 um from its origin. The cause is the kit's
own layout: its Metal1 pin shapes (layer 8/2) lie off the 5 nm grid, 128 of
8,305 in the 512x32 and 192 of 8,338 in the 256x48. No script of the
project draws them. The top's baseline run checked the partitions inside, as above, and with
them the memories in them; the reference SRAM at the top and every memory
in a partition's own run are the kit's black boxes. ``make kit-sram-drc`` runs the kit's
deck (its run_drc.py with the grid rules) on each SRAM layout alone: 512
and 768 markers, rule metal1_pin_Offgrid only. The kit's files are not
changed. Rows with reasons that start with ``tool:`` stood in
signoff/pending for both tops while their runs checked the partitions
inside; they are removed, since in the final runs below, with the
partitions as black boxes, nothing fails under them (the sign-off's note:
"nothing fails under the pending row ... remove the row if its fault is
mended"). The kit's SRAM layout itself is unchanged, and ``make
kit-sram-drc`` still shows its markers.

Final layouts. Each partition's run adds the sign-off's lvs check
(``--only drc,lvs``), so that its report shows drc and lvs passed on the
partition's GDS; each top's whole-deck configuration names that report for
its partition, and the sign-off then takes the four partition instances as
black boxes, checked by their own whole-deck run: their pins are compared,
and spacing and shorts to their metal are checked (``signoff help decks``,
Macros and pads; its note: "black boxes, not checked inside: pae_quad (passed in
build/drc_extra/pae_quad/report.json)"). The kit's SRAMs are the kit's
black boxes at both levels. ``make drc-extra`` runs the two partitions side
by side, then the two tops side by side. The working checkout's runs of
this record (layouts with the 4.1 checksums, each level's layout identity
PASS) gave:

.. list-table::
   :header-rows: 1

   * - level
     - rules
     - markers by rule
     - run time
   * - base partition
     - 862
     - none; lvs PASS
     - 1,686 s (drc 1,685 s, lvs 216 s), PASS; earlier drc-only runs 1,869 s
       and 1,506 s (clean clone of 0af1951), PASS
   * - derivative partition
     - 862
     - none; lvs PASS
     - 1,449 s (drc 1,448 s, lvs 333 s), PASS; earlier drc-only runs
       1,704 s and 1,364 s (clean clone of 0af1951), PASS
   * - base top
     - 862
     - none
     - 1,159 s, PASS (drc 3 of 3 items)
   * - derivative top
     - 862
     - none
     - 1,017 s, PASS (drc 3 of 3 items)

Antennas with a margin
----------------------

The ECO stage of every level now repairs antennas with
``repair_antennas -ratio_margin 10`` and routes again, in up to three
rounds, until no net is above 90% of its limits; the ECO rounds' new routes
are held to the same margin. The router's ``check_antennas`` counts only
nets over the limit, so the margin is read from its verbose report, each
net's partial and cumulative ratios against the ratios that the rules
require, by tools/antenna_margin.py. ``make antenna-margin`` judges each
final layout the same way (planted faults: a report excerpt with a net at
99.8% of its limit, and a line cut short). The stricter antenna analysis,
scripts/antenna_strict.py with its targets, is retired from the flow, CI
and ``make signoff``: it built a changed copy of the kit's deck to judge a
rule that the sign-off's antenna check judges. Its records stay as history
(runs/antenna_strict.rst).

.. list-table::
   :header-rows: 1

   * - level
     - worst before (router's report)
     - nets above 90%
     - added
     - worst after
   * - base partition
     - 99.9% (net2800)
     - 7
     - 7 jumpers, no diode, one round
     - 88.0% (smp_clk, Metal5)
   * - base top
     - 99.9% (net3467)
     - 39
     - 40 jumpers on 39 nets, no diode, one round
     - 89.9% (net3515 into hold27930, Metal4)
   * - derivative partition
     - 97.5% (clknet_leaf_10_smp_clk)
     - 5
     - 5 jumpers, no diode, one round
     - 89.2% (read_word[14] of channel 0, Metal4)
   * - derivative top
     - 99.9% (_07997_)
     - 35
     - 37 jumpers on 35 nets, no diode, one round
     - 90.0% (net30999, Metal2; 179.95 of 200)

The sign-off's antenna check passed at every level. The repair's cost, from
the sign-off runs (4.0 against 4.1; the partitions' routes also changed by
their ECO rounds and, in the derivative, by the routing-stage adjustment,
so the rows are the whole change of each level):

.. list-table::
   :header-rows: 1

   * - level, 7.8125 ns
     - setup, slow
     - hold, fast
     - power
     - wire length
   * - base partition
     - +0.500 to +0.500 ns
     - +0.082 to +0.082 ns
     - 19.763 to 19.763 mW
     - 761,748 to 761,750 um
   * - base top
     - +0.527 to +0.528 ns
     - +0.117 to +0.113 ns
     - 99.491 to 99.515 mW
     - 1,646,810 to 1,646,300 um
   * - derivative partition
     - +0.802 to +0.794 ns
     - +0.062 to +0.041 ns
     - 18.430 to 18.424 mW
     - 839,186 to 840,470 um
   * - derivative top
     - +0.776 to +0.768 ns
     - +0.100 to +0.092 ns
     - 93.787 to 93.756 mW
     - 1,648,410 to 1,648,800 um

The jumpers lift a stretch of each repaired net one layer up and leave its
length; the wire-length changes come from the routes themselves (the base
top's and the derivative partition's routing-stage adjustments, and the
derivative top's routes on the new partition views). The derivative
partition's hold fell by 0.021 ns: its route changed throughout with the
Metal2 adjustment, and its worst hold path, the same as 4.0's
(``out_q[11]`` to ``A_DIN[47]`` of channel 1's memory, fast corner), reads
+0.041 ns, still above the partition's 0 ns and, flat, above the block's
0.03 ns (see below).

The stage's count of rerouted nets compares each net's length and box,
which a jumper keeps, so it reports 0 or 1 net for these repairs.

Global route without overflow
-----------------------------

Every level's global route is now a stage of its own, and the route gate
(tools/route_overflow.py) stops the flow before detailed routing if the
stage's last pass leaves a gcell edge over its adjusted capacity.
``make route-gates`` reads the four stage logs again. In the release run:

.. list-table::
   :header-rows: 1

   * - level
     - 3.0 / 4.0, last pass
     - 4.1, each of the four passes
     - change
   * - base partition
     - none
     - none
     - none
   * - base top
     - 4 tracks on 3 edges
     - none
     - Metal2 adjustment 0.5 in the routing stage
   * - derivative partition
     - 1 track on 1 edge
     - none
     - Metal2 adjustment 0.6 in the routing stage
   * - derivative top
     - none
     - none
     - none

Trace of the base top's three edges. The congestion report of the last pass
names them: upright edges at x 0 to 6.3 and 6.3 to 12.6 um, y 2,526.3 to
2,545.2 um, capacity 15 and 10 tracks, 16 to 17 used. Their nets are the
sample pins of channels 14 and 15 (``smp_i[168..191]``, ``smp_q[168..191]``)
and four internal nets. The reference SRAM stands rotated against the
core's west edge at x 10.08 to 201.42 um, y 2,527.98 to 2,944.62 um, and its
obstructions cover Metal1 to Metal4. The two channels' pins lie on the die's
west edge at y 2,637 to 2,856 um, beside the SRAM, so their nets run south
(or north) in the 10 um die margin west of it on Metal2 and Metal4 before
they turn east, and at the SRAM's south corner the margin's upright edges
are full. The derivative's top avoided this in 4.0 by its pin order; the
base's pins are fixed.

Route-stage means, judged on the first pass of global routing on the
clock-tree database, with the antenna cells of the stage:

.. list-table::
   :header-rows: 1

   * - trial
     - first pass
   * - as 3.0 (Metal2 0.65)
     - 2 tracks on 2 edges
   * - a region adjustment on Metal2 in the margin (x 0 to 10.08 um, y 2,400
       to 2,955 um) at 0.0, 0.15 or 0.9
     - 4 tracks on 2 or 3 edges: the router's region adjustment only takes
       capacity away, even at 0.0
   * - Metal4 0.05 or 0.1 in place of 0.15
     - 3 to 4 tracks on 2 to 3 edges
   * - Metal2 0.6 or 0.55
     - 1 track on 1 edge
   * - Metal2 0.5
     - none

The margin has no rows, so Metal2 there carries no cell pins; the floorplan
keeps 65% of Metal2 back for the detailed router's pin access, which the
margin does not need, and no local means adds capacity. The routing stage
therefore sets Metal2 to 0.5 for the base top (``ROUTE_LAYER_ADJUSTMENTS``
in flow/chirripo_pae/config.mk, applied by flow/scripts/route_adjustments.tcl
before global routing and in the ECO stage's incremental routes); placement
and the tree are built with the floorplan's 0.65 and stay as they were. All
four passes then leave no edge over capacity.

The derivative partition's edge (x 208.8 to 216.0 um, y 216.0 to 223.2 um,
capacity 8, used 9) lies among the logic 95 um above the west end of
channel 1's memory. On its first pass Metal2 0.65 left one track on one
edge, and 0.6, 0.55 and 0.5 none; the routing stage takes 0.6, the least
change that clears it, and all four passes are clear.

Wider rail vias on the derivative top (trials, not kept)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative top's TopMetal1 strap pairs stand at a pitch of 78 um, so
that none falls in the spine's busiest upright band (277 to 327 um); its
rail vias, the stacks from each Metal1 rail up to a strap, are two cuts wide
(``RAIL_VIA_COLUMNS = 2``), where five cuts had left global route over
capacity in 4.0. Wider vias under every strap are therefore wider vias
outside that band. Three trials ran after the release run, each in a
worktree of c5a1867 beside the working checkout, on the 4.1 partitions;
each was judged by the route gate and by ``signoff run
signoff/chirripo_pae_w48.toml --only`` the placement, slack, routing,
antenna, clocks, power and ir checks (all PASS in each; power counts the
partitions by their sign-off report), against the release run of 6b32883:

.. list-table::
   :header-rows: 1

   * - derivative top
     - route gate (last pass)
     - IR drop, VDD / VSS
     - setup / hold (ns)
     - power (mW)
     - cells, area (um2), wire (um)
   * - layout of record: two cuts, at the floorplan
     - none over
     - 0.278% / 0.203%
     - +0.768 / +0.092
     - 93.756
     - 428,754; 1,648,827
   * - three cuts at the floorplan
     - none over
     - 0.178% / 0.142%
     - +0.860 / +0.114
     - 93.659
     - 425,010; 1,635,300; 23,883 of the 25,270 cells that both layouts
       hold moved
   * - four cuts at the floorplan
     - none over
     - 0.122% / 0.129%
     - +0.811 / +0.126
     - 93.473
     - 427,080; 1,551,900; 21,853 of 22,494 moved
   * - two cuts at the floorplan, the grid drawn again with four cuts
       before global routing
     - none over
     - 0.175% / 0.130%
     - +0.765 / +0.117
     - 93.798
     - 429,070; 1,650,100; clock-tree DEF equal to 4.0's record
       (``same``, PASS layout identity)

The rail vias are drawn with the power grid at the floorplan, and the
placer, which is timing- and routability-driven, reads them: at the
floorplan either width re-places the top and builds a new tree, which this
release holds to 4.0's record. The fourth row keeps the floorplan's
two-cut grid for placement and the tree, and in the hook before global
routing removes the grid and draws it again with four-cut rail vias
(``pdngen -ripup``, ``pdngen -reset``, the top's grid script with
``RAIL_VIA_COLUMNS`` at 4, ``pdngen``), then places the partition antenna
diodes as before. The route gate holds, IR drop falls from 0.278% to
0.175%, setup stays within 3 ps and hold gains 25 ps. It meets both
conditions for keeping wider vias, the gate held and IR improved, but it changes the derivative top's routed
layout after the release run of 6b32883, and a new release run, with the
top's sign-off at both rates, its whole deck, its patch checks and its
hand-off set, did not fit in this release's time. It is not kept: the
derivative top's rail vias stay two cuts wide and its IR drop 0.278%,
within the limit of 1.5%. The trials' own antenna margin (the router's
report) and DRC deck were not run; the sign-off's antenna and routing
checks passed in each.

The hook of the fourth row, as run::

    pdngen -ripup
    pdngen -reset
    set ::env(RAIL_VIA_COLUMNS) $::env(RAIL_VIA_COLUMNS_ROUTE)
    # the floorplan's settings, which this stage's environment does not carry
    foreach {name value} {MACRO_PLACE_HALO {2 10} TOP_STRAP_PITCH 78.0
                          MEMORY_MASTER RM_IHPSG13_1P_256x48_c2_bm_bist} {
      if {![info exists ::env($name)]} { set ::env($name) $value }
    }
    source [file dirname [info script]]/chirripo_pae_pdn.tcl
    pdngen
    source [file dirname [info script]]/chirripo_pae_antenna.tcl

Congestion maps of the four global routes, with the routing stage's own
adjustments, and the routed pictures are committed in doc/images/; the
placed pictures are unchanged, as the placements are.

Read chain's hold buffers
-------------------------

``make hold-trace`` (scripts/hold_trace.py) follows each hold buffer of a
top's final DEF through any buffers after it to the registers it feeds and
counts it once, by the first of the read chain's ``quad_word``,
``return_word`` and other registers that it reaches. On release 3.0's base
top, rebuilt from its commit, it gives 192 (152, 24 and 16), the figure of
the trace run by hand in 4.0.

.. list-table::
   :header-rows: 1

   * - top
     - hold<N> cells
     - on the read chain (quad_word, return_word, other)
   * - base, 3.0 (rebuilt from 1909d42)
     - 1,466
     - 192 (152, 24, 16)
   * - base, 4.1
     - 1,473
     - 180 (137, 27, 16)
   * - derivative, 4.0 (rebuilt from 6e09010)
     - 1,299
     - 82 (14, 56, 12)
   * - derivative, 4.1
     - 1,305
     - 82 (14, 56, 12)

On 4.0's derivative top the script gives the hand count's total, 82, split
14, 56 and 12 where the hand count of 4.0 gave 14, 54 and 14: two buffers
reach both a return word and another read-chain register, and the script
counts them as return words. The base's read chain lost 12 buffers on the
partitions' ``meas_data`` paths (quad_word) with the new routes; this was
not broken down further. The counts of hold<N> cells differ from
``make checks-hold``'s, which also counts delay cells under other names.

4.0 against 4.1
---------------

From the release run's sign-off runs (``signoff run --release``, each
SIGNOFF PASS with the lock compared and the record check PASS) and its own
checks (``make checks``, ``make w48-checks``, flat timing of both levels'
netlists and parasitics).

.. list-table::
   :header-rows: 1

   * - figure
     - base 3.0
     - base 4.1
     - derivative 4.0
     - derivative 4.1
     - cause where worse
   * - partition setup, slow, 7.8125 ns (8.68 ns)
     - +0.500 (+1.368) ns
     - +0.500 (+1.368) ns
     - +0.802 (+1.669) ns
     - +0.794 (+1.661) ns
     - derivative: its route changed throughout with the Metal2 adjustment
       (rotator paths, 0.008 ns)
   * - top setup, slow, 7.8125 ns (8.68 ns)
     - +0.527 (+1.395) ns
     - +0.528 (+1.396) ns
     - +0.776 (+1.643) ns
     - +0.768 (+1.635) ns
     - derivative: routing on the partition's new views and their repair at
       global route
   * - flat setup, 7.8125 ns (8.68 ns)
     - +0.500 (+1.367) ns
     - +0.500 (+1.367) ns
     - +0.768 (+1.635) ns
     - +0.779 (+1.646) ns
     -
   * - partition hold, fast
     - +0.082 ns
     - +0.082 ns
     - +0.062 ns
     - +0.041 ns
     - derivative: the new route of the partition; the same SRAM data-pin
       path, above 0
   * - top hold, fast
     - +0.117 ns
     - +0.113 ns
     - +0.100 ns
     - +0.092 ns
     - both: routes changed (jumpers, the base's Metal2 adjustment, the
       derivative's partition views); above 0
   * - flat hold, fast
     - +0.082 ns
     - +0.082 ns
     - +0.063 ns
     - +0.041 ns
     - derivative: the partition's own worst path, as above; floor +0.03 ns
   * - every path class, flat
     - above the floor
     - above the floor (worst rotators +0.500 ns)
     - above the floor
     - above the floor (worst south inputs +0.779 ns, rotators +0.792 ns)
     -
   * - insertion, flat, slow
     - 1.967 ns
     - 1.974 ns
     - 1.922 ns
     - 1.920 ns
     - base: routed clock nets (the trees are 3.0's); limit 5.1 ns
   * - skew, flat, slow / fast
     - 0.407 / 0.178 ns
     - 0.415 / 0.184 ns
     - 0.403 / 0.222 ns
     - 0.413 / 0.226 ns
     - both: routed clock nets, within 0.7 ns
   * - least SRAM lead, flat, slow
     - 0.275 ns
     - 0.275 ns
     - 0.305 ns
     - 0.294 ns
     - derivative: routed clock nets; its bound is 0 ns
   * - hold buffers, partition / top
     - 2.99% / 3.56%
     - 2.99% / 3.58%
     - 4.06% / 3.40%
     - 4.05% / 3.41%
     - top: repair at global route on the new routes (1,475 and 1,307
       buffers); limit 10%
   * - static IR, top
     - 0.192%
     - 0.192%
     - 0.279%
     - 0.278%
     -
   * - power, partition / block, 128 MHz
     - 19.763 / 99.491 mW
     - 19.763 / 99.515 mW
     - 18.430 / 93.787 mW
     - 18.424 / 93.756 mW
     - base block: 0.024 mW on the top's routes; goals 20.2 and 107.3 mW
       (derivative 19.2 and 97.0 mW)
   * - power, partition / block, 115.2 MHz
     - 17.787 / 89.544 mW
     - 17.787 / 89.566 mW
     - 16.587 / 84.411 mW
     - 16.582 / 84.382 mW
     - base block: as above; goals 18.2 and 96.6 mW (17.3 and 87.3 mW)
   * - top wire length
     - 1,646,810 um
     - 1,646,300 um
     - 1,648,410 um
     - 1,648,800 um
     - derivative: new routes, 0.02%
   * - spares, worst distance at the top
     - 146.0 um
     - 146.0 um
     - 146.1 um
     - 146.1 um
     -
   * - die areas
     - 1,053,455 and 5,367,550 um2
     - the same
     - 993,110 and 5,096,163 um2
     - the same
     -
   * - hand-off read-back against sign-off, WNS
     - within 0.001 ns
     - within 0.001 ns
     - within 0.001 ns
     - within 0.001 ns
     -

Every goal and floor of 3.0 and 4.0 holds for both blocks at both periods.

What was not run
----------------

* Wider rail vias on the derivative top ran as trials only (Global route
  without overflow, Wider rail vias): the grid drawn again with four-cut
  vias before global routing met the bar for keeping (gate held, IR
  0.278% to 0.175%) but is not in the layout of record, since it came
  after the release run and a new one did not fit; neither the trials'
  antenna margin by the router's report nor their DRC deck was run.
* The baseline of the base top has no latch-up verdict (its LU part was
  killed for memory), and the baseline of the derivative top none for the
  well part (NW and others); both were started together with the other two
  levels' runs.
* The whole deck's density rules were not run (the sign-off notes "density
  was not checked"); the layouts carry no metal fill.
* The tops' whole deck was not run with the partitions checked inside on
  the final layouts: the final runs take the partitions as black boxes by
  their own whole-deck runs. Checked inside, the tops' runs took about two
  hours and up to 40 GB; three such runs of the base top's final layout
  ended without a verdict (one part killed for memory beside other runs;
  one stopped at once while a partition run renewed the report that it
  read; one ended by the end of the machine's session).
* The sign-off's mutants and the other function checks ran as part of each
  ``signoff run --release``; no new function test was written, as no RTL
  changed.

Clean-clone release run
-----------------------

Release candidate 6b32883. A clean clone of 6b32883 in a folder beside the
specification's locked limits, with an empty HOME (``env -i``), built the
four layouts with the layout targets (base 237 s, derivative 270 s,
``CPUS=0-14``); the two partitions of record rebuilt from 1909d42 and
6e09010 gave ``same`` on all six files each, and the four levels' layout
identity (4.1), clock-tree identity (3.0 and 4.0) and route gates passed.
It then ran ``make signoff`` (about 75 minutes; every layout, gate and
project check as in the run of 0af1951 below, with its planted faults
reported, and the eight ``signoff run --release`` with the lock compared,
each SIGNOFF PASS with the figures of 0af1951's run: setup, hold, power and
IR drop equal at the record's three decimals; runs/signoff_4_1.txt) and, started four minutes after it and
beside it, ``make drc-extra`` (3,562 s, exit 0; runs/drc_extra_4_1.txt):

.. list-table::
   :header-rows: 1

   * - level
     - run
     - verdict
     - run time
   * - base partition
     - drc (862 rules) and lvs
     - PASS, PASS; the kit's SRAM a black box
     - 2,466 s
   * - derivative partition
     - drc (862 rules) and lvs
     - PASS, PASS; the kit's SRAM a black box
     - 2,032 s
   * - base top
     - drc (862 rules)
     - PASS; pae_quad a black box, passed in build/drc_extra/pae_quad/report.json;
       the kit's SRAM a black box
     - 1,094 s
   * - derivative top
     - drc (862 rules)
     - PASS; pae_quad a black box, passed in
       build/drc_extra/pae_quad_w48/report.json; the kit's SRAM a black box
     - 1,083 s

The machine's memory in use, sampled every 20 s, peaked at 20.9 GB with the
sign-off runs and the whole-deck runs together. ``make handoff`` (199 s,
exit 0) and ``make handoff-readback doc-pins-check w48-doc-pins-check
handoff-bad w48-handoff-bad doc-pins-bad w48-doc-pins-bad`` (77 s, exit 0)
followed: both hand-off sets of 39 files, read back within 0.001 ns, the
pin tables matching, every planted fault reported. Between 0af1951 and
6b32883 the layouts, constraints and sign-off configurations are unchanged;
the commits add the content check's reader of the base top's global route
(03d9cdf), run records, and the whole-deck configurations and make target.

Release candidate 0af1951:

A clean clone of 7b175f8 in a folder beside the specification's locked
limits, so that the sign-off command compared the lock, with an empty HOME
(``env -i``), built the layouts first with the layout targets of ``make
signoff`` (``CPUS=8-14``), in 759 s, while the four tops' record runs ran in
the working checkout. The clone was then brought to 0af1951, the first release
candidate (sign-off settings and records only; no layout stage was redone),
and ran ``make signoff`` (71 minutes, exit 0), ``make handoff`` (262 s, exit
0), ``make handoff-readback doc-pins-check w48-doc-pins-check handoff-bad
w48-handoff-bad doc-pins-bad w48-doc-pins-bad`` (92 s, exit 0) and ``make
drc-extra DRC_EXTRA_TOPS=`` (1,507 s, exit 0: both partitions PASS).

The layout stage gave:

* the two partitions of record rebuilt from 1909d42 and 6e09010 in
  ``build/record/``, each ``same`` on all six files of its release's
  record (PASS layout identity);
* layout identity PASS at all four levels against the 4.1 records, so the
  layouts are those of the record runs and of the whole-deck runs in the
  working checkout;
* the route gate PASS at all four levels, every pass without an edge over
  the adjusted capacity;
* the floorplan, south-region, spare and pin-order checks of both tops
  PASS, and the metal-only patch of each top from its probe list changing
  Metal1 to Metal3 and Via1, Via2 only, with every planted fault of the patch
  checks reported.

Then, in ``make signoff``: ``make route-gates`` PASS at all four levels;
``make antenna-margin`` PASS at all four (worst 88.0%, 89.9%, 89.2% and
90.0% of the limit) with both planted faults refused; ``make cts-identity``
PASS at all four levels against 3.0's and 4.0's clock-tree DEFs, with its
planted fault refused; ``make hold-trace`` (180 and 82 on the read chain)
with its planted fault refused; and ``signoff run --release`` with the lock
compared:

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - figures (record check PASS in each)
   * - ``pae_quad``
     - SIGNOFF PASS, 30 checks
     - setup +0.500 ns, hold +0.082 ns, 19.763 mW
   * - ``chirripo_pae``
     - SIGNOFF PASS, 31 checks
     - setup +0.528 ns, hold +0.113 ns, 99.515 mW
   * - ``pae_quad-115``
     - SIGNOFF PASS, 30 checks
     - setup +1.368 ns, hold +0.082 ns, 17.787 mW
   * - ``chirripo_pae-115``
     - SIGNOFF PASS, 31 checks
     - setup +1.396 ns, hold +0.113 ns, 89.566 mW
   * - ``pae_quad-w48``
     - SIGNOFF PASS, 30 checks
     - setup +0.794 ns, hold +0.041 ns, 18.424 mW
   * - ``chirripo_pae-w48``
     - SIGNOFF PASS, 31 checks
     - setup +0.768 ns, hold +0.092 ns, 93.756 mW
   * - ``pae_quad-w48-115``
     - SIGNOFF PASS, 30 checks
     - setup +1.661 ns, hold +0.041 ns, 16.582 mW
   * - ``chirripo_pae-w48-115``
     - SIGNOFF PASS, 31 checks
     - setup +1.635 ns, hold +0.092 ns, 84.382 mW

In each, drc (the kit's main rules), lvs, antenna, ir, goals and lock
passed. The project's own checks of both blocks followed, each PASS: flat
timing at both periods (figures above), path classes, hold buffers,
utilization, scan shift and the four-state reset, with their planted faults,
the clock reports, the cell counts, the library record and the power
breakdowns. Both hand-off sets were built (39 files each) and read back by
OpenSTA within 0.001 ns of the sign-off's WNS at every mode and corner; at
the port table the base's ``rst_n`` reads 0.013 ns less setup at slow than
the sign-off's, as in 3.0. Both pin tables match their abstracts, and every
planted fault of the hand-off checks was reported.

The sign-off runs that wrote runs/signoff.csv: the four partition
configurations ran whole with ``--record`` in the working checkout on the
same layouts (all SIGNOFF PASS, lock compared); the four top configurations
ran with ``--record --only
placement,routing,power,slack,constrained,exceptions,levels,macros``, which
renews those checks' figures, since whole runs of the tops could not run
beside the whole-deck DRC runs in the machine's memory. Their figures equal
the release run's. Without ``levels`` such a run counts no partition power
(the base top's first one wrote 20.464 mW, and its rows were discarded);
the base top's one with ``levels`` first failed that check, since its
partition's GDS had been copied again after the partition's record run, and
passed after the partition's record run was repeated (same figures). A
first whole record run of the base top, before the base top's sign-off named
its partition's run, counted each partition at its 8.68 ns run (91.61 mW);
its rows were discarded, and the settings now name the run.

CI (``.ci/run``) on a clean clone of 03d9cdf with an empty HOME: "35 passed,
0 failed" in 475 s; on a clean clone of c5a1867, the record of the release
run of 6b32883: "35 passed, 0 failed" in 521 s. A run on a clean clone of
53e49f2 (records only) failed in its content check: the derivative
partition's lockstep logs with planted faults, which CI's function checks
write beside the layout checks, were written while the check compared the
dates of the build's outputs. The check now leaves the unit benches' and
the derivative's lockstep outputs out, as it did the base's lockstep and
the rotator's; CI on a clean clone of fd2c98a: "35 passed, 0 failed" in
413 s. A first CI run, of 0af1951, failed on the content
check, which listed the base top's new global route stage among the stages
that the partition's budget constraints rerun where its expected list did
not; the list was brought up to date in 03d9cdf.
