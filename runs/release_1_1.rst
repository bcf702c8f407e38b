Release 1.1
===========

Release 1.1 changes the base layers of both levels, ahead of any metal-only
change: every step now reads one Liberty revision, both levels carry spare
cells, and the top's placement keeps its nets inside their regions. The
partition's clock budget was measured again on the new layouts.

Runs that decided it
--------------------

.. list-table::
   :header-rows: 1

   * - run
     - what it showed
   * - partition, 1.1 libraries, no spares; ``signoff run --only timing``
     - setup +0.903 ns, hold +0.065 ns; the sign-off reads the kit's Liberty
       from ``signoff/libraries.toml`` at every corner
   * - top, 1.1 libraries, no spares, 1.0 regions; flow to the ECO stage
     - placed -0.931 ns; routed +1.018 ns setup, +0.099 ns hold in the ECO
       stage's report
   * - partition with spares; whole sign-off, ``--record``
     - SIGNOFF PASS; 22 islands, 1.93% of the standard-cell area after
       placement, every register reached
   * - top with spares and the region fixes (runs/top_placed_timing.rst);
       whole sign-off, ``--record``
     - SIGNOFF PASS; placed +0.586 ns; 42 islands
   * - ``make checks`` on those layouts
     - every check passed, but the partition pins' clock arrived up to
       0.133 ns after the budget at slow (limit 0.15); the scan shift count
       first missed the 130 spare flops, which are now listed apart
   * - budget measured again, partition signed off again with ``--record``
     - SIGNOFF PASS with the same figures; every pin within 0.005 ns of its
       budget

1.0 beside 1.1
--------------

Figures of release 1.0 are from runs/signoff_final.rst and
runs/release_1_0.rst; those of 1.1 from the ``--record`` runs of commit
bfb643f and ``make checks`` on the same layouts. Setup is the worst of the
register and port paths, hold likewise.

.. list-table::
   :header-rows: 1

   * - figure
     - pae_quad 1.0
     - pae_quad 1.1
     - chirripo_pae 1.0
     - chirripo_pae 1.1
     - flat 1.0
     - flat 1.1
   * - setup WNS, func, slow / typical / fast (ns)
     - +1.124 / +3.634 / +3.821
     - +0.915 / +3.682 / +3.835
     - +1.261 / +2.379 / +2.867
     - +1.373 / +2.554 / +3.078
     - +0.787 / - / +2.780
     - +0.914 / +2.542 / +3.070
   * - hold WNS, func, slow / typical / fast (ns)
     - +0.323 / +0.176 / +0.087
     - +0.315 / +0.161 / +0.082
     - +0.314 / +0.192 / +0.099
     - +0.319 / +0.172 / +0.072
     - +0.290 / - / +0.069
     - +0.315 / +0.161 / +0.082
   * - setup WNS, shift, slow / typical / fast (ns)
     - +9.200 / - / -
     - +9.189 / +9.386 / +9.506
     - +18.383 / - / -
     - +18.436 / +18.927 / +19.203
     - +18.289 / - / +19.146
     - +18.361 / - / +19.176
   * - hold WNS, shift, slow / typical / fast (ns)
     - as func
     - as func
     - as func
     - as func
     - as func
     - as func
   * - insertion, slow / fast (ns)
     -
     -
     -
     -
     - 1.662 / 0.764
     - 1.793 / 0.797
   * - skew, slow / fast (ns)
     -
     -
     -
     -
     - 0.399 / 0.206
     - 0.345 / 0.167
   * - hold buffers, share of standard-cell area
     - 2.45%
     - 2.80%
     - 0.86%
     - 2.50%
     -
     -
   * - cells routed, without fill
     - 17,064
     - 17,295 (286 spares)
     - 26,047
     - 27,040 (546 spares)
     - 94,303
     - 96,220 (1,690 spares)
   * - standard-cell area (um2)
     - 221,665
     - 226,129
     - 406,645
     - 419,841
     -
     -
   * - utilization
     - 52.20%
     - 52.63% (52.24% without spares)
     -
     -
     -
     -
   * - power on the workload, typical (mW)
     - 20.0
     - 20.2
     - 106.5 (estimate)
     - 107.6 (estimate)
     -
     -
   * - static IR drop
     - 0.027%
     - 0.031%
     - 0.142%
     - 0.090%
     -
     -

