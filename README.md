# Chirripo-PAE

Chirripo-PAE is the LO phase-alignment engine of a 16-channel beamforming
receiver, built in IHP SG13G2 for a 115.2 MHz sample clock. Every channel's
samples cross the block in 6 cycles through a fine complex rotator. On a
trigger the block captures 512 samples of every channel and of the reference
tone into 17 SRAMs, measures each channel's phase against the reference,
updates a correction per channel, sends the coarse part to the LO dividers as
one LO command and loads the fine part into the rotators with one apply
strobe. The design has two levels: four copies of the hardened partition
`pae_quad` (four channels each) and the top `chirripo_pae`.

![routed top level: the spine on the west, four partitions stacked against the east edge](doc/images/chirripo_pae_routed.png)

**Release 3.0.** The block is a 128 MHz grade (7.8125 ns) on release 2.1's
outlines, pins and function, and the same layouts are signed off at the
specification's 115.2 MHz (8.68 ns) as well. There is no RTL change. Both
levels are synthesized against 7.8125 ns and laid out anew with the repairs
held to the grade's setup floor of 5% of the period. Flat setup is +0.500 ns
at 7.8125 ns (+1.367 ns at 8.68 ns) and flat hold +0.082 ns. On the
testbench's workload the partition takes 19.76 mW and the block 99.49 mW at
128 MHz, and 17.79 mW and 89.54 mW at 115.2 MHz. The plan's Speed grade part
derives the grade from every path class of release 2.1 (runs/speed_2_1.rst).
Both levels are signed off by the machine's `signoff` command, the sign-off
of record. The figures below come from commit 1909d42, the release candidate,
whose clean-clone run gave every figure of the sign-off runs of record and
the partition's recorded checksums (runs/release_3_0.rst). Later commits
change documents and run records only.

