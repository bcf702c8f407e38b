Release 1.2
===========

Release 1.2 adds STATE bit 1 (``refused``) to the top as a metal-only change
of release 1.1. The RTL and testbench change is eco/release_1_2.patch, which
make applies to a copy of release 1.1's sources. The top's layout is release
1.1's final layout, rebuilt from its commit, with nine spare cells wired in
Metal1 to Metal3. The partition is release 1.1's, byte for byte.

Base rebuild
------------

``make base-1.1`` extracts commit cf116a6 into build/base_1_1/tree and runs
its own make there, with none of this tree's flags, for the partition's flow
and views and the top's flow to its final layout. It took 4 minutes in the
clean clone below.
``make base-1.1-identity`` compares the result with the checksums of release
1.1's layouts in flow/base_1_1.sha256 (GDS files with their date records set
to zero), and this tree's partition with the same list::

   same build/base_1_1/tree/build/pae_quad/pae_quad_final.def
   same build/base_1_1/tree/build/pae_quad/pae_quad.gds
   same build/base_1_1/tree/build/pae_quad/pae_quad.lef
   same build/base_1_1/tree/build/pae_quad/pae_quad_slow.lib
   same build/base_1_1/tree/build/pae_quad/pae_quad_typ.lib
   same build/base_1_1/tree/build/pae_quad/pae_quad_fast.lib
   same build/base_1_1/tree/build/chirripo_pae/chirripo_pae_final.def
   same build/base_1_1/tree/build/chirripo_pae/chirripo_pae.gds
   PASS layout identity
   same build/pae_quad/pae_quad_final.def
   same build/pae_quad/pae_quad.gds
   same build/pae_quad/pae_quad.lef
   same build/pae_quad/pae_quad_slow.lib
   same build/pae_quad/pae_quad_typ.lib
   same build/pae_quad/pae_quad_fast.lib
   PASS layout identity

``make release-checks-bad`` saw the comparison fail on a partition view with
one character changed.

Patch
-----

``make chirripo_pae-release-compare`` compares the registers and fan-in cones
of the new RTL's netlist with release 1.1's. One register is new, and one
register's cone gains it as a source::

   registers: 3236 old, 3237 new
   added register u_regfile.refused
   changed cone u_status.reply_payload[1]/D
       source added u_regfile.refused/Q

Four more cones, in the measurement engine, whose RTL did not change, each
lose a source, because synthesis simplified them differently this time. The
sign-off's ``equiv`` check proves the patched layout, which keeps release
1.1's gates there, equal to the new netlist register by register, these four
included.

The patch is the list in flow/chirripo_pae_patch.tcl: 31 pins, 9 new nets,
26 nets touched. doc/plan.rst (Spare cells, Release 1.2 change) gives the
spares and their functions. The register is ``spare_36_sdfrbp``; its clock
joins ``clknet_4_0__f_smp_clk`` through ``spare_10_buf`` and
``spare_36_buf_4``; it is spliced between ``u_cmd_decoder.refuse_strobe`` and
``u_cmd_decoder.write_address[3]``, with ``SCE`` on ``refuse_strobe``'s
scan-enable net ``net34414``. The ties of islands 36, 10 and 08 lose the
inputs that the patch takes, and ``spare_36_low_2`` is left with none.

The patch stage (``make chirripo_pae-release``) reads release 1.1's final
top database, rewires the list's pins, keeps every wire, and has the router
extend the nets that gained a pin and trim those that lost one, with every
touched net and every net without wire above Metal3 held to Metal2 and
Metal3. It took 9 seconds::

   patch: 31 pins rewired, 9 nets created, 26 nets touched
   patch: tie net spare_36_low_2 has no load left
   patch: 20057 nets held to Metal2-Metal3, touched nets left free: 0
   patch: 26 nets rerouted, 26 touched

The 26 nets rerouted are the 25 touched nets that have wires (the tie net
``spare_36_low_2`` has none left) and one untouched neighbour, ``net2298``,
which the router moved within Metal1 to Metal3. The sign-off's ``frozen``
check counts 27 nets rerouted. The touched nets are the decoder's D nets
``_17331_``, ``_17343_`` and ``_17427_``, ``u_cmd_decoder.refuse_strobe``,
``u_reset_pipe.rst_pipe[0]``, the scan-enable net ``net34414``,
``clknet_4_0__f_smp_clk``, the read path's ``_01968_``, ``_02082_`` and
``_02085_``, six tie nets of islands 08, 10 and 36, and the nine new nets
``u_regfile.*``.

