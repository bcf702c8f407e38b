Release 1.0 from a clean clone
==============================

Commit 1028142 (``1028142615279404f76f039bbf06e7ca7d336b45``) is the release
candidate. It was cloned into an empty folder, with an empty build folder and
an empty ``HOME``, and built with

::

   make signoff
   make handoff
   make handoff-readback
   make doc-pins-check
   make handoff-bad

``make signoff`` built both levels from the RTL to GDS through the ECO stage,
ran ``signoff run --release`` on each level, the project's own checks, the
clock reports, the cell counts and the stricter antenna analysis. The whole
sequence took 44 minutes on the machine's 15 cores. The final DEFs of both
levels are identical, byte for byte, to those signed off with ``--record`` in
runs/signoff_final.rst, and every figure below equals the README's.

Verdicts
--------

::

   figures: bench_update_cycles=8946 synth_cells=14444 die_area_um2=1.0535e+06 core_area_um2=1.0356e+06 cell_area_um2=2.2167e+05 wire_length_um=7.6276e+05 power_mw=20.007 period_ns=8.68 setup_slack_ns=1.1243 hold_slack_ns=0.086501 timed_endpoints=5314 exceptions=3 excepted_endpoints=2
   SIGNOFF PASS pae_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: bench_update_cycles=8946 synth_cells=20507 die_area_um2=5.7223e+06 core_area_um2=5.6192e+06 cell_area_um2=4.0665e+05 wire_length_um=2.3526e+06 power_mw=106.52 period_ns=8.68 setup_slack_ns=1.2613 hold_slack_ns=0.098712 timed_endpoints=15570 exceptions=4 excepted_endpoints=16
   SIGNOFF PASS chirripo_pae: 31 passed; not applicable: frozen, rebuilt, faults

Both runs passed every check that applies, ``record`` included: the figures
lie within 2% of runs/signoff.csv. The top's ``levels`` check read the
partition's run of the same build, and ``goals`` the die areas of both levels.
Nothing was open: signoff/ holds no pending list.

Own checks
----------

::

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
   PASS antenna_strict: 583 gate inputs listed, none over the limit, 0 over the kit's rule, worst metal ratio 199.5
   slack func slow setup wns 0.787 tns 0.000
   slack func slow hold wns 0.290 tns 0.000
   insertion func slow 1.662 ns over 7956 clock pins (limit 5.1)
   skew func slow 0.399 ns, earliest 1.263 (limit 0.7)
   slack func fast setup wns 2.780 tns 0.000
   slack func fast hold wns 0.069 tns 0.000
   insertion func fast 0.764 ns over 7956 clock pins (limit 5.1)
   skew func fast 0.206 ns, earliest 0.558 (limit 0.7)
   chain balance: 991 to 993 flops, 0.2% (limit 10%)
   chirripo_pae: 387 hold buffers of 3485.5 um2 in 406645 um2 of standard cells, 0.86% (limit 10%)
   pae_quad: 508 hold buffers of 5421.4 um2 in 221665 um2 of standard cells, 2.45% (limit 10%)
   utilization 52.20% (target 52 +/- 2)
   level                 synthesis     routed
   pae_quad, each           14,448     17,064
   chirripo_pae top         20,512     26,047
   block, all levels        78,304     94,303

Hand-off set
------------

``make handoff`` wrote ``build/handoff/`` without running any layout stage
again, so its GDS files are the ones that the sign-off runs read (their
SHA-256 in the runs' reports equals the manifest's). The read-back in
OpenSTA and the GDS and LEF check passed, the pin tables of
doc/integration_pins.rst matched the top's LEF, and ``make handoff-bad`` saw
the manifest, GDS and SDC checks fail on their planted faults.