**Release 4.0** adds a derivative of the block beside it, built and signed
off from the same checkout: the 17 SRAMs are RM_IHPSG13_1P_256x48_c2_bm_bist,
two samples a word, and the behaviour at every block port is the base's,
cycle for cycle (doc/interface.rst, Derivative with 256x48 memories). Its
reads keep the 0.39 ns floor with no clock lead (capture read +1.199 ns), its
outlines are 5.7% and 5.1% smaller (993,110 and 5,096,163 um2), and it takes
18.43 mW per partition and 93.79 mW in all at 128 MHz. The base block of
release 3.0 stays the product of record and keeps its layouts, held by the
checksums of both levels. The derivative's files are in rtl/w48/, flow/w48/,
designs/*_w48.json and signoff/*_w48*.toml, its targets start with `w48-`,
and its record is runs/release_4_0.rst. Its figures below come from the
sign-off runs of record of its layouts at commit 6e09010, the release
candidate (runs/signoff.csv); later commits change documents and run records
only. A clean clone of 6e09010 rebuilt all four layouts to their checksums
and gave SIGNOFF PASS with the lock compared on all eight configurations,
every figure as recorded, with the own checks, both hand-off sets and their
read-back (runs/release_4_0.rst, Clean-clone release run). CI on a clean
clone passed in 338 s.

| release | commit | what changed | masks changed | sign-off |
|---|---|---|---|---|
| 1.0 | 1028142 | first sign-off of both levels, hand-off set | all | SIGNOFF PASS, `--release`, partition 30 checks, top 31 |
| 1.1 | cf116a6 | one Liberty revision of record, spare cells, placed timing of the top, partition budget re-measured | all (new base layers) | SIGNOFF PASS, `--release`, partition 30 checks, top 31 |
| 1.2 | de2a820 | STATE bit 1 (`refused`), so that a host that polls STATE sees a refused trigger or apply command without reading every status message; a metal-only change of 1.1's top from nine spare cells | Metal1, Via1, Metal2, Via2, Metal3 of the top; none of the partition | SIGNOFF PASS, `--release`, partition 30 checks, top 32 with `frozen` |
| 2.0 | 9fe7b58 | a new footprint: the top laid out anew on a 120 um narrower outline, with the die-area goal of 5,400,000 um2; pins of the west and east edges at their heights, reference and south pins moved | all of the top; none of the partition | SIGNOFF PASS, `--release`, partition 30 checks, top 31 with the new die-area goal |
| 2.1 | b0e87e7 | power recovered at both levels (partition 17.73 mW, block 88.88 mW, goals 18.2 and 96.6 mW); the same footprint, ports, function and timing targets | all of both levels (a new base for metal-only changes) | SIGNOFF PASS, `--release`, partition 30 checks, top 31 with both power goals |
| 3.0 | 1909d42 | a 128 MHz grade: 7.8125 ns in both levels' constraints and design files, repairs held to the 5% floor; the same outlines, pins and function; also signed off at 115.2 MHz | all of both levels (a new base for metal-only changes) | SIGNOFF PASS, `--release`, at 7.8125 ns (partition 30 checks, top 31 with the period, die-area and power goals) and at 8.68 ns |
| 4.0 | 6e09010 | the derivative with 256x48 memories beside the base block, which keeps release 3.0's layouts (checksums of both levels) | none of the base; the derivative is new | SIGNOFF PASS, `--release` with the lock compared, for both blocks at both levels at 7.8125 ns and 8.68 ns (partitions 30 checks, tops 31); the derivative with its period, die-area and power goals; from a clean clone with `make signoff` and `make handoff` (runs/release_4_0.rst) |
| 4.1 | 6b32883 | tape-out checks on both blocks: every net 10% below its antenna limits (router's jumpers in the ECO stage), a global route gate at every level with the base top's and the derivative partition's last edges cleared in the routing stage, the kit's whole DRC deck, extra rules included, passing on every level's final layout, placement and clock trees of 3.0 and 4.0 kept (checksums of every level's clock-tree DEF) | base partition: Metal3 to Metal5 and Via3, Via4 (and its fill); base top, derivative partition and top: Metal1 to Metal5 and Via1 to Via4 and the cells that routing-stage repair changed; no mask above Metal5 at any level | SIGNOFF PASS, `--release` with the lock compared, for both blocks at both levels and both rates (partitions 30 checks, tops 31), every goal and floor of 3.0 and 4.0; the kit's whole deck, the extra rules included, clean at all four levels on the final layouts (the tops with their partitions as black boxes by the partitions' own whole-deck runs) (runs/release_4_1.rst) |

**Release 4.1** takes both blocks through three tape-out checks at every
level, with no change to RTL, constraints, outlines, pins, macro places,
placement or clock trees (every level's clock-tree DEF equals its 3.0 or
4.0 record): every routed net stays at or below 90% of its antenna limits
(the router's jumpers in the ECO stage; worst 90.0%), the global route of
every level passes a gate before detailed routing (the base top's 4 tracks
on 3 edges beside its reference SRAM and the derivative partition's last
edge are cleared in the routing stage), and the kit's whole DRC deck, the
extra rules included, passes on the final layouts of all four levels: each
partition's run (drc and lvs) passes, and each top's run, which takes its
partitions as black boxes by that run's report, passes. The tops are placed and clocked on the
partitions of record, rebuilt from releases 3.0 and 4.0 by their commits.
Both blocks give SIGNOFF PASS at both levels and both rates with the lock
compared, every goal and floor of 3.0 and 4.0 met. The figures come from the
clean-clone release runs of 0af1951 and of 6b32883, the release candidate,
with the same layouts and figures; 6b32883's run added the whole deck at
all four levels (runs/release_4_1.rst). Later commits change documents, run
records and the CI content check's list of outputs that CI writes beside
it.

Earlier releases stay buildable from their commits:

    git worktree add ../chirripo-pae-1.0 1028142
    cd ../chirripo-pae-1.0 && make signoff && make handoff

    git worktree add ../chirripo-pae-1.1 cf116a6
    cd ../chirripo-pae-1.1 && make signoff && make handoff

    git worktree add ../chirripo-pae-1.2 de2a820
    cd ../chirripo-pae-1.2 && make signoff && make handoff

    git worktree add ../chirripo-pae-2.0 9fe7b58
    cd ../chirripo-pae-2.0 && make signoff && make handoff

    git worktree add ../chirripo-pae-2.1 b0e87e7
    cd ../chirripo-pae-2.1 && make signoff && make handoff

    git worktree add ../chirripo-pae-3.0 1909d42
    cd ../chirripo-pae-3.0 && make signoff && make handoff

    git worktree add ../chirripo-pae-4.0 6e09010
    cd ../chirripo-pae-4.0 && make signoff && make handoff

Release 1.2's own make rebuilds 1.1's layouts from commit cf116a6 as its
base and patches them, so its run needs the full history of the repository.

`make handoff` builds the hand-off set in `build/handoff/`, one folder per
level, with a manifest of sizes and checksums.

The RTL is frozen. A later RTL change needs a reason from a report, a review
or a failing test, recorded with the change. A change after tape-out is made
in metal from the spare cells: a list of pins and nets, which
`flow/metal_patch.mk` applies to the routed top and checks against its masks
and spares (tests/patch/chirripo_pae_probe.tcl is such a list, which changes
no function).

## Targets and results

Figures of the top's own sign-off read the partitions by their Liberty views;
flat figures read both levels' netlists and parasitics. The top's power counts
each partition at its own sign-off's figure.

| target | limit | measured at 128 MHz (7.8125 ns) | at 115.2 MHz (8.68 ns) | derivative with 256x48 memories | run |
|---|---|---|---|---|---|
| clock, setup at slow (1.08 V, 125 C), 5% OCV, 0.26 ns uncertainty | period goal 7.8125 ns (locked limit 8.68 ns), WNS at least +0.39 ns (5%) at each level and flat | partition +0.500 ns, top +0.528 ns, flat +0.500 ns | partition +1.368 ns, top +1.396 ns, flat +1.367 ns | partition +0.794 ns, top +0.768 ns, flat +0.779 ns; at 8.68 ns +1.661, +1.635, +1.646 ns | whole sign-off of each configuration, `make checks-flat`, `make checks-speed` (release 4.1: runs/release_4_1.rst) |
| every path class of the plan, setup at slow | the same floor | worst: rotators +0.500 ns, reference SRAM read +0.526 ns, demodulators +0.662 ns | | worst: south inputs +0.779 ns, rotators +0.792 ns, demodulators +1.086 ns, capture SRAM read +1.189 ns, reference SRAM read +1.249 ns (release 4.1 run; runs/speed_4_0_w48.rst for 4.0) | `make checks-speed` (runs/speed_3_0.rst) |
| hold at slow and fast, 50 ps uncertainty | WNS >= 0, flat +0.03 ns | partition +0.082 ns, top +0.113 ns, flat +0.082 ns (at fast) | the same | partition +0.041 ns, top +0.092 ns, flat +0.041 ns (at fast) | the same |
| SRAM read register after its SRAM's clock, slow | 0.2 ns, so that the single-cycle reads keep the floor | 0.275 ns at least | the same | bound 0 ns (reads keep the floor with no lead); 0.294 ns at least | `make checks-flat` |
| scan shift, 25 MHz | met | partition +9.064 ns, top +18.186 ns setup; 8 chains of 903 to 905 flops flush in simulation | the same | partition +19.021 ns, top +18.253 ns setup; 8 chains of 957 to 965 flops flush in simulation | sign-off, `make checks-scan` |
| update time, trigger to apply | 9,600 cycles | 8,946 at N = 40, 9,161 at N = 255 | the same | 8,946 at N = 40 (bench); equal to the base cycle for cycle at N = 40 and 255 (`make w48-lockstep`) | `make bench` (workload, settle255) |
| insertion delay, flat, every flop and SRAM clock pin | 5.1 ns | 1.974 ns at slow | the same | 1.920 ns at slow | `make checks-flat`, `make clock-reports` |
| skew, flat over both levels | 0.7 ns | 0.415 ns at slow, 0.184 ns at fast | the same | 0.413 ns at slow, 0.226 ns at fast | the same |
| partition pin latency against its budget | within 0.15 ns | 0.007 ns at slow, 0.013 ns at fast | the same | 0.016 ns at slow, 0.017 ns at fast | `make checks-flat`, doc/partition_budget.rst |
| port registers against their mean arrival | 500 ps (with macros) | partition 0.054 ns, top 0.077 ns | the same | partition 0.054 ns, top 0.069 ns | sign-off `clocks` |
| hold buffers | under 10% of standard-cell area | partition 2.99%, top 3.58% | | partition 4.05%, top 3.41% | `make checks-hold` |
| utilization per partition | 52% +/- 2 | 51.50% with spares | | 52.86% with spares | sign-off `placement`, `make checks-utilization` |
| channels between partitions | 20 um or less | 10.08 um | | 10.08 um | `make checks-utilization` |
| the top's outline | die 5,400,000 um2 at most, 1.55 to 1.67 times as tall as wide | 5,367,550 um2 (1,815.84 x 2,955.96 um), 1.628 | | 5,096,163 um2 (1,769.28 x 2,880.36 um), 1.628 | sign-off `goals`, `make checks-utilization` |
| static IR drop | 1.5% per level (3% in all) | partition 0.030%, top 0.192% | partition 0.027%, top 0.173% | partition 0.034%, top 0.278%; at 8.68 ns 0.030%, 0.250% | sign-off `ir` |
| DRC, LVS | clean, no waiver | partition clean, top clean (the kit's main rules); the kit's whole deck (862 rules): partition clean, top clean with the partitions as black boxes by their own whole-deck run (runs/release_4_1.rst) | the same layouts | partition clean, top clean (the kit's main rules); the kit's whole deck: partition clean, top clean with the partitions as black boxes | sign-off `drc`, `lvs`; `make drc-extra` (runs/release_4_1.rst) |
| antenna ratio | the kit's limits; the project's margin of 10% | every net at or below 90% of its limit: partition 88.0%, top 89.9% at worst | the same layouts | partition 89.2%, top 90.0% at worst | sign-off `antenna`, `make antenna-margin` |
| global route, last pass | no gcell edge over the adjusted capacity | none at either level | the same layouts | none at either level | the route gate of each level's stage, `make route-gates` |
| coverage | 90% of lines and branches | 100% and 100% after written exclusions | the same | 100% and 94.4% (partition), 100% and 100% (top) after written exclusions | sign-off `coverage` |
| mutants caught | 26 of 30, 14 of 20 in control | top 29 of 30, 19 of 20; partition 29 of 30, 19 of 20 | | top 28 of 30, 17 of 20; partition 27 of 30, 19 of 20; the survivors that a port can see fail the partition lockstep | sign-off `mutants` (runs/release_3_0.rst) |
| die area goals | 1,054,000 and 5,723,000 um2 (locked), 5,400,000 um2 (release 2.0) | 1,053,455 and 5,367,550 um2 | the same | 993,110 and 5,096,163 um2, against goals at those figures (the plan's) | sign-off `goals` |
| power on the workload, typical | 20.2 mW per partition, 107.3 mW with the four partitions (release 2.1's goals at 128 MHz); 18.2 and 96.6 mW at 115.2 MHz | partition 19.763 mW, block 99.515 mW | partition 17.787 mW, block 89.566 mW | partition 18.424 mW, block 93.756 mW (goals 19.2 and 97.0 mW); at 115.2 MHz 16.582 and 84.382 mW (goals 17.3 and 87.3 mW) (runs/power_4_0_w48.rst) | sign-off `power` and `goals`, `make power-breakdown` (runs/power_3_0.rst) |
| cells | about 17,000 per partition, 14,000 top, 82,000 placed in all | 16,964 per partition, 27,610 top, 95,466 in all, 1,677 spares among them (routed, without fill) | | 18,022 per partition, 27,445 top, 99,533 in all, 1,729 spares among them | `make cell-counts` |
| top's setup at placement, ideal clock | about 5% of the period (-0.39 ns) | -0.621 ns, not met (see the open list) | | +0.618 ns, met (a setup repair on the placed database) | `make chirripo_pae-place` (runs/release_3_0.rst) |
| spare cells within reach of every register | one of each kind within 150 um | met at both levels, placed and final: at most 139.0 um in the partition and 146.0 um at the top; spare flops on the clock tree at both levels | | met at both levels: at most 143.6 um in the partition and 146.1 um at the top | `make pae_quad-checks`, `make chirripo_pae-checks` |
| metal-only change on the routed top | masks as few as the change needs | the probe list: 0 cells added, Metal1 to Metal3 and Via1, Via2 changed, the eight upper masks kept | | the probe list on island 30: Metal1 to Metal3 and Via1, Via2 changed | `make chirripo_pae-patch-checks` |

The sizes are COEF_WIDTH = 14, the accepted width whose partition comes
nearest 17,000 cells. The top is 13,000 cells over its estimate, because the
measurement scheme needs two full-rate demodulators (runs/first_synthesis.rst),
the top places 1,392 antenna diodes beside the partition pins, and it holds
520 spare cells.

## Using the repository

The test command, which CI runs, is

    make ci

It runs both reference models' checks, `signoff run --only
lock,design,bench,coverage,mutants` at the top and `--only lock,design,bench`
at the partition, the partition's flow to its views with its floorplan, flow
and spare-cell checks, an equivalence proof and its identity with release
4.1's checksums (release 3.0's partition rebuilt from its commit beside it), the top's flow to its final layout with the check of its
south port registers and spares, each check of the spares and the south
region on a planted fault, the library record and its failing case, and
`signoff run --early` at both levels. It then patches the routed top from
the probe list, checks its masks and spares, and sees each of those checks
fail on a planted fault, checks the top's outline (and its failure on
release 1.2's width), runs the content stamp check and its failing case, and
compares the RTL (release 2.1's, unchanged in 3.0) with release 2.0 in a
lockstep simulation and a proof of the rotator, and runs the unit
testbenches, each with its planted faults. For the derivative it runs
`signoff run --only lock,design,bench` at the partition, its lockstep with
the base at both levels and its unit testbenches, each with planted faults,
its partition's flow with the same checks, equivalence and identity with its
record, and `signoff run --early` at both its levels. The tops' placement
reads the partitions of record, so CI rebuilds release 3.0's and 4.0's
partitions from their commits in `build/record/` (the clone needs the
history). It also sees the antenna margin check, the clock-tree record
check and the hold-buffer trace fail on their planted faults. It took
8 minutes (475 s) in a clean clone with an empty HOME. Other targets:

| target | what it does |
|---|---|
| `make bench` | builds the top-level testbench (release 1.2's, with the refused-bit checks) and runs its 12 runs at the design file's period (`RUNS="reset hyst"` for some, `PERIOD_NS=8.68` for the specification's rate) |
| `make unit`, `make unit-bad` | the unit testbenches of the control path, the partition at three coefficient widths and the measurement engine (with a 128 MHz tone case), and each failing on a planted fault |
| `make checks-speed`, `make checks-speed-bad` | the worst setup path of every path class at 8.68 and 7.8125 ns at each level and flat, failing under the 0.39 ns floor, and the failure on a planted miss |
| `make grade-115-designs` | the design files at 8.68 ns that the 115.2 MHz sign-offs (signoff/pae_quad_115.toml, signoff/chirripo_pae_115.toml) read |
| `make unit`, `make unit-chirripo_pae_ctrl`, `make unit-pae_quad`, `make unit-pae_meas_engine` | the unit testbenches in tests/unit/: the control path with a stand-in for the measurement engine, the partition at COEF_WIDTH 10, 12 and 14, and the measurement engine; one line per run with its time and verdict, in about 2 s in all |
| `make unit-bad` | each unit testbench failing on a fault planted in a copy of one RTL file (the refused bit, the rotator's carry, an arctangent entry), and a run failing at its time limit |
| `make chirripo_pae-patch`, `make chirripo_pae-patch-checks`, `make chirripo_pae-patch-faults` | a metal-only patch of the routed top from a list (`PATCH_PINS`, the probe list by default), its masks against the base with the upper eight held and its spares against the list, and those checks failing on planted faults |
| `make pae_quad-identity` | the partition's final DEF, GDS, LEF and Liberty against release 4.1's checksums (flow/pae_quad_4_1.sha256) |
| `make model` | the reference model's self-checks |
| `make pae_quad-place`, `make chirripo_pae-place` | a level through global placement |
| `make signoff` | both levels of both blocks from a clean checkout to GDS through the ECO stage (the tops placed and clocked on the partitions of record, rebuilt from releases 3.0 and 4.0), each level's identity, the patch machinery on each top, the route gate, antenna margin, clock-tree record and read-chain hold-buffer trace of every level with their planted faults, then `signoff run --release` on both levels of both blocks at 7.8125 ns and at 8.68 ns, the project's own checks of both blocks, the power breakdowns and the library record |
| `make drc-extra` | the kit's whole DRC deck, the extra rules included, on the four final layouts, each in a configuration of its own (signoff/*_drc_extra.toml) with the level's locked limits: the two partitions side by side with lvs, then the two tops side by side, each taking its partitions as black boxes by its partition's report; each run's time is printed. Outside CI. `make kit-sram-drc` runs the kit's deck on the kit's SRAM layouts alone |
| `make route-gates`, `make antenna-margin`, `make antenna-margin-fault` | the global route gate of every level read again from its stage log; every final layout's nets at or below 90% of their antenna limits in the router's own report, and the check failing on a report excerpt and on a cut line |
| `make cts-identity`, `make cts-identity-fault` | each level's clock-tree database, as DEF, against release 3.0's (base) and 4.0's (derivative) checksums, and the check failing on a cell moved by one site |
| `make hold-trace`, `make hold-trace-bad` | the read chain's hold buffers of both tops followed to the registers that they feed, and the trace failing on a DEF without its nets |
| `make record-partitions` | the partitions of record rebuilt from their commits in `build/record/` (release 3.0's and 4.0's, each to its recorded checksums), whose views the tops' placement and clock tree read |
| `make handoff` | the hand-off set in `build/handoff/`; `make handoff-readback` reads it back as a chip team would |
| `make checks`, `make clock-reports`, `make cell-counts` | path classes, flat timing at both periods and the other own checks, clock reports of each level and flat, cells per level |
| `make library-record`, `make library-record-bad` | the Liberty files and revisions that each step read, against the Liberty of record, and the record failing on the other copy |
| `make spares-checks-faults` | the spare-cell check failing, at each level, on a moved spare flop, on a connected spare and on a spare flop whose clock is tied |
| `make checks-lockstep`, `make checks-lockstep-bad` | release 2.1's RTL against release 2.0's (taken from history) in lockstep from X, every output port after every edge, through NCO_STEP writes around pass starts, resets inside passes and mixed traffic; and the check failing on two planted faults |
| `make checks-rotator`, `make checks-rotator-bad` | a proof that release 2.1's rotator equals release 2.0's from reset at COEF_WIDTH 10, 12 and 14, and the proof failing on a planted fault |
| `make power-breakdown`, `make power-breakdown-bad` | power by unit, clock gate and SRAM from the last sign-off of both levels (build/power/power.rst), and its sum check failing on a partition without its SRAMs |
| `make images` | the routed pictures and congestion maps of both levels |
| `make w48-pae_quad-route`, `make w48-chirripo_pae-final` | the derivative's levels to GDS in `build/w48/` (also `-place`, `-views`, `-checks`, `-checks-faults`, `-early`, `-identity`, and `-patch`, `-patch-checks`, `-patch-faults` at the top) |
| `make w48-lockstep`, `make w48-partition-lockstep` | the derivative against the base in lockstep from X, every output port after every edge, at the block and at the partition (where the two listed differences are masked word by word); `-bad` runs each on its planted faults |
| `make w48-unit`, `make w48-unit-bad` | unit testbenches of the derivative's channel and reference capture: packing and splitting, held half at reset, first read after reset, the read tag; each check failing on a fault of its own |
| `make w48-checks`, `make w48-checks-bad`, `make w48-power-breakdown`, `make w48-handoff` | the project's own checks, power breakdown and hand-off set of the derivative, as the base's; the derivative's top also checks its pins' order on every edge against the base's (flow/chirripo_pae_pin_order.txt, written by `make chirripo_pae-pin-order-record`) and stops before detailed routing where global route's last pass leaves an edge over capacity |
| `make w48-images`, `make w48-doc-pins` | the derivative's pictures and its pin tables (doc/integration_pins_w48.rst) |
| `make chirripo_pae-identity` | the base top's final DEF and GDS against release 4.1's checksums (flow/chirripo_pae_4_1.sha256) |
| `make content-check`, `make content-check-bad` | every tracked file touched with none of make signoff's layout stages redone, a changed constraint rerunning only the stages that read it, and the check failing on a stage judged by date |

Each stage is judged by the content of the committed files that it reads,
not by their dates. Make keeps a SHA-256 hash of each such file in
`build/.content/` (`build/.content/constraints/pae_quad_func.sdc.sha256` for
one), hashes the file again on every run and gives the stamp a new date only
when the hash changes. A checkout laid over a kept `build/` therefore
rebuilds no stage whose files are unchanged, and a changed script or
constraint reruns the stages that read it and those after them. Outputs
passed from one stage to the next, and the kit's files, are still judged by
date. `make -n` lists the same stages as a real run, because the hashes are
taken in a dry run too.

A stage is forced by deleting its output, or by deleting the stamp of a file
that it reads, which reruns every stage that reads that file. A build folder
made before the stamps existed is taken over once with `make content-adopt`,
which records each file with its own date, so that it is judged by dates
this one time instead of being rebuilt.

The project needs the sign-off command `signoff` (the machine's sign-off of
record), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout, Python 3 and
the IHP SG13G2 kit in `$PDK_ROOT`. The synthesis, layout, simulation and
equivalence tools, their versions and the step each one runs are listed in
[tools/README.rst](tools/README.rst).

## Closed and open

Closed in release 4.1: antenna ratios with a margin at every level (the
router's repair at 10%, judged on its own report; the stricter antenna
analysis retired); a global route with no gcell edge over the adjusted
capacity on the last pass at every level, with the gate at every level;
the read chain's hold-buffer trace as a make target in the release run
(`make hold-trace`; 180 and 82 buffers); the kit's whole DRC deck run on the
layouts of record and passing on the final layouts of all four levels;
placement and trees
held to 3.0's and 4.0's clock-tree records; the base top's sign-off naming
its partition's run at its own period, whose absence had made its power
depend on which partition run came last (runs/release_4_1.rst).

Open in release 4.1:

- The kit's own SRAM layouts break the deck's `metal1_pin_Offgrid` rule on
  their Metal1 pin shapes (512 and 768 markers a memory, `make
  kit-sram-drc`). Every run of record takes the kit's SRAMs as the kit's
  black boxes; the tops' baseline runs, which checked the partitions
  inside, showed those markers and no other (runs/release_4_1.rst). A
  chip-level check that flattens the block sees them too.
- The derivative top's rail vias stay two cuts wide (IR drop 0.278%). A
  trial that draws the grid again with four-cut vias before global routing,
  on the placement and tree of record, held the route gate and cut IR drop
  to 0.175% (setup within 3 ps, hold +25 ps), but came after the release run
  and is not in the layout of record; widening them at the floorplan
  re-places the top (runs/release_4_1.rst, Wider rail vias).
- The derivative partition's hold fell to +0.041 ns (4.0: +0.062 ns) on its
  new route, at the same SRAM data-pin path; flat hold is +0.041 ns against
  the floor of +0.03 ns.
- The worst antenna share is 90.0% of its limit on the derivative's top
  (net30999, 179.95 of 200): at the margin, as the repair aims.

Closed in release 4.0: the derivative with 256x48 memories, planned and
reviewed before its RTL and layouts (rows W1 to W10 of
doc/design_review.rst), signed off at both levels at 7.8125 and 8.68 ns with
its period, die-area and power goals; its lockstep with the base at the
block and the partition and its unit testbenches, each with planted faults;
its top placed at +0.618 ns with an ideal clock; its top's pins in the base's
order on every edge, held by a check against a record of the base's layout
(row W11, found after the first record); its top's global route with no
gcell edge over the adjusted capacity on any pass, where the first layout of
record had 72 tracks on 43 edges and release 3.0 has 6 on 5, with a gate
that stops the flow before detailed routing otherwise; ECO margins set
from its own layouts' extraction gaps; the stricter antenna analysis on its
top; identity records of its levels for later metal-only changes; the base
top's final DEF and GDS held to release 3.0's checksums beside the
partition's; and the clean-clone release run of both blocks, all eight
sign-offs with the lock compared, the own checks and both hand-off sets
(runs/release_4_0.rst).

Open, or weak, in the derivative:

- At a partition's own ports the derivative differs from the base in two
  cases that no block port can see: a held even sample lost to a reset or to
  a retrigger during a capture (doc/interface.rst). The partition lockstep
  masks exactly those reads.
- Its first layout missed the power goal (20.086 mW against 19.2 mW), which
  the plan's prediction and its review had both missed: the SRAM's data
  pins cost energy on every toggle, enabled or not. The data pins are now
  held still outside the capture (runs/release_4_0.rst, trial 1).
- The partition's hold buffers take 4.05% (4.06% in 4.0), over the plan's
  4%, on the 256x48's larger data-pin hold; its hold is +0.041 ns (base
  +0.082 ns).
- The top's IR drop is 0.278% (0.279% in 4.0; base 0.192%), on VDD at a west input buffer
  near the south-west corner. Its rail vias are two cuts wide to free
  routing tracks under the straps; a trial layout with five-cut vias read
  0.122% in the sign-off's IR check alone (runs/release_4_0.rst).
- 48 of the top's west sample pins stand 112 to 198 um south of the
  partition pins they feed, so that the west edge keeps the base's order
  south of the taller reference SRAM (doc/integration_pins_w48.rst).
- The top's placement repair met the target, but the base's worst path at
  placement was not present in the derivative's netlist, so the base's cause
  itself was not mended; the base keeps -0.621 ns.
- Survivors of the sign-off's mutants on the derivative that no port can
  see: the tag cleared only during captures, the SRAM's read enable tied
  high, an address gate always open; they change only the number of accesses
  or the SRAM's output during a write.

Closed in release 3.0: the 128 MHz grade, signed off at 7.8125 ns at both
levels with the period, die-area and power goals met, and the same layouts
signed off at 8.68 ns; every path class of release 2.1 timed at both periods
(runs/speed_2_1.rst) and the plan's Speed grade part with its fixes, costs and
predicted slack; the review of that plan before the layouts of record (rows
G1 to G9 of doc/design_review.rst); the trunk's 0.03 ns between the
partitions (now 0.004 ns), traced to release 2.1's partition clock pin load;
the unit testbenches' simulator commands moved into tools/ (`make unit`, in
CI); the hand-off rebuilt at 128 MHz and read back with the sign-off's WNS
(runs/release_3_0.rst); the floorplan check's scan-chain tracer, which
followed buffers only and read the inverter pair that repair puts on a
scan output as a broken chain, now follows inverters and reports a link of
odd inversion, and the partition's planted floorplan faults, whose
utilization plant no longer crossed the bound at the 3.0 placement, were
made stronger and run in CI.

The spares take 1.94% of the partition's standard-cell area (22 islands of
13 cells) and 1.81% of the top's (41 islands), 1,677 cells in all.

Open, or weak, in the base:

- The grade rests on synthesis at 7.8125 ns and on repairs held to the
  floor; the share of the repair margin alone was not isolated. The ECO
  stage's margins (0.5 ns setup in the partition, 0.42 ns at the top, 0.07 ns
  hold) come from the gaps between its extraction and the sign-off's on one
  trial.
- The single-cycle SRAM reads keep the floor only because each read
  register is clocked at least 0.275 ns after its SRAM; with the two clocked
  together the reference read would have about +0.36 ns. The flat check holds
  the lead to 0.2 ns.
- At 128 MHz a host must write NCO_STEP for its tone after every reset
  (0x4CCD for 38.4 MHz), and the settling count reaches 1.99 us instead of
  2.21 us (doc/interface.rst). The locked testbench counts cycles only; the
  measurement engine's unit bench covers the 0.3-turn tone.
- The top's setup at placement, ideal clock, is -0.621 ns, over the project's
  target of about 5% of the period (-0.39 ns): three long nets from the
  tracking loop to the coefficient generator's angle register (66 to 99 fF on
  ``a22oi_1``, ``inv_1`` and ``xor2_1``) wait for the repair after the tree.
  The routed top has +0.527 ns.
- Hold buffers rose to 3.56% of the top's area (2.66% in 2.1; 3.58% in
  4.1), 127 more of them in the read chain beside the partitions; the top's
  wire length rose 7.6% and its global route ended with 6 tracks over the
  adjusted capacity on 5 edges in 3.0's record (4 on 3 in its last pass;
  none since 4.1). Neither was broken
  down by net. Flat insertion rose from 1.788 to 1.967 ns with one more delay
  cell on the register branch.
- The top's static IR drop rose from 0.171% to 0.192% of its 1.5% share; its
  worst point stays at the west input buffers, fed through Metal1 rails from
  a TopMetal1 strap 10 um away, since the Metal5 straps start 48 um further
  east. The grid was not changed.
- In the hand-off read-back, ``rst_n`` at fast reads 0.013 ns less setup than
  the sign-off's table, whose worst path to that endpoint starts at
  ``sts_ready``; every other port is within 0.001 ns.
- The locked testbench cannot see the reference recomputed after an NCO step
  change, the read chain's flush after a reset inside a pass, nor the loop's
  mask clear after an apply with held channels (a survivor of the sign-off's
  mutants since 2.0). `make checks-lockstep` covers all three against
  release 2.0, so it holds 2.1 to 2.0's behaviour, not to the specification
  on its own.
- Survivors of the sign-off's mutants: the rotator's low-bit carry and
  borrow (each caught by `make checks-rotator`), the loop's mask clear (caught
  by `make checks-lockstep`), and `sram_enable` stuck at 1 in a channel,
  which only costs power. About 30 new power-saving enable terms can only
  survive when drawn; the partition's overall margin over the bar is 3 in
  the recorded run, 2 in the run before.
- The reference demodulator still takes 1.26 mW, because its multipliers see
  the NCO move in every cycle while its word is held. Holding its operands
  still was weighed and not taken.
- A region of its own for the NCO and demodulators placed the NCO nearer
  them but cost setup at placement (-0.001 ns against +0.733 ns), so the
  engine keeps release 2.0's region; its worst path shortened from 335 to
  243 um without it.
- The trunk aims 0.05 ns above the budget's latency, a figure taken from the
  placement estimate against flat timing in releases 1.1 and 2.0.
- DRC runs the kit's main rules. The extra rules are left out, as a release
  run of over 10,000 cells does; they ran for over 20 minutes on one core
  each on the partition without finishing.
- In the functional mode `scan_in` has a false path and reaches the
  partitions' clocked scan inputs. It is listed as a crossing of scheme
  `other` with its reason, which the sign-off command takes without
  verifying.
- The `A_REN` mutant of the SRAM wrapper (write-through during capture) is
  now set aside by the sign-off's rule for a RAM's idle pins, without proof
  (runs/mutant_read_enable.rst).
- Flat timing counts an output's minimum delay from the reference register's
  late arrival, where the sign-off takes its early one, so it reads output
  hold about 0.1 ns below the sign-off.
- The top's placement figure is one placer seed.
- Outputs passed from one stage to the next are judged by their dates, so a
  stage that reruns and writes the same bytes still reruns the stages after
  it.
- The flow platform's technology LEF, which the router reads, lacks two of
  the kit's rules (TopVia1 enclosure in Metal5, TopMetal2 wide-line spacing);
  the kit's deck at the sign-off checks them and finds none broken.

## Documents

| document | contents |
|---|---|
| [doc/interface.rst](doc/interface.rst) | the specification: ports, commands, registers, status, update, arithmetic, reset |
| [doc/plan.rst](doc/plan.rst) | levels, partition ports, clocking, floorplan, power, scan |
| [doc/design_review.rst](doc/design_review.rst) | the review's failing cases and the tests that cover them |
| [doc/integration.rst](doc/integration.rst) | what chip integration needs to know |
| [doc/partition_budget.rst](doc/partition_budget.rst) | the partition's budget against flat slack (generated) |
| [runs/](runs/README.rst) | the table of runs and a record of each run that decided something |

