# The derivative's partition against the base's, over the read traffic that
# the top never sends. The sources and the run come from the block lockstep's
# script: the base's list with its module names prefixed, and the same list
# with the derivative's channel and memory wrapper (designs/pae_quad_w48.json).
W48_PARTITION_DIR = build/w48_tests/partition
W48_PARTITION_SWAPS = rtl/pae_sram_512x32.sv=rtl/w48/pae_sram_256x48.sv \
  rtl/pae_channel.sv=rtl/w48/pae_channel.sv
W48_PARTITION_RUNS = in_order:11 reverse:12 repeat:13 odd_even:14 interleave:15 random:16 random:23 \
  capture_counts:17 back_to_back:18 back_to_back:24 capture_reset:19 capture_reset:25 pass_reset:20 \
  first_read:21 apply_mixed:22 apply_mixed:26 retrigger:27
W48_PARTITION_JOBS ?= 1
W48_PARTITION_LOCKSTEP = python3 scripts/release_compare.py lockstep --tree --prefix $(W48_PREFIX) \
  $(addprefix --swap ,$(W48_PARTITION_SWAPS)) $(addprefix --macro ,$(W48_MACROS)) \
  --simulator "$(SIMULATE_RUN)" --bench tests/w48/partition/w48_partition_lockstep_tb.sv \
  --bench-top w48_partition_lockstep_tb \
  --figure 'edges compared' --figure 'words returned' --figure reads --figure refused --figure captures --figure resets \
  --figure 'first-cycle reads' --figure 'halves lost' --figure 'stale reads' --figure 'stale repeats' \
  --figure 'masked words' --figure 'masked apart' --figure 'halves retriggered' --figure mismatches \
  --jobs $(W48_PARTITION_JOBS) --timeout 300 --runs $(W48_PARTITION_RUNS)
# the last three are mutants that survived the sign-off's bench on the
# derivative's partition
W48_PARTITION_FAULTS = tests/w48/partition/tag_kept_at_write.patch \
  tests/w48/partition/refused_at_odd_counts.patch tests/w48/partition/half_from_address.patch \
  tests/w48/partition/mutant_word_valid_inverted.patch tests/w48/partition/mutant_read_enable_stuck.patch \
  tests/w48/partition/mutant_sram_enable_stuck.patch

.PHONY: w48-partition-lockstep w48-partition-lockstep-bad

# every output port of both partitions after every edge, from X
w48-partition-lockstep:
	$(W48_PARTITION_LOCKSTEP) --out $(W48_PARTITION_DIR)/lockstep

# each fault must give a mismatch at a port, not a failed build or run
w48-partition-lockstep-bad:
	for fault in $(W48_PARTITION_FAULTS); do \
	  out=$(W48_PARTITION_DIR)/lockstep_bad/$$(basename $$fault .patch); \
	  mkdir -p $$out; \
	  ! (set -o pipefail; $(W48_PARTITION_LOCKSTEP) --out $$out --patch $$fault | tee $$out/summary.log) || exit 1; \
	  grep -q '^planted: ' $$out/summary.log && grep -q ': MISMATCH edge ' $$out/summary.log \
	    && grep -q '^FAIL lockstep: ' $$out/summary.log && ! grep -q 'no verdict' $$out/summary.log || exit 1; \
	  echo "planted fault reported: $$(basename $$fault)"; \
	done
