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

**Status: signed off.** The whole sign-off command gives SIGNOFF PASS on the
partition (28 checks) and on the top (30 checks, the partition's run
included), and the project's own checks pass on the same layouts: flat timing
of both levels, hold-buffer area, utilization and channels, the scan shift
simulation through all 8 chains and the four-state reset simulation. The
figures below are from those runs (runs/signoff_partition.rst,
runs/signoff_top.rst, runs/flat_timing_final.rst). `make signoff` repeated
them from a clean checkout with identical layouts (runs/clean_rebuild.rst).

The RTL is frozen as of this revision. A later RTL change needs a reason from
a report, a review or a failing test, recorded with the change.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| clock, setup at slow (1.08 V, 125 C), 5% OCV, 0.26 ns uncertainty | 8.68 ns, WNS >= 0 | partition +1.124 ns, top +0.921 ns | whole sign-off of each level, runs/signoff_*.txt |
| hold at slow and fast, 50 ps uncertainty | WNS >= 0 | partition +0.087 ns, top +0.073 ns; flat +0.619 ns setup and +0.007 ns hold | the same |
| scan shift, 25 MHz | met | partition +9.2 ns setup; 8 chains flush in simulation | sign-off, `make checks-scan` |
| update time, trigger to apply | 9,600 cycles | 8,946 at N = 40, 9,161 at N = 255 | `make bench` (workload, settle255) |
| insertion delay, flat, every flop and SRAM clock pin | 5.1 ns | 1.908 ns at slow | `make checks-flat` |
| skew, flat over both levels | 0.7 ns | 0.634 ns at slow | `make checks-flat` |
| partition pin latency against its budget | within 0.15 ns | +0.051 ns at slow, +0.003 ns at fast (pins 0.97 and 0.41 ns against 0.93 and 0.41 ns) | `make checks-flat` |
| port registers against their mean arrival | 500 ps (the larger of 3% and 500 ps, with macros) | partition 0.048 ns, top 0.06 ns; flat 0.162 ns | sign-off `clocks`, `make checks-flat` |
| hold buffers | under 10% of standard-cell area | partition 2.45%, top 0.33% | `make checks-hold` |
| utilization per partition | 52% within 2 points | 52.2% | sign-off `placement` |
| channels between partitions | 20 um or less | 10.08 um | `make checks-utilization` |
| static IR drop | 1.5% per level (3% in all) | partition 0.027%, top 0.238% | sign-off `ir` |
| DRC, LVS | clean, no waiver | partition clean, top clean | sign-off `drc`, `lvs` |
| coverage | 90% of lines and branches | 100% and 100% | sign-off `coverage` |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | sign-off `mutants` |
| cells | about 17,000 per partition, 14,000 top | 14,444 per partition, 20,507 top (synthesis) | runs/first_synthesis.rst |

The sizes are COEF_WIDTH = 14, the accepted width whose partition comes
nearest 17,000 cells. The partition stays about 2,600 cells under the
estimate, and the top is 6,500 over it, because the measurement scheme needs
two full-rate demodulators (runs/first_synthesis.rst).

## Using the repository

The test command, which CI runs, is

    make ci

It runs the reference model's checks, `signoff run --only lock,design,bench,coverage,mutants`
at the top and `--only lock,design,bench` at the partition, the partition's
flow through global placement with its
floorplan and flow checks and an equivalence proof, and `signoff run --early`
at both levels. Other targets:

| target | what it does |
|---|---|
| `make bench` | builds the top-level testbench and runs its 12 runs (`RUNS="reset hyst"` for some) |
| `make model` | the reference model's self-checks |
| `make pae_quad-place`, `make chirripo_pae-place` | a level through global placement |
| `make signoff` | every level from a clean checkout to GDS, then `signoff` and the project's own checks |

The project needs the sign-off command `signoff` (the machine's sign-off of
record), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout, Python 3 and
the IHP SG13G2 kit in `$PDK_ROOT`. The synthesis, layout, simulation and
equivalence tools, their versions and the step each one runs are listed in
[tools/README.rst](tools/README.rst).

## What was left out or is weak

- DRC runs the kit's main rules. The extra rules are left out, as a release
  run of over 10,000 cells does, after they had run for over 20 minutes on one
  core each on the partition without finishing.
- In the functional mode `scan_in` has a false path and reaches the
  partitions' clocked scan inputs. It is listed as a crossing of scheme
  `other` with its reason, which the sign-off command takes without
  verifying.
- The top's timing at the placement stage, with ideal clocks and before the
  tree and repair, read -0.77 ns on the path from the read chain's return
  register into the channel demodulator (a string of small buffers left by
  placement repair). The routed figure is +0.921 ns.
- One mutant survives (`A_REN` stuck high in the SRAM wrapper, write-through
  during capture). No port-level test can see it, because reads never meet
  writes in one buffer and every word is read again before it is used.
- The flat skew, 0.634 ns, is the closest figure to its limit, and the flat
  hold margin at fast is 7 ps, on the `lo_phase` outputs.
- All levels together hold 75,913 cells against the estimate of about 82,000.

## Documents

| document | contents |
|---|---|
| [doc/interface.rst](doc/interface.rst) | the specification: ports, commands, registers, status, update, arithmetic, reset |
| [doc/plan.rst](doc/plan.rst) | levels, partition ports, clocking, floorplan, power, scan |
| [doc/design_review.rst](doc/design_review.rst) | the review's failing cases and the tests that cover them |
| [doc/integration.rst](doc/integration.rst) | what chip integration needs to know |
| [runs/](runs/README.rst) | the table of runs and a record of each run that decided something |
