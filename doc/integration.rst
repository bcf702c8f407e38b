Integration notes
=================

Chirripo-PAE is delivered as one hard block, ``chirripo_pae``, with the four
partitions ``pae_quad`` inside it. This page gives what the chip around it
needs. The port behaviour is in the interface specification, and the figures
of each run are in runs/.

Views
-----

``make handoff`` collects the views of both levels into ``build/handoff/``:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``chirripo_pae.gds`` (partitions merged), ``pae_quad.gds``
   * - abstract
     - ``chirripo_pae.lef``, ``pae_quad.lef``
   * - timing
     - ``chirripo_pae_{slow,typ,fast}.lib``, ``pae_quad_{slow,typ,fast}.lib``
   * - netlist
     - ``chirripo_pae.v``, ``pae_quad.v``
   * - parasitics
     - ``chirripo_pae_{slow,fast}.spef``, ``pae_quad_{slow,fast}.spef``
   * - constraints
     - ``chirripo_pae_func.sdc``, ``chirripo_pae_shift.sdc``, and the
       partition's ``pae_quad_func.sdc``, ``pae_quad_shift.sdc`` and budget

The Liberty views are written one corner a session, from constraints without
driving cells, so that the clock-to-output of the fast view is the fast
corner's own.

Placement in the chip
---------------------

The block is 1.936 mm wide and 2.956 mm tall. Its west edge takes the 16
channel sample buses, the reference path and ``smp_clk`` at mid-height. Its
east edge drives ``out_i`` and ``out_q`` towards the beamforming combiner,
each channel's bits beside the partition that produces them. Reset, the command
and status streams, the LO command and the scan ports are on the south edge.
Signals use Metal1 to Metal5 inside the block and leave on Metal3 and Metal4.
Nothing of the chip may route over the block below TopMetal2.

Power
-----

VDD and VSS are on TopMetal2 straps that run east to west over the whole block,
with pins at both the west and east die edges. The chip's grid should join
them from both sides. The static drop inside the block is held to 1.5% of the
supply, half of the 3% budget, so the chip's own grid has the other 1.5% up to
the block's pins.

Clock
-----

``smp_clk`` is the only clock, 115.2 MHz in operation and 25 MHz in scan
shift. It must be driven at least as strongly as an sg13g2_buf_8. The port
budgets count from the mean arrival at the block's port registers, as given
in the constraints.

Reset
-----

``rst_n`` is synchronous and is registered at the south pins. After its
release the block sends one LO command with every phase at zero and keeps
``cmd_ready`` low for 267 cycles in all. The LO dividers must keep taking
LO commands through the block's reset.

Scan
----

Every flip-flop is on one of 8 chains from ``scan_in[j]`` to ``scan_out[j]``.
Each block chain passes through one chain of one partition, and a lockup latch
closes each partition chain. The chains shift at up to 25 MHz with
``scan_en`` high.
