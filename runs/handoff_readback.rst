Read-back of the hand-off set
=============================

``make handoff`` built the set first from copies of the layouts and sign-off
outputs of runs/signoff_partition.rst and runs/signoff_top.rst, and then from
the final layouts of runs/signoff_final.rst.
The SDC of each level, mode and corner was written in the router's timer and
read back there in a fresh session, all 12 without an error, a warning or an
unmatched name. ``make handoff-readback`` then read the top as the chip would,
in OpenSTA 3.1.0 (``sta``): the top's netlist with the partition's Liberty,
the top's parasitics and the set's SDC, at slow and fast in both modes. Both
GDS files matched their abstracts (``pae_quad`` 1451.52 by 725.76 um,
``chirripo_pae`` 1935.84 by 2955.96 um, with the partition cell inside it at
the partition's size), and ``make handoff-bad`` saw the manifest, the GDS
check and the SDC check each fail on its planted fault.

Output delays against a reference pin
-------------------------------------

The first set gave every output path 0.18 to 0.20 ns less slack than the
top's sign-off at slow and 0.08 to 0.09 ns less at fast, on setup and hold
alike. The writer had turned each output delay against the reference register
into a figure with that register's early arrival for ``-max`` and its late
arrival for ``-min``, as the router's timer reads them. OpenSTA, which the
sign-off runs, reads them the other way round and removes no pessimism. The
``lo_phase[11]`` hold path at fast, with the project's own constraints, in the
router's timer and then in OpenSTA with the flow's Liberty, as the sign-off
reads it:

::

   0.002    0.691 ^ u_track_loop.coarse[13][0]$_SDFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
   0.050    0.741   clock uncertainty
  -0.053    0.688   clock reconvergence pessimism
            0.136   slack (MET)

   0.001    0.615 ^ u_regfile.g_channel[14].magnitude_held[3]$_SDFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
   0.050    0.665   clock uncertainty
   0.000    0.665   clock reconvergence pessimism
            0.174   slack (MET)

The writer now takes the reference register's late arrival for every
``-max`` delay and its early arrival for every ``-min`` delay, inputs and
outputs alike. The output paths then read within 0.008 ns of the sign-off's.

.. list-table::
   :header-rows: 1

   * - slack, OpenSTA on the set (ns)
     - first set
     - set as delivered
     - top sign-off
   * - ``lo_phase`` setup, func slow
     - +1.373
     - +1.565
     - +1.566
   * - ``lo_phase`` hold, func slow
     - +0.360
     - +0.552
     - +0.555
   * - ``lo_phase`` hold, func fast
     - +0.084
     - +0.172
     - +0.174
   * - ``out_q`` hold, func fast
     - +0.199
     - +0.287
     - +0.283
   * - ``smp_i`` hold, func fast
     - +0.050
     - +0.050
     - +0.075

Slack against sign-off and flat timing
--------------------------------------

The set as delivered, built by ``make handoff`` from the signed-off layouts of
runs/signoff_final.rst, read back by ``make handoff-readback``:

.. list-table::
   :header-rows: 1

   * - WNS, setup / hold (ns)
     - read-back, kit Liberty
     - top sign-off
     - flat timing
   * - func slow
     - +0.985 / +0.289
     - +1.261 / +0.314
     - +0.787 / +0.290
   * - func fast
     - +2.860 / +0.077
     - +2.867 / +0.099
     - +2.780 / +0.069
   * - shift slow
     - +18.364 / +0.289
     - +18.383 / +0.314
     - +18.289 / +0.290
   * - shift fast
     - +19.174 / +0.077
     - +19.190 / +0.099
     - +19.146 / +0.069

TNS is 0 everywhere. Three causes account for the differences.

The read-back, the flat timing and the views of both levels read the kit's
standard-cell Liberty (``libs.ref``, revision 0.1.4). The sign-off reads the
flow platform's copy (revision 0.1.3), whose pin capacitances and some tables
differ. On the first set, the setup path into
``u_meas.u_estimate.u_multiply.partial_low[24]`` arrived at 8.916 ns with the
kit's copy and at 8.554 ns with the flow's, and with ``STDCELL_LIB_DIR`` at the
flow's copy the read-back gave the sign-off's own figures exactly. On this
set the library takes 0.276 ns from the setup WNS at slow.

The router's timer and the sign-off pick different registers as the one
nearest the mean arrival. Both sit on the same mean, but the wider spread of
one takes about 0.02 ns from each input path and gives the outputs as much.

Flat timing counts the port delays from the mean arrival over the registers
of both levels, and reads the project's constraints in the router's timer,
whose output hold counts from the reference register's late arrival where
OpenSTA takes its early one. The first difference was 0.067 ns at fast on the
signed-off layout of runs/signoff_top.rst and is now 0.016 ns, since the
spine's registers were balanced against the partitions' (runs/spine_clock.rst).
The second stays, and makes flat timing the more pessimistic of the two on
output hold.

.. list-table::
   :header-rows: 1

   * - worst port path, func (ns)
     - read-back slow
     - sign-off slow
     - flat slow
     - read-back fast
     - sign-off fast
     - flat fast
   * - ``rst_n`` setup
     - +1.597
     - +1.791
     - +1.582
     - +3.106
     - +3.176
     - +3.084
   * - ``smp_i`` hold
     - +0.320
     - +0.355
     - +0.310
     - +0.077
     - +0.099
     - +0.073
   * - ``lo_phase`` hold
     - +0.632
     - +0.640
     - +0.453
     - +0.223
     - +0.229
     - +0.125
   * - ``out_q`` hold
     - +0.650
     - +0.646
     - +0.543
     - +0.240
     - +0.237
     - +0.166

On the first set, ``lo_phase`` hold at fast read +0.172 in the read-back,
+0.174 in the sign-off and +0.007 in flat timing. ``make handoff-readback``
prints the whole comparison, every port bus at both corners in both modes.
The sign-off's figure for an input is that of the endpoints whose worst path
starts at the port, so ``cmd_valid`` and ``sts_ready`` have none in some rows.

Partition budget
----------------

The partition's clock source latency is the mean of the four partition pins
in flat timing at each corner: 0.73, 0.47 and 0.32 ns at slow, typical and
fast (runs/spine_clock.rst). doc/partition_budget.rst sets every port group
against its flat slack on this layout. The partition's own SDCs read back with
less setup slack than the partition's sign-off, the same library difference.

Not checked
-----------

- The typical corner of the top and every SDC of the partition were read back
  in the router's timer only, not in OpenSTA.
- The clock reports are those of ``make clock-reports`` on the same layouts.

Release 2.0
-----------

On release 2.0's layouts the read-back first came 0.016 ns (hold) to
0.019 ns (ports) from the top's sign-off at slow. The router's timer picked
``g_port[0].u_port.port_i[26]`` as the register nearest the mean arrival
(1.489 ns early, 1.696 ns late), OpenSTA picked
``g_staging[3].u_staging.g_channel[3].cos_held[9]`` (1.469 ns early,
1.713 ns late). Both lie on the same mean (1.5925 and 1.5912 ns), but the
port delays count from the early or late arrival. scripts/handoff_sdc.tcl
now takes the register and its arrivals from an OpenSTA session on the set's
netlist and parasitics (scripts/handoff_reference.tcl):

.. list-table::
   :header-rows: 1

   * - read-back less sign-off (ns)
     - slow, setup / hold
     - fast, setup / hold
     - worst port path
   * - first set
     - +0.000 / +0.016
     - +0.002 / +0.002
     - 0.019
   * - set as delivered
     - +0.000 / -0.001
     - -0.006 / -0.007
     - 0.007


Release 2.1
-----------

The set was rebuilt from release 2.1's layouts and read back in OpenSTA as
before. The reference register is now
``u_regfile.g_channel[12].corr_held[15]`` (1.479 ns early, 1.715 ns late at
slow), behind a clock gate of the register file.

.. list-table::
   :header-rows: 1

   * - read-back less sign-off (ns)
     - slow, setup / hold
     - fast, setup / hold
     - worst port path
   * - set as delivered
     - +0.000 / -0.010
     - +0.005 / +0.005
     - 0.010

The hold figure at slow is the largest difference, at the edge of the
10 ps allowed; the port paths of every bus are within 0.010 ns.
