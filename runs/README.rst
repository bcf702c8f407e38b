Runs
====

Each row is one layout run that decided something. Slack figures are from the
sign-off command's timing groups (extracted parasitics, 5% OCV, the
specification's uncertainty) unless the stage column says otherwise; setup is
at the slow corner and hold at the worst corner. Area is standard cells
without fill, in um2.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - setup WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area
     - record
   * - first synthesis, widths 10, 12, 14
     - pae_quad
     - synthesis
     - met (estimate)
     - 0
     -
     -
     -
     - 144,303 to 179,484
     - first_synthesis.rst
   * - first placement, width 12
     - pae_quad
     - global placement (ideal clock)
     - +0.973
     - 0
     -
     -
     -
     - 192,227
     -
   * - first placement, width 12
     - chirripo_pae
     - global placement (ideal clock)
     - +0.90
     - 0
     - -0.54 before repair
     -
     -
     -
     -
   * - free placement of the port registers
     - pae_quad
     - routed
     - +1.536
     - 0
     - +0.044
     - 0
     - 0 (router)
     -
     - partition_port_registers.rst
   * - port registers held to strips
     - pae_quad
     - routed
     - +1.137
     - 0
     - +0.018
     - 0
     - 0 (router)
     -
     - partition_port_registers.rst
   * - strips and hold margin 0.15 ns
     - pae_quad
     - routed, whole sign-off
     - +1.124
     - 0
     - +0.087
     - 0
     - 0
     - 221,670
     - signoff_partition.rst
   * - first routed top
     - chirripo_pae and flat
     - routed, flat timing
     - +0.686 (flat)
     - 0
     - +0.001 (flat)
     - 0
     - 0 (router)
     -
     - flat_timing.rst
   * - matched trunk, final partition views
     - chirripo_pae
     - routed
     - +1.255
     - 0
     - +0.075
     - 0
     - 0 (router)
     -
     - top_clock_and_route.rst
   * - scan chains entering the partitions from the block's ports
     - chirripo_pae
     - routed, whole sign-off
     - +0.921
     - 0
     - +0.073
     - 0
     - 0
     - 408,010
     - top_scan_order.rst, signoff_top.rst
   * - both levels flat
     - block
     - routed, flat timing
     - +0.619
     - 0
     - +0.007
     -
     -
     -
     - flat_timing_final.rst
   * - spine clock, first balance against the partitions
     - block
     - routed, flat timing
     - +0.787 (flat)
     - 0
     - +0.048 (flat)
     -
     -
     -
     - spine_clock.rst
   * - spine clock, hold margin 0.15 ns
     - block
     - routed, flat timing
     - +0.668 (flat)
     - 0
     - +0.047 (flat)
     -
     -
     -
     - spine_clock.rst
   * - without timing-driven placement
     - chirripo_pae
     - global placement (ideal clock)
     - -2.636
     - -104.0
     -
     -
     -
     -
     - signoff_final.rst
   * - south port region, balanced spine, ECO stage
     - chirripo_pae
     - global placement (ideal clock)
     - -1.142
     - -17.4
     - -0.517 before repair
     -
     -
     - 383,715
     - signoff_final.rst
   * - partition routed with hold repair short of zero, then the ECO stage
     - pae_quad
     - routed, ECO, partial sign-off
     - +1.119
     - 0
     - -0.066, then +0.016
     - 0
     - 0
     - 217,494
     - eco_stage.rst
   * - new clock budget
     - pae_quad
     - routed, whole sign-off
     - +1.124
     - 0
     - +0.087
     - 0
     - 0
     - 221,665
     - signoff_final.rst
   * - south port region, balanced spine, ECO stage
     - chirripo_pae
     - routed, whole sign-off
     - +1.261
     - 0
     - +0.099
     - 0
     - 0
     - 406,645
     - signoff_final.rst
   * - both levels flat
     - block
     - routed, flat timing
     - +0.787
     - 0
     - +0.069
     -
     -
     -
     - signoff_final.rst
   * - Liberty of record (0.1.4), no spares
     - pae_quad
     - routed, sign-off timing only
     - +0.903
     - 0
     - +0.065
     - 0
     -
     -
     - release_1_1.rst
   * - Liberty of record, spares
     - pae_quad
     - routed, whole sign-off
     - +0.915
     - 0
     - +0.082
     - 0
     - 0
     - 226,129
     - release_1_1.rst
   * - Liberty of record, no spares, 1.0 regions
     - chirripo_pae
     - placed (ideal clock)
     - -0.931
     - -10.060
     -
     -
     -
     - 384,609
     - top_placed_timing.rst
   * - regions fixed, port buffers at pins, spares
     - chirripo_pae
     - placed (ideal clock)
     - +0.586
     - 0
     -
     -
     -
     - 390,426
     - top_placed_timing.rst
   * - the same, routed
     - chirripo_pae
     - routed, whole sign-off
     - +1.373
     - 0
     - +0.072
     - 0
     - 0
     - 419,841
     - release_1_1.rst
   * - both levels flat, 1.1
     - block
     - routed, flat timing
     - +0.914
     - 0
     - +0.082
     -
     -
     -
     - release_1_1.rst
   * - top, 1.2: metal-only patch of 1.1's top, trials 1 to 6
     - chirripo_pae
     - patch stage, timed there
     - +1.348 to +0.585
     - 0
     - +0.090
     - 0
     - 0
     - 419,841
     - release_1_2.rst
   * - top, 1.2: the patch released
     - chirripo_pae
     - routed, whole sign-off with frozen
     - +1.065
     - 0
     - +0.072
     - 0
     - 0
     - 419,841
     - release_1_2.rst
   * - both levels flat, 1.2
     - block
     - routed, flat timing
     - +0.914
     - 0
     - +0.082
     -
     -
     -
     - release_1_2.rst

   * - top, 2.0: placement 1 (60 um port columns, density 0.62)
     - chirripo_pae
     - placed, flow estimate
     - +0.263
     - 0
     -
     -
     -
     - 386,629
     - release_2_0.rst
   * - top, 2.0: placement 2 (67 um port columns, density 0.52)
     - chirripo_pae
     - placed, flow estimate
     - +0.579
     - 0
     -
     -
     -
     - 387,491
     - release_2_0.rst
   * - top, 2.0: routed on the new outline
     - chirripo_pae
     - routed, whole sign-off
     - +0.590
     - 0
     - +0.095
     - 0
     - 0
     - 415,077
     - release_2_0.rst
   * - both levels flat, 2.0
     - block
     - routed, flat timing
     - +0.586
     - 0
     - +0.082
     -
     -
     -
     - release_2_0.rst
   * - partition, 2.1: trial of the rotator and channel changes
     - pae_quad
     - routed, flow report and power-only sign-off (18.138 mW)
     - +0.837
     - 0
     - +0.074
     -
     -
     -
     - release_2_1.rst
   * - partition, 2.1: routed
     - pae_quad
     - routed, whole sign-off (17.727 mW)
     - +1.203
     - 0
     - +0.085
     - 0
     - 0
     - 215,322
     - release_2_1.rst
   * - top, 2.1: placement with a region for the NCO and demodulators
     - chirripo_pae
     - placed, flow estimate
     - -0.001
     - -0.001
     -
     -
     -
     - 388,846
     - release_2_1.rst
   * - top, 2.1: placement with release 2.0's regions
     - chirripo_pae
     - placed, flow estimate
     - +0.733
     - 0
     -
     -
     -
     - 387,440
     - release_2_1.rst
   * - top, 2.1: routed
     - chirripo_pae
     - routed, whole sign-off (88.879 mW)
     - +0.935
     - 0
     - +0.087
     - 0
     - 0
     - 416,838
     - release_2_1.rst
   * - both levels flat, 2.1
     - block
     - routed, flat timing
     - +0.934
     - 0
     - +0.085
     -
     -
     -
     - release_2_1.rst
   * - partition, 3.0 trial at 7.8125 ns
     - pae_quad
     - routed, sign-off timing
     - +0.500
     - 0
     - +0.047
     - 0
     -
     -
     - release_3_0.rst
   * - top, 3.0 trial at 7.8125 ns
     - chirripo_pae
     - routed, sign-off timing
     - +0.556
     - 0
     - +0.118
     - 0
     -
     -
     - release_3_0.rst
   * - top, 3.0: ECO at a 0.5 ns setup margin
     - chirripo_pae
     - ECO stage failed (18 misses left in its extraction)
     - +0.481 (ECO's extraction)
     - 0
     -
     -
     -
     -
     - release_3_0.rst
   * - partition, 3.0: routed at 7.8125 ns
     - pae_quad
     - routed, whole sign-off (19.763 mW; 17.787 mW at 8.68 ns)
     - +0.500
     - 0
     - +0.082
     - 0
     - 0
     - 214,457
     - release_3_0.rst
   * - top, 3.0: routed at 7.8125 ns
     - chirripo_pae
     - routed, whole sign-off (99.491 mW)
     - +0.527
     - 0
     - +0.117
     - 6 tracks over the adjusted capacity, all with free tracks
     - 0
     - 425,758
     - release_3_0.rst
   * - both levels flat, 3.0
     - block
     - routed, flat timing (8.68 ns: +1.367)
     - +0.500
     - 0
     - +0.082
     -
     -
     -
     - release_3_0.rst
   * - derivative partition, 4.0 trial 1 (data pins driven in every cycle)
     - pae_quad
     - routed, sign-off
     - +0.876
     - 0
     - +0.086
     - 0
     - 0
     - 233,159
     - release_4_0.rst
   * - derivative partition, 4.0: data pins held outside the capture
     - pae_quad
     - routed, sign-off
     - +0.802
     - 0
     - +0.062
     - 0
     - 0
     - 232,387
     - release_4_0.rst
   * - derivative top, 4.0: setup repair on the placed database (first layout of record)
     - chirripo_pae
     - placed (ideal clock, flow's estimate)
     - +0.550
     - 0
     -
     -
     -
     -
     - release_4_0.rst
   * - derivative top, 4.0: first routed layout of record at 7.8125 ns
     - chirripo_pae
     - routed, sign-off
     - +0.678
     - 0
     - +0.097
     - 72 tracks over the adjusted capacity on 43 edges
     - 0
     - 424,729
     - release_4_0.rst
   * - derivative top, 4.0: west pins in the base's order, strip lanes, the
       placer's aim, strap pitch 78 um, two-cut rail vias
     - chirripo_pae
     - global route, then routed, sign-off
     - +0.618 placed (ideal clock); +0.776 sign-off
     - 0
     - +0.100
     - none on any pass
     - 0
     - 428,739
     - release_4_0.rst (trial 5)
   * - base partition, 4.1: antenna repair at a 10% margin (7 jumpers)
     - pae_quad
     - routed, sign-off
     - +0.500
     - 0
     - +0.082
     - none on any pass
     - 0
     - 214,460
     - release_4_1.rst
   * - base top, 4.1: 3.0's placement and tree, Metal2 0.5 in the routing
       stage, antenna repair at a 10% margin (40 jumpers)
     - chirripo_pae
     - global route, then routed, sign-off
     - +0.528
     - 0
     - +0.113
     - none on any pass (3.0: 4 tracks on 3 edges in the last)
     - 0
     - 425,590
     - release_4_1.rst
   * - derivative partition, 4.1: Metal2 0.6 in the routing stage, antenna
       repair at a 10% margin (5 jumpers)
     - pae_quad
     - global route, then routed, sign-off
     - +0.794
     - 0
     - +0.041
     - none on any pass (4.0: 1 track on 1 edge in the last)
     - 0
     - 232,360
     - release_4_1.rst
   * - derivative top, 4.1: 4.0's placement and tree, antenna repair at a
       10% margin (37 jumpers)
     - chirripo_pae
     - global route, then routed, sign-off
     - +0.768
     - 0
     - +0.092
     - none on any pass
     - 0
     - 428,750
     - release_4_1.rst
   * - both tops, 4.1 trial: placed again on the partitions' new views
     - chirripo_pae
     - routed (flow's report)
     - not signed off
     -
     -
     - derivative: 1 track on 1 edge in the last pass
     -
     -
     - release_4_1.rst (What stays fixed)
   * - derivative top, 4.1 trials: rail vias three and four cuts wide at
       the floorplan (new placement and tree); not kept
     - chirripo_pae
     - routed, sign-off checks placement, slack, routing, antenna, clocks,
       power, ir
     - +0.860 and +0.811
     - 0
     - +0.114 and +0.126
     - none on the last pass
     - deck not run
     - 425,010 and 427,080
     - release_4_1.rst (Wider rail vias)
   * - derivative top, 4.1 trial: the grid drawn again with four-cut rail
       vias before global routing, on 4.0's placement and tree; IR 0.175%;
       not kept
     - chirripo_pae
     - routed, the same sign-off checks
     - +0.765
     - 0
     - +0.117
     - none on the last pass
     - deck not run
     - 429,070
     - release_4_1.rst (Wider rail vias)

``mutant_read_enable.rst`` records the read-enable mutant that no port test
can see, ``handoff_readback.rst`` the read-back of the hand-off set, and
``antenna_strict.rst`` the stricter antenna analysis of the top, retired in
release 4.1.
``clean_rebuild.rst`` records ``make signoff`` from a clean checkout of the
first signed-off layouts, and ``release_1_0.rst``, ``release_1_1.rst``,
``release_1_2.rst``, ``release_2_0.rst``, ``release_2_1.rst``, ``release_3_0.rst``, ``release_4_0.rst`` and ``release_4_1.rst`` the release runs from a clean clone of each release
candidate, with ``signoff run
--release`` on both levels and the hand-off set; ``release_4_0.rst`` also
holds the derivative with 256x48 memories, its trials and its comparison
with the base. ``top_placed_timing.rst``
records the attempts on the top's placed timing, and ``library_record.txt`` is
an excerpt of the library record of release 1.1. ``signoff_4_1.txt`` and
``drc_extra_4_1.txt`` are excerpts of the eight ``signoff run --release``
runs and of ``make drc-extra`` in the clean-clone release run of release
4.1. ``power_2_0.rst``,
``power_2_1.rst``, ``power_3_0.rst`` and ``power_4_0_w48.rst`` (the derivative)
are power breakdowns generated from each release's sign-off
runs by scripts/power_breakdown.py. ``speed_2_1.rst``, ``speed_3_0_trial.rst``,
``speed_3_0.rst`` and ``speed_4_0_w48.rst`` (the derivative) give the worst
setup path of every path class at 8.68 and 7.8125 ns, generated by
scripts/speed_classes.py.
``signoff.csv`` holds the figures of the last recorded sign-off run of each
level and rate, which the sign-off command's record check compares against.
