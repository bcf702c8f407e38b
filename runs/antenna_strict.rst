Stricter antenna analysis of the top
====================================

Retired in release 4.1: it built a changed copy of the kit's deck to judge a
rule that the sign-off's antenna check already judges; the router now keeps
every net 10% below its antenna limits (runs/release_4_1.rst). This page
and the script's runs below are kept as history; the script is in the
commits of releases 1.0 to 4.0.

The sign-off command runs the kit's antenna deck, which takes a net as
protected once any diffusion joins it, at whatever metal that happens. A gate
whose driver or diode joins only through a higher metal therefore passes with
the diode limit of 20,000. ``scripts/antenna_strict.py`` builds a stricter
copy of the kit's deck at run time, in which each metal counts until a
diffusion of more than 0.16 um2 has joined the gate at that metal or below,
and every gate is held to the cumulative limits for a gate without a diode,
200 for metal and 20 for vias. The copy also lists every ratio from half of
each limit up, so that the worst ratios show when nothing fails. The script reads the report database, counts the
items per rule, groups the gates of one input, names the cell input and its
net from the DEFs of both levels, and fails on any ratio over the limit, on a
report that it cannot read and on a run that does not end within the time-out.

Run
---

``make checks-antenna`` ran on copies of the signed-off top layout (the
merged GDS with the four partitions and 17 SRAMs, the top's final DEF and the
partition's final DEF). The deck took 21.9 minutes on one core and 3.1 GB.
Naming the nets of the 20 worst inputs took another 20 seconds. A first run,
whose copy listed only ratios of 200 and more, reported no item at all, which
is why the copy now lists from half the limit.

::

   rule Ant.b_Metal2        174 listed      0 over the limit
   rule Ant.b_Metal3        350 listed      0 over the limit
   rule Ant.b_Metal4       1363 listed      0 over the limit
   rule Ant.b_Metal5       1461 listed      0 over the limit
   rule Ant.b_TopMetal1    1461 listed      0 over the limit
   rule Ant.b_TopMetal2    1461 listed      0 over the limit
   near metal ratio 199.7 (limit 200) gates 2 at (346.19, 2572.36) from Metal4 layers m1 1.0 m2 0.9 m3 31.9 m4 165.9
     net net3425: gate g_port\[3\].u_port.port_i\[28\]$_DFF_P_ D (sg13g2_sdfrbpq_1), 2 pins, diodes none, routed um Metal2 605 Metal3 117 Metal4 348 Metal5 5
   PASS antenna_strict: 670 gate inputs listed, none over the limit, 0 over the kit's rule, worst metal ratio 199.7

No via ratio reached 10, and the poly, contact and diode rules reported
nothing. Of the 670 inputs at 100 or more, 503 are on the top's own nets,
102 on the block's input ports, one behind a pin of the reference SRAM, 9
inside a partition on a port net, 54 inside every partition on its own nets
and one inside every SRAM.

.. list-table::
   :header-rows: 1

   * - ratio
     - gate input
     - net
     - cause
   * - 199.7
     - ``g_port[3].u_port.port_i[28]`` D
     - ``net3425``
     - 166 of the ratio is Metal4, which joins the input buffer only through
       Metal5
   * - 199.5
     - ``rebuffer4929`` A
     - ``u_meas.u_nco.quadrant[1]``
     - 196 on Metal4, joined to the register only through Metal5
   * - 199.0
     - ``input3719`` A
     - port ``smp_q[91]``
     - 105 um of Metal3 from the pin, with no diffusion on the net
   * - 198.2
     - ``_33046_`` B
     - ``u_meas.u_read_chain.south_addr[9]``
     - 196 um of Metal2 before the net joins its register through Metal3
   * - 196.3
     - ``_26447_`` A2 in every partition
     - ``net2302`` of ``pae_quad``
     - Metal3 and Metal4 inside the partition
   * - 182.9
     - ``u_quad3/input1881`` A
     - port ``smp_q[42]`` of ``u_quad3``, ``g_port[3].u_port.port_q[42]`` at
       the top
     - Metal3 and Metal4 of the top's route, whose diode joins through Metal5
       from 210 um away
   * - 122.0
     - inside every SRAM
     - the macro's own
     - Metal2 inside the kit's SRAM layout

The ratios crowd just under 200 because the router repairs antennas against
the same cumulative rule, with jumpers and diodes, and stops once a net is
under it. The partition's abstract carries the antenna figures of every pin
(gate area and partial metal area), so the router also judged the nets across
the partition edges. The strict deck and the router agree: no input is over
200.

The diodes that the top adds beside the partitions sit at their pins, but
for 67 input pins of ``u_quad3`` beside the reference SRAM, where the strip
between SRAM and partition is too narrow for rows. Their diodes were
legalized into the row below the SRAM, 26 to 202 um from their spots. The
worst partition-edge ratio (182.9 above) is on one of these nets, whose diode
joins it only through Metal5.

Final layout
------------

The same check on the top of runs/signoff_final.rst, the layout of this
release, gave no input over 200 either:

::

   rule Ant.b_Metal2        190 listed      0 over the limit
   rule Ant.b_Metal3        354 listed      0 over the limit
   rule Ant.b_Metal4       1107 listed      0 over the limit
   rule Ant.b_Metal5       1255 listed      0 over the limit
   near metal ratio 199.5 (limit 200) gates 2 at (141.25, 1631.15) from Metal3
     net smp_q[114]: gate input3553 A (sg13g2_buf_1), 2 pins, diodes none, routed um Metal3 141 Metal4 49
   near metal ratio 198.4 (limit 200) gates 2 at (441.24, 2723.56) from Metal4
     net net8414: gate g_port\[3\].u_port.port_q\[44\]$_DFF_P_ D (sg13g2_sdfrbpq_1), routed um Metal4 222 Metal5 1463
   PASS antenna_strict: 583 gate inputs listed, none over the limit, 0 over the kit's rule, worst metal ratio 199.5

The worst input is again an input buffer behind a block port, with 141 um of
Metal3 and no diffusion on the net.

Diodes beside the reference SRAM
--------------------------------

Nothing was over the limit, so no net needed a fix. The 67 diodes of
``u_quad3``'s inputs beside the reference SRAM looked useless where they were
legalized, so a trial changed ``flow/scripts/chirripo_pae_antenna.tcl`` to add
a partition input's diode only where a row lies within 3 um of its spot. The
top was routed again (1,325 diodes instead of 1,392) and the whole sign-off
failed on one net:

::

   FAIL  antenna      0 of 1 items passed
     fail nets: 1 nets break an antenna rule: g_staging[3].u_staging.g_channel[3].sin_held[7]
     on Metal4 at u_quad3/coef_sin[49] (ratio 205.61, at most 200.00)

``coef_sin[49]`` sits 701 um up the west edge of ``u_quad3``, beside the
SRAM, so its displaced diode did protect the net, which the router's own
repair left over the limit once the diode was gone. The change was reverted,
and the top's layout is again the signed-off one. The script's opening
comment now says why those diodes stay.

Check on a bad input
--------------------

``make checks-antenna-bad`` builds a small layout of four kit inverters whose
inputs carry Metal2 wire, runs the same deck copy on it and passes only when
the check fails on the two unprotected ones. It also runs the check with a
time-out of 0.001 minutes and passes only when the check fails for that
reason. It takes about 10 seconds. The kit's own deck was run on the same
layout for comparison.

.. list-table::
   :header-rows: 1

   * - layout
     - kit's deck
     - stricter copy
   * - inverter, 480 um of Metal2, no diode
     - fails
     - fails, 397.6
   * - the same, diode joined on Metal2
     - passes
     - passes
   * - the same, diode joined only through Metal3
     - passes
     - fails, 397.6
   * - inverter, 40 um of Metal2, no diode
     - passes
     - passes
   * - signed-off top
     - passes (sign-off ``antenna``)
     - passes, worst 199.7
   * - release 2.1's top, in its release run
     - passes (sign-off ``antenna``)
     - passes: 402 inputs listed, worst 195.9

Not checked
-----------

The partition's own layout was judged only inside the top, where every
partition-internal item appears once for all four copies. The block's input
ports reach 199.0 with no diffusion on their nets, so any wire that chip
integration adds to them must bring its own diode (doc/integration.rst).
