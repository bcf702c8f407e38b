# Content stamps
# A rule that names $(call content,FILE) in place of a committed FILE reruns
# only when the bytes of FILE change. A stamp keeps its date for as long as
# its hash stays the same, so a checkout laid over a kept build folder, which
# dates every file anew, rebuilds nothing. Absolute paths (the kit, kept
# copies of views) are left to their dates.
CONTENT_DIR = build/.content
content = $(foreach file,$(1),$(if $(filter /%,$(file)),$(file),$(CONTENT_DIR)/$(file).sha256))

# Every file is hashed on every run, since a file put back with an older date
# is not newer than its stamp. The recipe is marked to run under make -n and
# -q as well, so that a dry run judges the stages exactly as a real one would.
$(CONTENT_DIR)/%.sha256: % content-hash
	+@mkdir -p $(@D) && sha256sum < $< > $@.new && if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: content-hash
content-hash:

# A build folder made before the stamps existed: every tracked file without a
# stamp is recorded with its own date, so that its stages are judged by dates
# this once rather than all rebuilt.
.PHONY: content-adopt
content-adopt:
	set -o pipefail; git ls-files | while read -r file; do \
	  stamp=$(CONTENT_DIR)/$$file.sha256; \
	  [ -f "$$file" ] && [ ! -e "$$stamp" ] || continue; \
	  mkdir -p "$$(dirname "$$stamp")" && sha256sum < "$$file" > "$$stamp" && touch -r "$$file" "$$stamp" || exit 1; \
	  echo "$$file"; \
	done | wc -l | sed 's|^|content: recorded in $(CONTENT_DIR), files: |'

# Check of the stamps on a real build. It covers the layout targets of make
# signoff. After every tracked file is touched none of their stages may run
# and no output may change its date. A comment added to the partition's
# budget constraints, which the top's clock tree stage reads for the trunk's
# latency, must then rerun that stage and those after it alone: neither
# synthesis, placement nor the partition. The second part is a dry run.
CONTENT_TARGETS ?= pae_quad-place pae_quad-route pae_quad-views build/pae_quad/pae_quad_clock_slow.txt \
  chirripo_pae-place chirripo_pae-final chirripo_pae-patch
CONTENT_CHANGE ?= constraints/pae_quad_budget.sdc
CONTENT_READERS ?= $(CHIRRIPO_PAE_CTS_ODB) $(CHIRRIPO_PAE_GRT_ODB) $(CHIRRIPO_PAE_ROUTED_ODB) $(CHIRRIPO_PAE_ECO_ODB) $(CHIRRIPO_PAE_FINAL_ODB) \
  $(CHIRRIPO_PAE_FINAL_DEF) $(CHIRRIPO_PAE_GDS) build/chirripo_pae/clock_report.txt $(PATCH_ODB) $(PATCH_FINAL_ODB) $(PATCH_DEF)
content_check = bash scripts/content_check.sh --targets "$(CONTENT_TARGETS)" --change $(CONTENT_CHANGE) \
	--readers "$(CONTENT_READERS)"

.PHONY: content-check content-check-bad
content-check:
	$(content_check)

# The same check with the partition's final DEF judged by the date of a
# constraint file, which passes only if the check reports that stage.
content-check-bad:
	output=$$($(content_check) --plant '$(PAE_QUAD_FINAL_DEF): constraints/pae_quad_shift.sdc' 2>&1); status=$$?; \
	  echo "$$output" | grep -E '^(content|PASS|FAIL)'; \
	  test $$status -ne 0 && echo "$$output" | grep -q '^FAIL content: stages ran after a touch: $(PAE_QUAD_FINAL_DEF)$$'
