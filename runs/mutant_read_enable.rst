Surviving mutant on the SRAM read enable
========================================

The top's mutants check passes with one survivor, on the read enable of the
capture SRAM of channel 3:

::

   PASS  mutants      2 of 2 items passed, 363 s
     note: survivor 101 (control): rtl/pae_sram_512x32.sv:14: '!write' stuck at 1,
     in the logic of u_quad0.g_channel[3].u_channel.u_sram.rdata

Cause
-----

The wrapper drives ``A_REN`` with the inverse of ``write``, so the macro reads
only in cycles in which it does not write. With ``A_REN`` stuck high, each
capture write becomes a write-through, which the kit's datasheet for
RM_IHPSG13_1P_512x32_c2_bm_bist lists as a legal operation under Operation
Tables (``A_MEN``, ``A_REN`` and ``A_WEN`` high). ``A_DOUT`` then shows the
word being written instead of holding the last word read.

No logic uses that word. The read register at the macro pins takes ``A_DOUT``
in every cycle, but the partition's channel select passes it on only three
cycles after a read request to that channel. Channel *k* is read only in pass
*k*, and the passes start after the capture ends. A trigger is refused until
*P* + 6 of the previous update, so no command sequence can make a read meet a
capture write, and every word that the measurement uses has been read again
after the capture. The difference therefore reaches no port of the block, and
no run that drives and observes the ports can see it.

The command sets aside mutants whose reads no output uses, but only after its
own proof. For this mutant the proof stopped at its processor-time limit after
194 frames without a verdict
(``build/mutant_work/before/mutants/proofs/spread101.log``), so the
mutant is counted as a survivor.

Check tried
-----------

A check on the macro pins, that ``A_MEN``, ``A_WEN`` and ``A_REN`` are never
high together, holds on the real design in all 12 runs and fails at the first
capture write with the mutant on (seen in the ``measure`` and ``latency``
runs). It cannot be kept in the testbench, for two reasons:

- The design check refuses a testbench that names anything inside ``dut``.
- The mutants check builds the testbench against one flat module with escaped
  instance names, in which the wrapper's hierarchy no longer exists.

Both failures were seen on a copy of the tree with the check in the
testbench:

::

   FAIL  design       13 of 14 items passed
     fail bench/inside: 3 places where the bench reaches inside the design:
     tb/chirripo_pae_tb.sv:98 dut.u_quad0, ...
   ERROR mutants      0 of 1 items passed
     error run: the bench does not build: %Error: tb/chirripo_pae_tb.sv:98:13:
     Can't find definition of 'u_quad0' in dotted scope/variable: 'dut.u_quad0'

With the flat module's escaped instance name the check builds against the
mutated netlist only, and the mutants check then catches mutant 101 in the
``latency`` run. That figure shows what the check sees. Such a testbench does
not build on the RTL, so it cannot be used. An assertion in the RTL would not
help either, because the mutants check reads the RTL without its assertions.

Result
------

.. list-table::
   :header-rows: 1

   * - testbench
     - all modules
     - control logic
     - survivors
   * - as committed
     - 30 of 30 (1 equivalent, 2 set aside)
     - 19 of 20 (1 equivalent, 1 set aside)
     - 101
   * - pin check, names of the RTL
     - design and mutants fail, no score
     -
     -
   * - pin check, names of the flat netlist
     - 30 of 30 (1 equivalent, 2 set aside)
     - 20 of 20 (1 equivalent, 1 set aside)
     - none

The first row is from
``taskset -c 8-11 signoff run signoff/chirripo_pae.toml --only lock,design,bench,mutants --out build/mutant_work/before``
on the project's tree. The other two rows are from the same command with
``--only design,bench,mutants`` and ``--only mutants`` on copies of the tree
under ``build/mutant_work/probe_tree``.

The testbench is unchanged, and the mutant stays a survivor. The control score
of 19 of 20 meets the bar of 14. Because the testbench did not change, no
second run of the project's tree was made, and neither coverage nor the
partition's bench was run again.
