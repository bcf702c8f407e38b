Sign-off of the closure layouts
===============================

The partition's layout is the one of runs/signoff_partition.rst, signed off
again against the budget's new clock source latency (0.73, 0.47 and 0.32 ns
at slow, typical and fast, measured flat). The top is the layout of
runs/spine_clock.rst: the spine's clock balanced against the partitions, the
registers of the south ports held at the south pins, hold repair at 0.15 ns,
and the ECO stage between routing and finishing. Both levels ran the whole
sign-off command with ``--record``; the verdict lines are in
runs/signoff_pae_quad.txt and runs/signoff_chirripo_pae.txt.

.. list-table::
   :header-rows: 1

   * - figure
     - pae_quad
     - chirripo_pae
   * - verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks, levels and goals included
   * - setup WNS, func, slow / typical / fast (ns)
     - +1.124 / +3.634 / +3.821
     - +1.261 / +2.379 / +2.867
   * - hold WNS, func, slow / typical / fast (ns)
     - +0.323 / +0.176 / +0.087
     - +0.314 / +0.192 / +0.099
   * - setup WNS, shift, slow (ns)
     - +9.200
     - +18.383
   * - clock latency and skew at the level's registers, slow (ns)
     - 1.554, 0.107
     - 1.466, 0.168
   * - port-register skew, clock slew at the registers
     - 0.059 ns, 51.4 ps
     - 0.062 ns, 61.9 ps
   * - static IR drop
     - 0.027% (0.32 mV)
     - 0.142% (1.70 mV)
   * - power on the workload
     - 20.0 mW
     - 106.5 mW, the partitions by their views (estimate)
   * - die area (goal)
     - 1,053,455 um2 (1,054,000)
     - 5,722,266 um2 (5,723,000)
   * - DRC, LVS
     - clean (main rules)
     - clean (main rules)
   * - sign-off run time
     - 7 min on 8 cores
     - 15.5 min on 10 cores

The top's timing reads each partition by its Liberty view. Its setup WNS at
slow rose from +0.921 to +1.261 ns, on the tracking loop's path from
``u_track_loop.job_channel[2]`` into ``u_regfile.g_channel[4].corr_held[15]``.

ECO stage
---------

The stage ran on both routed databases and found nothing to repair
(``build/LEVEL/eco_report.txt``):

::

   pae_quad        corner  setup ns    tns ns misses   hold ns    tns ns misses
   before          slow      1.121     0.000      0     0.268     0.000      0
   before          fast      3.811     0.000      0     0.101     0.000      0
   eco: no miss, the database is passed on unchanged

   chirripo_pae    corner  setup ns    tns ns misses   hold ns    tns ns misses
   before          slow      1.272     0.000      0     0.260     0.000      0
   before          fast      2.839     0.000      0     0.097     0.000      0
   eco: no miss, the database is passed on unchanged

The partition's final DEF through the stage is identical, byte for byte, to
the one signed off before it existed.

Own checks
----------

``make checks`` on the same layouts, with the sign-off runs' netlists and
parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - func slow
     - func fast
     - shift slow
     - shift fast
     - limit
   * - flat setup WNS (ns)
     - +0.787
     - +2.780
     - +18.289
     - +19.146
     - 0
   * - flat hold WNS (ns)
     - +0.290
     - +0.069
     - +0.290
     - +0.069
     - +0.03 (the plan's margin)
   * - insertion, 7,956 flop and SRAM clock pins (ns)
     - 1.662
     - 0.764
     - 1.662
     - 0.764
     - 5.1
   * - flat skew (ns)
     - 0.399
     - 0.206
     - 0.399
     - 0.206
     - 0.7
   * - partition pin latency less budget (ns)
     - -0.011 to +0.006
     - -0.008 to +0.010
     - the same
     - the same
     - 0.15
   * - top port registers about their mean (ns)
     - 0.062
     - 0.046
     - the same
     - the same
     - 0.50

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - hold buffers
     - partition 508 cells, 5,421 um2, 2.45%; top 387 cells, 3,486 um2,
       0.86% (limit 10%)
   * - utilization and channels
     - partition 52.20%; three channels of 10.08 um (limit 20 um)
   * - scan shift
     - 8 chains of 991 to 993 flops hold all 7,939 flops and shift a pattern
       from ``scan_in`` to ``scan_out``
   * - reset X-check
     - no control output unknown after reset, on the RTL and on the netlists
   * - south port registers (``make chirripo_pae-checks``)
     - 126 registers, the highest 79.38 um above the core's south edge (limit
       80 um), on the placed and the final top

Cells
-----

``make cell-counts`` (standard cells without fill; antenna diodes, clock and
repair buffers included in the routed counts):

.. list-table::
   :header-rows: 1

   * - level
     - after synthesis
     - routed
   * - ``pae_quad``, each
     - 14,448
     - 17,064
   * - ``chirripo_pae``
     - 20,512
     - 26,047
   * - block, all levels
     - 78,304
     - 94,303

The routed block holds 94,303 cells against the specification's estimate of about
82,000 placed cells. The partition lands on its estimate of 17,000; the top is
12,000 over its 14,000, because of its two full-rate demodulators
(runs/first_synthesis.rst) and the 1,392 antenna diodes beside the partition
pins.

Placement stage of the top
--------------------------

With ideal clocks, before the tree and timing repair, the placed top reads a
setup WNS of -1.142 ns (TNS -17.4 ns), against -0.77 ns on the layout of
runs/signoff_top.rst. The worst path is still the read chain's return register
``u_meas.u_read_chain.return_word[72]`` into ``u_channel_demod.product_ic``,
through a string of ``rebuffer`` inverters and buffers (0.15 to 0.18 pF each)
that timing-driven placement left, running down to y = 1,655 um at the
foot of the north region and back. Placement repair still leaves such strings.
A trial without timing-driven placement left no ``rebuffer`` cells but read
-2.636 ns, on the tracking loop's settle counter stretched between the south
and middle regions, so timing-driven placement stays. Routed, the top meets
timing with +1.261 ns.