The spare check on the patched layout (``make chirripo_pae-release-checks``)
found every listed pin on its net, every other spare input on its tie, and
every register with a spare of each kind within 150 um when the used ones
are counted; over the unused ones alone some registers lost a kind::

   used: 9 spares by the patch, spare_36_nor2 spare_36_a21o spare_36_mux2 spare_10_buf spare_36_buf_4 spare_36_sdfrbp spare_08_mux2 spare_08_nand2 spare_08_a21o
   unused: 537 spares
     inv       42 unused, 0 registers lost one within 150 um, worst 142.0 um to an unused one
     nand2     41 unused, 19 registers lost one within 150 um, worst 177.2 um to an unused one
     nor2      41 unused, 9 registers lost one within 150 um, worst 160.4 um to an unused one
     a21o      40 unused, 26 registers lost one within 150 um, worst 176.7 um to an unused one
     mux2      40 unused, 26 registers lost one within 150 um, worst 175.7 um to an unused one
     xor2      42 unused, 0 registers lost one within 150 um, worst 140.9 um to an unused one
     buf       41 unused, 22 registers lost one within 150 um, worst 184.8 um to an unused one
     buf_4     41 unused, 3 registers lost one within 150 um, worst 156.0 um to an unused one
     sdfrbp    41 unused, 5 registers lost one within 150 um, worst 159.9 um to an unused one

With the first input of a used spare put back on its tie, the check failed
(``make chirripo_pae-release-checks-faults``)::

   planted fault reported: spare_36_nor2/A is on spare_36_low_0, the patch puts it on _17427_

Masks
-----

``scripts/mask_diff.py`` compares the routed statements of every net in 1.1's
and 1.2's final DEF, and requires every other section to be equal::

   nets: 26211 at the start, 26220 at the end, 9 added, 0 removed
   mask Metal1     differs: 27 nets
   mask Via1       differs: 27 nets
   mask Metal2     differs: 27 nets
   mask Via2       differs: 25 nets
   mask Metal3     differs: 25 nets
   mask Via3       same
   mask Metal4     same
   mask Via4       same
   mask Metal5     same
   mask TopVia1    same
   mask TopMetal1  same
   mask TopVia2    same
   mask TopMetal2  same
   masks changed: Metal1 Via1 Metal2 Via2 Metal3

Each of the five had to change. The spares' pins and the ties are on Metal1,
and cutting a tie removes its Metal1 wire; every new pin is reached through
Via1. Metal2 carries the vertical runs and Metal3 the horizontal ones, the
longest being the register's output to island 08, 550 um north, and Via2
joins them. A patch on Metal2 alone cannot turn a corner. The sign-off's
``frozen`` check holds the other eight masks to release 1.1's.

Six trials led there, all on release 1.1's base; the last row is the
release.

.. list-table::
   :header-rows: 1

   * - trial
     - spares and taps
     - routing
     - masks changed
     - setup at slow, patch stage (ns)
   * - 1
     - islands 36 and 08; the registered strobes ``start_trigger``,
       ``start_apply`` and ``refuse_strobe``; clock from
       ``clknet_6_4__f_smp_clk``; read path at ``_02086_``
     - wires of every touched net removed and routed anew
     - Metal1 to Metal5, Via1 to Via4 (9)
     - +1.348
   * - 2
     - as 1
     - wires kept; touched nets held to Metal2 and Metal3, which has the
       router route anew each net with wire above Metal3
     - 9
     - +1.348
   * - 3
     - as 1
     - wires kept; only the new nets held; then also Metal4 and Metal5 taken
       out of the global router's capacity
     - 9 (the branches of six touched nets went up to Metal4 and Metal5)
     - +1.348
   * - 4
     - islands 10 and 08, taps only on nets without wire above Metal3: the
       decoder's D nets, ``clknet_4_0__f_smp_clk``, the read path at
       ``_02085_``
     - wires kept; touched nets held
     - 7 (one untouched neighbour moved to Metal4)
     - +0.488
   * - 5
     - as 4
     - wires kept; every net without wire above Metal3 held
     - Metal1 to Metal3, Via1 and Via2 (5)
     - +0.585; the register, 185 um above the core edge, failed the south
       region check
   * - 6
     - as 4
     - as 5, with the wires of the nets that lost a pin removed
     - 7 (a neighbour moved to Metal4)
     - +0.573
   * - release
     - islands 36, 10 and 08, as 5 but the register and its gates beside the
       decoder
     - as 5
     - 5; one untouched net moved, within Metal1 to Metal3
     - +1.133

Sign-off
--------

