Sign-off from a clean checkout
==============================

``make signoff`` ran in a fresh clone of commit 3a9d82b with an empty build
folder. It rebuilt the partition and the top from the RTL to GDS, and the
final DEFs of both levels were identical, byte for byte, to the ones signed
off before (the layout steps run at a pinned thread count: 6 for the
partition, 4 for the top).

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``signoff run signoff/pae_quad.toml``
     - SIGNOFF PASS, 29 checks, record within 2% of runs/signoff.csv
   * - ``signoff run signoff/chirripo_pae.toml``
     - SIGNOFF PASS, 31 checks, levels and record included
   * - ``make checks``
     - flat timing, hold buffers, utilization, scan shift and reset X-check
       pass

The first pass of the script stopped at the hold-buffer check of the top,
which reads the top's placed DEF, because the script built only the final
layout of the top. The script now also writes the placed DEFs of both levels,
and the checks passed when run again on the same build.
