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

**Release 1.0.** Both levels are signed off by the machine's `signoff`
command, the sign-off of record: `signoff run --release` gives SIGNOFF PASS on
the partition (30 checks) and on the top (31 checks, the partition's run, the
die-area goals and the record included), and the project's own checks pass
on the same layouts (flat timing of both
levels, clock reports, hold-buffer area, utilization and channels, the south
port registers, the scan shift simulation through all 8 chains and the
four-state reset simulation). The figures below come from commit 1028142,
the release candidate: its layouts were signed off with `--record`
(runs/signoff_final.rst) and rebuilt, byte for byte, from a clean clone of
that commit with `make signoff` and `make handoff` (runs/release_1_0.rst).
Later commits change only documents and run records. `make handoff` builds
the hand-off set in `build/handoff/`, one folder per level, with a manifest of
sizes and checksums.

The RTL is frozen. A later RTL change needs a reason from a report, a review
or a failing test, recorded with the change.

## Targets and results

Figures of the top's own sign-off read the partitions by their Liberty views;
flat figures read both levels' netlists and parasitics. The top's power rests
on the partitions' views and is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| clock, setup at slow (1.08 V, 125 C), 5% OCV, 0.26 ns uncertainty | 8.68 ns, WNS >= 0 | partition +1.124 ns, top +1.261 ns, flat +0.787 ns | whole sign-off of each level, `make checks-flat` (runs/signoff_final.rst) |
| hold at slow and fast, 50 ps uncertainty | WNS >= 0 | partition +0.087 ns, top +0.099 ns, flat +0.069 ns (at fast) | the same |
| scan shift, 25 MHz | met | partition +9.200 ns, top +18.383 ns setup; 8 chains flush in simulation | sign-off, `make checks-scan` |
| update time, trigger to apply | 9,600 cycles | 8,946 at N = 40, 9,161 at N = 255 | `make bench` (workload, settle255) |
| insertion delay, flat, every flop and SRAM clock pin | 5.1 ns | 1.662 ns at slow | `make checks-flat`, `make clock-reports` |
| skew, flat over both levels | 0.7 ns | 0.399 ns at slow, 0.206 ns at fast | the same (runs/spine_clock.rst) |
| partition pin latency against its budget | within 0.15 ns | 0.011 ns at slow, 0.012 ns at typical, 0.010 ns at fast | `make checks-flat`, doc/partition_budget.rst |
| port registers against their mean arrival | 500 ps (with macros) | partition 0.059 ns, top 0.062 ns, flat 0.067 ns | sign-off `clocks`, `make checks-flat` |
| hold buffers | under 10% of standard-cell area | partition 2.45%, top 0.86% | `make checks-hold` |
| utilization per partition | 52% | 52.20% | sign-off `placement`, `make checks-utilization` |
| channels between partitions | 20 um or less | 10.08 um | `make checks-utilization` |
| static IR drop | 1.5% per level (3% in all) | partition 0.027%, top 0.142% | sign-off `ir` |
| DRC, LVS | clean, no waiver | partition clean, top clean (the kit's main rules) | sign-off `drc`, `lvs` |
| coverage | 90% of lines and branches | 100% and 100% after written exclusions | sign-off `coverage` |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | sign-off `mutants` (runs/mutant_read_enable.rst) |
| die area goals | 1,054,000 and 5,723,000 um2 | 1,053,455 and 5,722,266 um2 | sign-off `goals` |
| cells | about 17,000 per partition, 14,000 top, 82,000 placed in all | 17,064 per partition, 26,047 top, 94,303 in all (routed, without fill) | `make cell-counts` |

The sizes are COEF_WIDTH = 14, the accepted width whose partition comes
nearest 17,000 cells. The top is 12,000 cells over its estimate, because the
measurement scheme needs two full-rate demodulators (runs/first_synthesis.rst)
and the top places 1,392 antenna diodes beside the partition pins.

## Using the repository

The test command, which CI runs, is

    make ci

It runs the reference model's checks, `signoff run --only
lock,design,bench,coverage,mutants` at the top and `--only lock,design,bench`
at the partition, the partition's flow through global placement with its
floorplan and flow checks and an equivalence proof, the top's placement with
the check of its south port registers (and that check on a planted fault),
and `signoff run --early` at both levels. It took 5 minutes in a clean clone.
Other targets:

| target | what it does |
|---|---|
| `make bench` | builds the top-level testbench and runs its 12 runs (`RUNS="reset hyst"` for some) |
| `make model` | the reference model's self-checks |
| `make pae_quad-place`, `make chirripo_pae-place` | a level through global placement |
| `make signoff` | every level from a clean checkout to GDS through the ECO stage, then `signoff run --release` on both levels, the project's own checks and the stricter antenna analysis |
| `make handoff` | the hand-off set in `build/handoff/`; `make handoff-readback` reads it back as a chip team would |
| `make checks`, `make clock-reports`, `make cell-counts` | flat timing and the other own checks, clock reports of each level and flat, cells per level |

The project needs the sign-off command `signoff` (the machine's sign-off of
record), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout, Python 3 and
the IHP SG13G2 kit in `$PDK_ROOT`. The synthesis, layout, simulation and
equivalence tools, their versions and the step each one runs are listed in
[tools/README.rst](tools/README.rst).

## Closed and open

Closed in this release: the flat skew (0.634 to 0.399 ns) and flat hold at
fast (+0.007 to +0.069 ns) through a spine clock balanced against the
partitions; the south port registers held at the south pins and checked in
CI; an ECO stage between routing and finishing at both levels; every corner
of the partition's clock budget measured flat; a hand-off set that reads on
its own, with its read-back.

Open, or weak:

- DRC runs the kit's main rules. The extra rules are left out, as a release
  run of over 10,000 cells does; they ran for over 20 minutes on one core
  each on the partition without finishing.
- In the functional mode `scan_in` has a false path and reaches the
  partitions' clocked scan inputs. It is listed as a crossing of scheme
  `other` with its reason, which the sign-off command takes without
  verifying.
- One mutant survives (`A_REN` stuck high in the SRAM wrapper: write-through
  during capture). No port-level test can see it, the bench may not reach
  inside the design, and the command's own proof that no output uses it ran
  out of time (runs/mutant_read_enable.rst).
- The top's timing at the placement stage, with ideal clocks and before the
  tree and repair, reads -1.142 ns on the read chain's return path into the
  channel demodulator, through a string of buffers that timing-driven
  placement leaves. Routed, the top meets timing with +1.261 ns.
- The layout flow and the sign-off command time the standard cells with the
  flow's copy of the Liberty (revision 0.1.3); the project's own timing, the
  views and the hand-off read-back use the kit's (revision 0.1.4), which reads
  0.28 ns less setup slack at slow on the top (runs/handoff_readback.rst).
- Flat timing counts an output's minimum delay from the reference register's
  late arrival, where the sign-off takes its early one, so it reads output
  hold about 0.1 ns below the sign-off.

## Documents

| document | contents |
|---|---|
| [doc/interface.rst](doc/interface.rst) | the specification: ports, commands, registers, status, update, arithmetic, reset |
| [doc/plan.rst](doc/plan.rst) | levels, partition ports, clocking, floorplan, power, scan |
| [doc/design_review.rst](doc/design_review.rst) | the review's failing cases and the tests that cover them |
| [doc/integration.rst](doc/integration.rst) | what chip integration needs to know |
| [doc/partition_budget.rst](doc/partition_budget.rst) | the partition's budget against flat slack (generated) |
| [runs/](runs/README.rst) | the table of runs and a record of each run that decided something |