Both levels were signed off on these layouts before the release run: the
partition with a whole run (SIGNOFF PASS, 30 checks), the top with a whole
run and ``--record`` (SIGNOFF PASS, 31 checks, ``record`` not applicable
while it records). The top's ``frozen`` check compared the final DEF with
release 1.1's and passed all twelve items: base layers, pins, outline, ports
and the eight masks Via3 to TopMetal2. Its goals hold the patch to no cell
added, removed, moved or resized::

   PASS  frozen       12 of 12 items passed, 334 s
   PASS  equiv        6 of 6 items passed, 66 s
   PASS  rtl          7 of 7 items passed, 812 s
   PASS  goals        7 of 7 items passed, 0 s

Its report gives ``cells_added``, ``cells_removed``, ``cells_moved`` and
``cells_resized`` at 0 and ``nets_rerouted`` at 27.

``equiv`` proves the patched layout's netlist equal to the new RTL's
synthesized netlist, and ``rtl`` to the new RTL, with 201 of 11,035 compare
points (the channel demodulator's products) resting on random cycles, as in
release 1.1. The top's bench (twelve runs), coverage (100% of 910 lines and
557 branches) and mutants (30 of 30, 19 of 20 in control) ran on the patched
copy of the RTL and testbench.

1.1 beside 1.2
--------------

Figures of 1.1 are from runs/release_1_1.rst, those of 1.2 from the sign-off
runs above and ``make checks`` on the same layouts. The partition's figures
are unchanged, since its layout is.