::

   chirripo_pae/chirripo_pae.gds  77793186  40e6d36c34dc3f83d1424e3ff804f8314607f8afe18e781d5d3e6ebd4cbd9867
   chirripo_pae/chirripo_pae.lef  512530  1df1c2f79e96fb1ba72a79699845334a850b49d70e6b14aeace2d4f77d8d0f1b
   chirripo_pae/chirripo_pae.v  3298473  983f1385a6885e971f45a4107348957422644bb94e1bb86d3073c94821576d01
   chirripo_pae/chirripo_pae_fast.lib  2845019  a34280c1de2c5dab12a817723852b8d9560301742576b17b81611d099edd12c2
   chirripo_pae/chirripo_pae_fast.spef  35248635  64b2ae7d3ed743a9fbaf60ca63462a22e99bcf24d3beeeedadcccd1066353879
   chirripo_pae/chirripo_pae_fast.txt  1708  3e6c25155fb40ea2150d00301db61a1c378b207338cd42c1eb04aca383499de1
   chirripo_pae/chirripo_pae_func_fast.sdc  2243  618a253e4fa4a6acd81ef5fd24f1036c826113e74f922f475af03e5fdeb677ad
   chirripo_pae/chirripo_pae_func_slow.sdc  2236  115e1c348257193e033f95638c3b7945aa2d4669f91f4d47f01bb7e876a98ef6
   chirripo_pae/chirripo_pae_func_typ.sdc  2223  c9dd12c133d1f3fa8b1e5665afca5acae731eb4d6fae8ed67ba4aebdd6877e34
   chirripo_pae/chirripo_pae_shift_fast.sdc  1411  263f130a3d410b51b462f0701b734690a1272513eb7a23b22bd081a600340359
   chirripo_pae/chirripo_pae_shift_slow.sdc  1404  c7e1d326af6be12fe6947b775a89b082f26dc3cd7f909852d335817244a275e3
   chirripo_pae/chirripo_pae_shift_typ.sdc  1391  32285cf4a4cd969b50f881b25d097a0b19cd24adebd6b691b9ffbaafa0180140
   chirripo_pae/chirripo_pae_slow.lib  2893491  73371b63b255d6a8291d99f9aff703475e12ba2e58e71d2cb1207969edac52c1
   chirripo_pae/chirripo_pae_slow.spef  35248635  0c3e78c5434ce24dd01c6b448c0ff4ab05f381dbe64b073b340808e4e55a5ef4
   chirripo_pae/chirripo_pae_slow.txt  1708  3a097a48aeb106299c1aba3b744d495d3b117b1bad5bd6072af31b410fe973d2
   chirripo_pae/chirripo_pae_typ.lib  2934133  5b31b299588c2be3dd447e0370ccd1843a8439ad9c12040f23abc763598e5bae
   chirripo_pae/chirripo_pae_typ.spef  35248632  72bee15d3ce275eafe365213be8fb3a88902853c064e8cbe1277dd4562bc8d86
   chirripo_pae/flat_fast.txt  1730  588042896d1d051e4b7fafdac49a3131dbf067031e5d3a8e88805df63c086eba
   chirripo_pae/flat_slow.txt  1730  f042fc96f264cde3504f7309af456bb0a0b045cd6250b07f70b6a39098f1d0f2
   pae_quad/flat_fast.txt  1730  588042896d1d051e4b7fafdac49a3131dbf067031e5d3a8e88805df63c086eba
   pae_quad/flat_slow.txt  1730  f042fc96f264cde3504f7309af456bb0a0b045cd6250b07f70b6a39098f1d0f2
   pae_quad/pae_quad.gds  26355556  013db2531f26de0de45cf08268d0e0a2ada26b02158805e44927d6c3dbeaeb38
   pae_quad/pae_quad.lef  172074  90a3672d6973cb4b26d3c0cad52b1715194eb97743a90bccd556b544ff84d2c6
   pae_quad/pae_quad.v  1954501  bb159f9ec8aa3b913ecd41458e09973f85e5cee10e67e77c675dc46e67c8474f
   pae_quad/pae_quad_budget.rst  2622  22eef3f845c6666a89f2aa1f640345fbbc772f9a41f38fc2c620a16545d30395
   pae_quad/pae_quad_fast.lib  1194053  8348ce763548f7f22748100e8bc7c6ad103f9f271e515dd4afa723cbba63d842
   pae_quad/pae_quad_fast.spef  17889155  39eb3cbcf7b8b869a9ffc2a19a1f57f7278b70f2cac32b3c13fc0d7e7600f9dd
   pae_quad/pae_quad_fast.txt  1234  6fe95e402f5be274db79650fb403edfed10e89cc0a379c959729c02cf970fa6a
   pae_quad/pae_quad_func_fast.sdc  1939  329b16e4b12b40969ea0923a3a4d6603607e54514350be44cc457688ebde4c17
   pae_quad/pae_quad_func_slow.sdc  1942  cff65260424bea3f937490f65afa8bb8bb0a98f17c0ae53be583abd44eb9bf27
   pae_quad/pae_quad_func_typ.sdc  1919  7b0acf1f8af0b377b42430598a5d79720c867493db23bf0f2fd27cf4e107adcc
   pae_quad/pae_quad_shift_fast.sdc  1491  f72a520e016707a9ea1c4dd4892ca872a85ef1b3401c150a5629cb386e930689
   pae_quad/pae_quad_shift_slow.sdc  1494  63689798bda1a36f5ccb6b666b6c95f8e0de9c4e489c897a3fbf0ef009a0f31b
   pae_quad/pae_quad_shift_typ.sdc  1471  35e9901dbff54e679e1637ca8f578bb814a416ddb6841ca7dd11f8b83e6c8ba3
   pae_quad/pae_quad_slow.lib  1164785  9cc3b159134fe18d5f5444e0e50a297da5e37bff5a8b7ab9a8dbb83759a3ee38
   pae_quad/pae_quad_slow.spef  17889155  7c4a8aec06f290d4a5c481c25452b2ae4dce53db1fd99bb79f61446f428cafcc
   pae_quad/pae_quad_slow.txt  1234  04218e11a0f2a2be0d19598fb58ccdb9d2be9df3d489df1cf9008f55c29b6c54
   pae_quad/pae_quad_typ.lib  1200508  ca12732defcfaebcc869ea77d04487aa6f771aa8c8d99b88cd1de4674f752be4
   pae_quad/pae_quad_typ.spef  17889152  5ef98ef66daa0ce6f62579129c99aba0364ffaf1e450bdbff85f2c95dc44a08c

Earlier candidates
------------------

Two earlier clean builds stopped or went wrong, and were fixed before this
one:

- At commit 0502054 the top's clock tree stage found no rule for the
  partition's clock report, because the top names the partition's files by
  absolute paths and the partition's rules by relative ones (fixed in
  d82c382).
- At commit d82c382 both levels signed off with the release bars, but
  ``make handoff`` ran the ECO and finishing stages of the partition again:
  the ECO stage's copy of a clean database kept its source's time to the
  second only, so make took it as older than its source (fixed in 1028142).
