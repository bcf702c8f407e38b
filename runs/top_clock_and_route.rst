First routed top level
======================

The top was placed against the routed partition's views, clocked with a
hand-placed trunk and routed. Three faults were found on the way.

- A power strap in the east strip, which holds the ``out_i`` and ``out_q``
  port buffers, was cut back beside the partitions and took the strip's rows
  with it. The buffers were then placed far from their pins, and the east
  outputs missed setup by about 4 ns. The strap pair now starts 6 um into the
  strip.
- Placement crowded the output buffers into the middle of the strip, and
  global routing overflowed there. Each buffer is now placed level with its
  own pin.
- Timing repair hung logic directly on ``rst_n``. The port has its own buffer
  again, and the port nets are kept out of repair.

The trunk runs from the clock pin at mid-height of the west edge through
identical buffers to the four partition clock pins, and the tree builder
builds the spine's register tree below it. The four pins arrive within 5 ps
at slow and 3 ps at fast.

.. list-table::
   :header-rows: 1

   * - partition pin
     - arrival slow, early / late (ns)
     - arrival fast, early / late (ns)
   * - ``u_quad0``
     - 0.607 / 0.692
     - 0.273 / 0.314
   * - ``u_quad1``
     - 0.606 / 0.691
     - 0.272 / 0.313
   * - ``u_quad2``
     - 0.602 / 0.687
     - 0.270 / 0.311
   * - ``u_quad3``
     - 0.603 / 0.688
     - 0.271 / 0.312

``signoff run signoff/chirripo_pae.toml --only
timing,placement,macros,grid,routing,antenna`` on the routed top gave:

.. list-table::
   :header-rows: 1

   * - mode / corner
     - setup WNS (ns)
     - hold WNS (ns)
   * - func slow
     - +1.255
     - +0.228
   * - func typical
     - +2.487
     - +0.137
   * - func fast
     - +2.975
     - +0.075
   * - shift, worst corner
     - +7.216
     - +0.076

Global routing ended with no overflow, and detailed routing with no violation
and no antenna fault (2.19 m of wire). The top's timing reads the partitions
through their Liberty views, so paths inside them are left out; the flat
figures are in flat_timing.rst. Metal density fill is not inserted, the
stricter antenna deck has not been run, and the worst fast-corner hold path,
into the reference SRAM's address pins, has 75 ps.
