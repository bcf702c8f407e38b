ECO stage on the routed database
================================

The flow had no scripted ECO after routing, so a late timing miss could only
be mended by running the clock tree and routing stages again. The ECO stage
(``flow/scripts/eco.tcl``, run by the macros of ``flow/eco.mk``) now sits
between routing and finishing. It reads ``5_route.odb`` of the base variant,
with its fill cells, and writes ``5_route.odb`` of the ``eco`` variant. The
stock finish stage then makes the metal fill, ``6_final.odb``, the DEF, the
SPEF and the merged GDS in that variant, and the level's final DEF and GDS,
which sign-off reads, are taken from there.

The stage times the functional mode at the slow and fast corners on wires
extracted in the session, with the level's Liberty views and
``::clock_tree_built`` set, so that the port budgets count from the mean clock
arrival. An endpoint under the margin (0.02 ns for setup, 0.03 ns for hold) or
a pin over a slew, capacitance or fanout limit counts as a miss. With no miss
the database is copied unchanged. Otherwise the fill cells are removed, limits
are repaired, setup by sizing alone and then with buffers, and hold last.
Legalization moves only new and resized cells, while every other cell is
locked. Nets whose pins changed or moved lose their wires, and the incremental
global route and the detailed router route them again. The stage then extracts
again and reports, for up to two rounds, and puts the fill back. It fails if a
miss, a routing violation, an unrouted net, an illegal placement or an antenna
violation remains.

Repair of real hold misses
--------------------------

To get a routed partition with real misses, the partition's clock tree and
routing stages were run again from the signed-off placed database with
``HOLD_SLACK_MARGIN = -0.1`` (the flow uses 0.15 ns), so that hold repair
stopped short of zero. Sign-off found hold misses into the SRAMs' data pins at
every corner::

    fail hold/func/fast_1p32V_m40C: -0.065599 ns (at least 0), g_channel[2].u_channel.out_q[8]$_SDFF_PP0_/Q
      to g_channel[2].u_channel.u_sram.u_macro/A_DIN[20]; 46 of 2536 endpoints miss, by 1.097 ns in all

The stage's report on that database::

            corner  setup ns    tns ns misses   hold ns    tns ns misses
    before  slow      1.120     0.000      0    -0.083    -0.672     38
    before  fast      3.815     0.000      0    -0.050    -0.742     63
    round 1: 67 cells new, sized or moved, 131 nets touched, 110 wires removed
    round 1 slow      1.120     0.000      0     0.100     0.000      0
    round 1 fast      3.815     0.000      0     0.031     0.000      0
    eco: 55 cells sized, 12 inserted, 0 removed, 0 moved, 124 nets rerouted (1 clock)
    eco: 7.0 s

Hold repair sized 55 existing buffers and delay cells, mostly to longer delay
cells (24 from ``sg13g2_dlygate4sd2_1`` to ``sg13g2_dlygate4sd3_1``), and
inserted 12 cells. No cell that the repair left alone moved. The one clock net
counted is ``clknet_leaf_4_smp_clk``, whose wire the detailed router moved
aside by 1.9 um while it routed a neighbour. The stage took 7 s and the finish
stage 22 s.

.. list-table::
   :header-rows: 1

   * - figure
     - before the stage
     - after the stage
   * - setup WNS, slow / typical / fast (ns)
     - +1.119 / +3.593 / +3.824
     - +1.119 / +3.591 / +3.824
   * - hold WNS, slow (ns)
     - -0.059 (14 endpoints)
     - +0.143
   * - hold WNS, typical (ns)
     - -0.056 (28 endpoints)
     - +0.064
   * - hold WNS, fast (ns)
     - -0.066 (46 endpoints)
     - +0.016
   * - hold WNS, slow / fast, the stage's own timing (ns)
     - -0.083 / -0.050
     - +0.100 / +0.031
   * - standard-cell area (um2)
     - 217,201
     - 217,494

The sign-off figures are from ``signoff run --only slack,electrical`` on both
databases, with configurations that differ from ``signoff/pae_quad.toml`` only
in ``[files]``. On the stage's output, ``--only
slack,electrical,clocks,placement,routing,antenna,equiv,drc,lvs`` passed every
check (9 of 9, 583 s on three cores).

The stage's own hold figure at the fast corner lay 14 to 16 ps above
sign-off's on the three databases compared (+0.031 against +0.016 here, -0.050
against -0.066 before the stage, +0.101 against +0.087 on the signed-off
partition), because the stage extracts one set of wires for both corners where
sign-off takes minimum RC at the fast corner. The hold margin of 0.03 ns
covers that. At the slow corner the stage reads hold 25 to 55 ps below
sign-off, and setup within 3 ps of it.

The signed-off partition
------------------------

On the routed partition of the signed-off build, the stage found no miss and
passed the database on::

    before  slow      1.121     0.000      0     0.268     0.000      0
    before  fast      3.811     0.000      0     0.101     0.000      0
    before  slew 0, capacitance 0, fanout 0 over the limits
    eco: no miss, the database is passed on unchanged

The stage's ``5_route.odb`` is byte for byte the input, and the finish stage
of the ``eco`` variant gave a ``6_final.odb``, DEF, netlist and SPEF equal to
those of the base variant. The two GDS files differ in their bytes, but
KLayout's layout comparison finds their content identical. The stage took 1.5
to 6 s and the finish stage 21 to 36 s, the longer times with a sign-off run on
the same cores.

The routed top level, with the partition's views, was also passed on unchanged
in 8 s. The stage read setup +1.111 ns at slow and hold +0.077 ns at fast
there, and the finish stage of the ``eco`` variant (29 s) again gave the same
final database, DEF, netlist and SPEF, and a GDS equal in content. With the
hold margin raised to 0.1 ns, as a test of the repair at that level only, the
stage mended the 20 endpoints under it with 6 cells sized and 17 inserted, and
touched none of the clock trunk's cells. That database was not signed off.

Failure and what was not checked
--------------------------------

``make pae_quad-eco-fault`` runs the stage on the routed partition with a hold
margin of 1 ns, which no endpoint meets, and no round of repair. The stage
then saves no database and stops, and the target passes only on that failure::

    eco FAIL: 4608 misses left after 0 rounds

The retry for pins that the detailed router cannot reach was never needed in
these runs and is untested. No sign-off run was made on a top level that the
stage had changed.
