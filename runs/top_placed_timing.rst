The top's timing at placement
=============================

At placement, with ideal clocks and before the tree, the top read -1.142 ns at
slow in release 1.0, against a target of about 5% of the period (-0.43 ns).
The worst path ran from the read chain's last return stage
(``u_meas.u_read_chain.return_word``) into the demodulator's multipliers
through five rebuffer and two fanout cells, about 2.8 ns of them.

Cause
-----

Global placement treats each spine region as a fence: a cell of no region is
kept out of all of them. The last return stage sat in the region of
``u_quad3``, while its only loads, the multipliers, sat in the north region.
The buffers that timing-driven placement added on those nets belonged to
neither, so the placer put them in the few free rows between regions, at the
foot of the north region (y = 1,580 to 1,655 um) or in the 4 um strip beside
the partitions. 1,213 cells belonged to no region after global placement,
among them logic that served two regions and the port buffers, which the
stock flow adds after the regions are made. The regions are removed before
the resize step, but the cells stay where the placer left them.

Attempts
--------

Each run is the top's place stage with the 1.1 libraries, judged by
``flow/scripts/chirripo_pae_report.tcl`` (slow corner, ideal clocks). The
first four rows were run before the spare cells went in; the last is the
flow of commit bd05610.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - cells
     - worst path
   * - release 1.0
     - -1.142
     - -17.411
     - -0.517
     - 23,598
     - ``return_word[72]``, rebuffers, ``product_ic[22]``
   * - 1.1 libraries, unchanged flow
     - -0.931
     - -10.060
     - -0.544
     - 23,648
     - ``return_word[95]``, two inverters at y = 1,580 um, ``product_qs[22]``
   * - last return stage in the north region
     - -0.338
     - -0.409
     - -0.554
     - 23,578
     - ``u_cmd_decoder.read_address[0]``, a rebuffer at y = 1,111 um,
       ``reply_payload[7]``
   * - and ``GPL_KEEP_OVERFLOW = 0``
     - -0.183
     - -0.214
     - -0.541
     - 23,272
     - the same start, an inverter serving two regions at y = 1,123 um
   * - and cells with one source region placed with it
     - +0.404
     - 0
     - -0.539
     - 23,313
     - ``sts_ready`` through its port buffer at y = 854 um
   * - and port buffers at their pins, with spares (bd05610)
     - +0.586
     - 0
     - -0.538
     - 23,869
     - ``u_meas.u_estimate.step[3]`` into ``u_multiply.partial_low[24]``

The hold figure is the reference SRAM's data pins under ideal clocks, before
the tree and hold repair, and no attempt moved it. With two other placer seeds
the fourth row read -0.144 and +0.414 ns, and the unchanged flow -2.351 and
-1.025 ns; the -0.144 ns came from the ``sts_ready`` port buffer placed
800 um from its pin, which the last change mends. The seed runs were not
repeated with that change.

Fix
---

- ``flow/scripts/chirripo_pae_regions.tcl`` places the last return stage in
  the north region, and gives a cell whose inputs, constants aside, all come
  from one region to that region (150 cells).
- ``flow/chirripo_pae/config.mk`` sets ``GPL_KEEP_OVERFLOW = 0``, so that
  timing-driven placement keeps none of its own buffers; the resize step
  buffers those nets once the regions are gone.
- ``flow/scripts/chirripo_pae_resize_pre.tcl`` puts each port buffer at the
  core's edge beside its own pin (494 buffers), as it already did for the east
  outputs (384).

The routed top of the same flow reads +1.348 ns of setup at slow and +0.082 ns
of hold at fast in the ECO stage's report (``build/chirripo_pae/eco_report.txt``),
against +1.018 and +0.099 ns without the fix; the sign-off figures are in
runs/release_1_1.rst.

Found on the way
----------------

The exception list of the south-pin region (``SOUTH_EXCEPT``) was searched
with the register's name as the pattern, so no register matched and the
trigger and apply registers were held at the south pins in release 1.0 and in
every run above but the last, not at mid-height as the plan says. The
floorplan check had the same reversal and so passed. Both now match each
pattern against the name, and the check holds the excepted registers within
200 um of mid-height: on the placed and final top of bd05610 they sit 36 and
40 um below it.
