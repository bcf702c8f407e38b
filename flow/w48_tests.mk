# Both blocks come from the working tree, the base with its module names
# prefixed so that both elaborate in one simulation. The derivative's list is
# design.json's with three files swapped (doc/plan.rst, Derivative with
# 256x48 memories).
W48_TEST_DIR = build/w48_tests
W48_PREFIX = base_
W48_SWAPS = rtl/pae_sram_512x32.sv=rtl/w48/pae_sram_256x48.sv \
  rtl/pae_channel.sv=rtl/w48/pae_channel.sv \
  rtl/pae_ref_capture.sv=rtl/w48/pae_ref_capture.sv
W48_MACROS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
W48_RUNS = capture_n40:1 capture_n255:2 nco_step:3 refused:4 capture_reset:5 pass_reset:6 \
  mixed:7 mixed:8 mixed:9 mixed:10
W48_JOBS = 4
W48_DESIGN = designs/chirripo_pae_w48.json
W48_LOCKSTEP = python3 scripts/release_compare.py lockstep --tree --prefix $(W48_PREFIX) \
  $(addprefix --swap ,$(W48_SWAPS)) --design $(W48_DESIGN) $(addprefix --macro ,$(W48_MACROS)) \
  --simulator "$(SIMULATE_RUN)" --bench tests/w48/w48_lockstep_tb.sv --bench-top w48_lockstep_tb \
  --figure 'edges compared' --figure updates --figure applies --figure refused --figure resets \
  --figure 'first-cycle bytes' --figure 'held even halves' --figure 'inside passes' --figure mismatches \
  --jobs $(W48_JOBS) --timeout 300 --runs $(W48_RUNS)
W48_LOCKSTEP_FAULTS = tests/w48/lockstep_pair_late.patch tests/w48/lockstep_half_inverted.patch \
  tests/w48/lockstep_reference_half_inverted.patch

.PHONY: w48-lockstep w48-lockstep-bad w48-unit w48-unit-bad

# every output port of both blocks compared after every edge, from X
w48-lockstep:
	$(W48_LOCKSTEP) --out $(W48_TEST_DIR)/lockstep

# each fault must give mismatches at the ports, not a failed build or run
w48-lockstep-bad:
	for fault in $(W48_LOCKSTEP_FAULTS); do \
	  out=$(W48_TEST_DIR)/lockstep_bad/$$(basename $$fault .patch); \
	  mkdir -p $$out; \
	  ! (set -o pipefail; $(W48_LOCKSTEP) --out $$out --patch $$fault | tee $$out/summary.log) || exit 1; \
	  grep -q '^planted: ' $$out/summary.log && grep -q ': MISMATCH edge ' $$out/summary.log \
	    && grep -q '^FAIL lockstep: ' $$out/summary.log || exit 1; \
	  echo "planted fault reported: $$(basename $$fault)"; \
	done

# The unit benches take the derivative's files, or patched copies of them,
# in place of the base's modules of the same names.
W48_UNIT_BENCHES = pae_channel pae_ref_capture
W48_RTL = rtl/w48/pae_channel.sv rtl/w48/pae_ref_capture.sv rtl/w48/pae_sram_256x48.sv
W48_MEMORY_MODEL = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v
w48_unit = UNIT_BENCHES_DIR=tests/w48 $(call run_unit,$(1),$(2),$(W48_MEMORY_MODEL) $(3))

w48-unit:
	status=0; \
	for bench in $(W48_UNIT_BENCHES); do \
	  $(call w48_unit,$$bench,$(W48_TEST_DIR)/unit/$$bench,$(W48_RTL)) || status=1; \
	done; \
	exit $$status

# Each check of each bench must fail on a fault of its own, planted in a copy
# of the derivative's files: bench, check and patch.
W48_UNIT_FAULTS = \
  pae_channel:samples_0_1:tests/w48/channel_first_pair_skipped.patch \
  pae_channel:samples_510_511:tests/w48/channel_last_pair_dropped.patch \
  pae_channel:held_half:tests/w48/channel_held_half_written.patch \
  pae_channel:first_read:tests/w48/channel_tag_kept_in_reset.patch \
  pae_channel:read_tag:tests/w48/channel_tag_kept_at_write.patch \
  pae_ref_capture:samples_0_1:tests/w48/reference_first_pair_skipped.patch \
  pae_ref_capture:samples_510_511:tests/w48/reference_last_pair_dropped.patch \
  pae_ref_capture:held_half:tests/w48/reference_held_half_written.patch \
  pae_ref_capture:first_read:tests/w48/reference_run_kept_in_reset.patch \
  pae_ref_capture:read_tag:tests/w48/reference_access_parity.patch

w48-unit-bad:
	status=0; \
	for fault in $(W48_UNIT_FAULTS); do \
	  bench=$${fault%%:*}; rest=$${fault#*:}; check=$${rest%%:*}; patch=$${rest#*:}; \
	  out=$(W48_TEST_DIR)/unit_bad/$$(basename $$patch .patch); \
	  rm -rf $$out && mkdir -p $$out/copy && \
	  for file in $(W48_RTL); do mkdir -p $$out/copy/$$(dirname $$file) && cp $$file $$out/copy/$$file || exit 1; done && \
	  patch --forward --batch --quiet -p1 -d $$out/copy < $$patch || { echo "FAIL $$patch does not apply"; exit 1; }; \
	  if ( $(call w48_unit,$$bench,$$out,$(addprefix $$out/copy/,$(W48_RTL))) ); then \
	    echo "FAIL planted fault not reported: $$patch"; status=1; \
	  elif grep -q "^FAIL $$check: " $$out/run.log; then \
	    echo "planted fault reported: $$(head -1 $$patch) ($$bench, $$check)"; \
	  else \
	    echo "FAIL planted fault $$patch not reported by $$check"; status=1; \
	  fi; \
	done; \
	exit $$status
