First synthesis and the coefficient width
=========================================

The partition was synthesized at full size at the slow corner (8.68 ns,
registers kept one to one with the RTL) at the three coefficient widths that
the specification accepts. The requirements ask for the width whose count comes
nearest 17,000 cells per partition.

.. list-table::
   :header-rows: 1

   * - COEF_WIDTH
     - cells
     - registers
     - standard-cell area (um2)
     - clock
   * - 10
     - 10,744
     - 1,095
     - 144,303
     - met
   * - 12
     - 12,651
     - 1,143
     - 163,311
     - met
   * - 14
     - 14,242
     - 1,191
     - 179,484
     - met

Each count includes the 4 SRAMs and 8 clock gates. ``COEF_WIDTH`` was set to
14. The partition then synthesized to 14,448 cells with the final RTL (the
read path's boundary registers and reset of the LO phase came after this
table).

The partition stays about 2,600 cells below the estimate of 17,000 even at
the widest coefficient. The rotator's four multipliers per channel are the
largest part, and the capture and read path are small because the SRAMs hold
the buffers. Nothing was added to reach the estimate.

The top synthesized to 20,324 cells at width 12, against an estimate of
14,000. The measurement engine alone is 11,937 cells: the two demodulators
(eight 12 x 12 multipliers, 3,010 cells each), the phase estimate with its
normalizer, 16 x 16 multiplier and vectoring CORDIC (3,886), and the NCO
(870). The rest is the control units, the 408 sample port registers and the
384 staging bits. The estimate did not count the two full-rate demodulators,
which the plan's measurement scheme needs because the channel and reference
words are demodulated in the same cycle.