.. list-table::
   :header-rows: 1

   * - figure
     - chirripo_pae 1.1
     - chirripo_pae 1.2
     - flat 1.1
     - flat 1.2
   * - setup WNS, func, slow / typical / fast (ns)
     - +1.373 / +2.554 / +3.078
     - +1.065 / +2.201 / +2.878
     - +0.914 / +2.542 / +3.070
     - +0.914 / - / +2.870
   * - hold WNS, func, slow / typical / fast (ns)
     - +0.319 / +0.172 / +0.072
     - +0.340 / +0.159 / +0.072
     - +0.315 / +0.161 / +0.082
     - +0.315 / - / +0.082
   * - setup WNS, shift, slow / typical / fast (ns)
     - +18.436 / +18.927 / +19.203
     - +18.436 / +18.927 / +19.203
     - +18.361 / - / +19.176
     - +18.361 / - / +19.176
   * - insertion, slow / fast (ns)
     -
     -
     - 1.793 / 0.797
     - 1.793 / 0.797
   * - skew, slow / fast (ns)
     - 0.276 / 0.121 (top's registers)
     - 0.302 / 0.124 (top's registers)
     - 0.345 / 0.167
     - 0.345 / 0.167
   * - partition pin latency against the budget, slow / fast (ns)
     -
     -
     - within 0.005 / 0.005
     - within 0.005 / 0.005
   * - hold buffers, share of standard-cell area
     - 2.50%
     - 2.50%
     -
     -
   * - cells routed, without fill
     - 27,040 (546 spares)
     - 27,040 (546 spares, 9 in use)
     - 96,220
     - 96,220
   * - power on the workload, typical (mW)
     - 107.6 (estimate)
     - 107.6 (estimate)
     -
     -
   * - static IR drop
     - 0.090%
     - 0.090%
     -
     -
   * - scan chains, flops
     -
     -
     - 991 to 993
     - 991 to 994 (chain 0 spliced)

The top lost 0.31 ns of setup at slow to the refused register's input path:
the command port's 4.3 ns input delay, the decoder, and the register's three
gates. Flat setup is unchanged, since its worst path lies inside the
partitions. Fast hold is unchanged at both levels and flat (+0.082 ns, over
the 0.03 ns margin). The new clock branch adds load to the net that feeds the
register file's clock gates: the top's latest register arrival at slow moved
from 1.686 to 1.711 ns and its own register skew from 0.276 to 0.302 ns
(the clock reports of ``make base-1.1`` and ``make chirripo_pae-release``),
and the flat figure is unchanged.
The scan shift simulation flushed all eight chains through the netlists
(``make checks-scan``), chain 0 with the spliced register.

The stricter antenna deck (``make checks-antenna``) on the patched top listed
446 gate inputs, none over the limit of 200 and none over the kit's rule,
with a worst metal ratio of 199.8, as in release 1.1; it took 26 minutes on
one core::

   PASS antenna_strict: 446 gate inputs listed, none over the limit, 0 over the kit's rule, worst metal ratio 199.8

The refused register
--------------------

The register's clock joins ``clknet_4_0__f_smp_clk`` through
``spare_10_buf`` and ``spare_36_buf_4``; it is spliced into chain 0 between
``u_cmd_decoder.refuse_strobe`` and ``u_cmd_decoder.write_address[3]``.
``make chirripo_pae-release-timing`` times its connections flat, with both
levels' netlists and the sign-off's parasitics, one mode and corner a
session (excerpt, ns)::

   endpoint func slow setup 1.035 spare_36_sdfrbp/D
   endpoint func fast hold 0.285 spare_36_sdfrbp/D
   endpoint func fast hold 0.254 spare_36_sdfrbp/SCD
   endpoint func fast hold 0.203 u_cmd_decoder.write_address[3]$_DFFE_PP_/SCD
   endpoint func fast hold 0.291 u_status.reply_payload[1]$_DFFE_PP_/D
   endpoint shift fast hold 0.285 spare_36_sdfrbp/D
   endpoint shift fast hold 0.254 spare_36_sdfrbp/SCD
   endpoint shift fast hold 0.203 u_cmd_decoder.write_address[3]$_DFFE_PP_/SCD
   endpoint shift fast hold 0.291 u_status.reply_payload[1]$_DFFE_PP_/D

Both scan connections, into the register from ``refuse_strobe`` and out of
it to ``write_address[3]``, hold by at least 0.203 ns at fast in both modes.

The register changes at the edge that takes the header, from the decoder's
D nets, rather than one edge later from the registered strobes
``start_trigger``, ``start_apply`` and ``refuse_strobe``. The ports cannot
tell the two apart, since no read can be taken at either edge. The strobes
of trials 1 to 3 ran on Metal4 and Metal5, and every tap on them changed
those masks; the D nets have no wire above Metal3. The RTL therefore takes
the decoder's refusal decode as an output, ``command_refused``, beside
``command_accept``.

Release run from a clean clone
------------------------------

Commit de2a820, the release candidate, was cloned beside the folder that
holds the locked limits and built with an empty ``HOME`` and an empty build
folder: ``make signoff``, then ``make handoff``, ``make handoff-readback``,
``make doc-pins-check`` and ``make handoff-bad``. Every step exited 0, in 38
minutes::

   SIGNOFF PASS pae_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS chirripo_pae: 32 passed; not applicable: rebuilt, faults
   PASS flat_timing func slow
   PASS flat_timing func fast
   PASS flat_timing shift slow
   PASS flat_timing shift fast
   PASS hold_buffers pae_quad
   PASS hold_buffers chirripo_pae
   PASS utilization
   PASS scan_shift
   PASS reset_xcheck
   PASS reset_xcheck
   libraries of record: revision 0.1.4, 42 steps, 181 reads
   PASS antenna_strict: 446 gate inputs listed, none over the limit, 0 over the kit's rule, worst metal ratio 199.8

Both levels passed ``--release`` with the lock compared, and the top passed
``frozen``, ``equiv``, ``rtl``, ``levels``, ``goals`` and ``record``. The
rebuild of release 1.1 and this tree's partition matched 1.1's checksums,
every check of the patched top passed and failed on its planted fault, and
``make chirripo_pae-release-timing`` gave the figures of the refused register
above. The clone's final DEFs of both levels equal the working tree's byte
for byte, and its top GDS equals it with the dates set to zero.

The read-back of the rebuilt hand-off set gives the top's sign-off within
1 ps at every mode and corner::

   slack (ns)                       read-back  sign-off              flat      read-back less
   mode  corner check            WNS      TNS       WNS      WNS      TNS  sign-off      flat
   func  slow   setup         +1.065   +0.000    +1.065   +0.914   +0.000    +0.000    +0.151
   func  slow   hold          +0.341   +0.000    +0.340   +0.315   +0.000    +0.001    +0.026
   func  fast   setup         +2.878   +0.000    +2.878   +2.870   +0.000    +0.000    +0.008
   func  fast   hold          +0.073   +0.000    +0.072   +0.082   +0.000    +0.001    -0.009
   shift slow   setup        +18.436   +0.000   +18.436  +18.361   +0.000    +0.000    +0.075
   shift slow   hold          +0.341   +0.000    +0.340   +0.315   +0.000    +0.001    +0.026
   shift fast   setup        +19.203   +0.000   +19.203  +19.176   +0.000    -0.000    +0.027
   shift fast   hold          +0.073   +0.000    +0.072   +0.082   +0.000    +0.001    -0.009

A first clean-clone run, of commit 3d67c75, passed both sign-offs and every
other step, but ``make signoff`` exited 2 on its library record: the
partition's clock report, which the top's clock-tree stage used to build,
had not run, because release 1.2's top takes no clock-tree stage in this
tree. Commit de2a820 builds the report in ``make signoff``.