The kit's Liberty is slower than the platform's copy, which takes 0.21 ns
from the partition's setup at slow. The top gained setup instead, because its
worst paths of 1.0, through buffers that placement left between regions,
are gone. Fast hold moved by at most 27 ps, at the top (+0.099 to +0.072 ns
on the first port registers of ``u_quad1``'s samples), and rose flat.

The top's hold buffers grew from 387 to 1,060 cells. 445 of them now sit on
input paths behind port buffers: the buffers went to their pins, so the
paths from the ports to the first registers are short, and hold repair
lengthens them (0.15 ns margin). The share stays far under the 10% limit.

The spares add 0.39 points of partition utilization (52.63% against 52.24%).
The partition's 22 islands take 4,071.5 um2, 1.83% of its standard-cell area
routed, the top's 42 islands 7,772.9 um2, 1.92%. Every register of both
levels has a spare of each kind within 150 um on the placed and the final
layouts (``make pae_quad-checks``, ``make chirripo_pae-checks``).

The stricter antenna deck (``make checks-antenna``) on the final top listed
446 gate inputs, none over the limit of 200 and none over the kit's rule,
with a worst metal ratio of 199.8 (release 1.0: 583 inputs, worst 199.5).

Library record
--------------

``make library-record-signoff`` found 213 reads by 47 steps, every one of
the Liberty of record (revision 0.1.4 for the standard cells, 1.0.0 for the
memory, or a view of the project's own), and ``signoff/libraries.toml``
equal to what ``flow/libraries.mk`` gives. An excerpt is in
runs/library_record.txt. ``make library-record-bad`` ran the partition's
placed report with the flow platform's copy and saw the record fail::

   MISS placed_report_other_copy slow: $FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib: not the Liberty of record
   FAIL

Hand-off set and read-back
--------------------------

``make handoff`` rebuilt the set, and ``make handoff-readback`` read it in
OpenSTA. The read-back now gives the top's sign-off figures within 2 ps at
every mode and corner, where release 1.0's read 0.28 ns less setup at slow
because of the library revision::

   slack (ns)                       read-back  sign-off              flat      read-back less
   mode  corner check            WNS      TNS       WNS      WNS      TNS  sign-off      flat
   func  slow   setup         +1.373   +0.000    +1.373   +0.914   +0.000    -0.000    +0.459
   func  slow   hold          +0.321   +0.000    +0.319   +0.315   +0.000    +0.002    +0.006
   func  fast   setup         +3.078   +0.000    +3.078   +3.070   +0.000    -0.000    +0.008
   func  fast   hold          +0.072   +0.000    +0.072   +0.082   +0.000    +0.000    -0.010
   shift slow   setup        +18.436   +0.000   +18.436  +18.361   +0.000    +0.000    +0.075
   shift slow   hold          +0.321   +0.000    +0.319   +0.315   +0.000    +0.002    +0.006
   shift fast   setup        +19.203   +0.000   +19.203  +19.176   +0.000    -0.000    +0.027
   shift fast   hold          +0.072   +0.000    +0.072   +0.082   +0.000    +0.000    -0.010

The flat column differs from the top's sign-off by the partitions' own
paths, which the top reads through their views: the flat worst setup path
lies inside the partitions (+0.914 ns against the partition's own +0.915 ns).
The GDS and LEF check, the pin tables of doc/integration_pins.rst and the
planted faults of ``make handoff-bad`` passed as in release 1.0.

Release run from a clean clone
------------------------------

Commit cf116a6 (``cf116a60cf0528abfec10a70a737cf91714fb29f``) is the
release candidate. It was cloned into an empty folder, with an empty build
folder and an empty ``HOME``, and built with

::

   make signoff
   make handoff
   make handoff-readback
   make doc-pins-check
   make handoff-bad

The sequence took 40 minutes on the machine's 15 cores and every step exited
0. ``make signoff`` built both levels from the RTL to GDS through the ECO
stage (which found no miss at either level), ran ``signoff run --release`` on
each, the project's own checks, the clock reports, the cell counts, the
library record of every step and the stricter antenna analysis::

   SIGNOFF PASS pae_quad: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS chirripo_pae: 30 passed; not applicable: lock, frozen, rebuilt, faults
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
   libraries of record: revision 0.1.4, 47 steps, 211 reads
   PASS
   PASS antenna_strict: 446 gate inputs listed, none over the limit, 0 over the kit's rule, worst metal ratio 199.8

Both runs passed ``record`` (within 2% of runs/signoff.csv), ``goals`` and,
at the top, ``levels``. This clone lay outside the folder that holds the
locked limits, so its ``lock`` check had nothing to compare and reads N/A.
The same sequence was therefore run once more from a second clean clone of
cf116a6 beside that folder, again with an empty ``HOME``. It took 39 minutes,
every step exited 0, every own check above passed with the same lines, and
the lock was compared too::

   SIGNOFF PASS pae_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS chirripo_pae: 31 passed; not applicable: frozen, rebuilt, faults

Its final DEFs equal those of the first clone and of the working tree, byte
for byte. The final DEFs of both levels are identical, byte for byte,
to those of the working tree that the figures above come from; the GDS files
have the same size and differ only in their creation dates (about 1,300
bytes of date records). The read-back of the rebuilt hand-off set gave the
table above again, the pin tables matched the top's LEF, and
``make handoff-bad`` saw the manifest, GDS and SDC checks fail on their
planted faults.

Release 1.0 stays buildable from commit 1028142: a clean clone of it, with an
empty ``HOME``, passed its own ``.ci/run`` ("12 passed, 0 failed", 5 minutes)
on the same machine after the 1.1 runs. Its whole sign-off was not run
again.

CI (``.ci/run``) passed on a clean clone of commit 4a73580, which has the
same flow, in 5 minutes with an empty ``HOME``: "12 passed, 0 failed". It
now also runs the spare-cell check on planted faults at both levels, the
library record and its failing case.
