# Metal-only change of the final top layout
# A patch list names each pin that moves and the net that it joins. The patch
# stage rewires them on the routed database, the router extends and trims the
# nets, and the checks compare the masks with the base and the spares with the
# list. tests/patch/chirripo_pae_probe.tcl is a list that changes no function
# (a spare buffer takes a copy of a live net and feeds a spare inverter, whose
# output stays open), so that the stage and its checks run on every build.
PATCH_PINS ?= tests/patch/chirripo_pae_probe.tcl
PATCH_TOP = build/chirripo_pae_patch
PATCH_VARIANT = metal
PATCH_RESULTS = $(PATCH_TOP)/orfs/results/ihp-sg13g2/chirripo_pae/$(PATCH_VARIANT)
PATCH_ODB = $(PATCH_RESULTS)/6_1_fill.odb
PATCH_FINAL_ODB = $(PATCH_RESULTS)/6_final.odb
PATCH_DEF = $(PATCH_TOP)/chirripo_pae_final.def

# Every net that has no wire above Metal3 keeps to Metal2 and Metal3, so that
# the patch and the neighbours that make way for it leave the upper masks
# alone.
PATCH_LAYERS = Metal2-Metal3
PATCH_KEPT_MASKS = Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2
space := $(subst ,, )

$(PATCH_TOP)/%: private LEVEL = chirripo_pae
$(PATCH_TOP)/%: private BUILD_DIR = $(PATCH_TOP)
$(PATCH_TOP)/%: private SYNTH_DIR = build/chirripo_pae/synth
$(PATCH_TOP)/%: private THREADS = 4
$(PATCH_TOP)/%: private LAYOUT_CONFIG = flow/chirripo_pae/config.mk
$(PATCH_TOP)/%: private FUNC_SDC = constraints/chirripo_pae_func.sdc

.PHONY: chirripo_pae-patch chirripo_pae-patch-checks chirripo_pae-patch-faults pae_quad-identity
chirripo_pae-patch: $(PATCH_DEF)

$(PATCH_ODB): $(CHIRRIPO_PAE_FINAL_ODB) $(QUAD_ABSTRACT) build/pae_quad/pae_quad_typ.lib \
  $(call content,flow/scripts/metal_patch.tcl flow/scripts/routed_edit.tcl $(PATCH_PINS) $(PATCH_ROUTING_HOOK) $(CHIRRIPO_PAE_SDC))
	mkdir -p $(PATCH_RESULTS)
	rm -f $(PATCH_RESULTS)/6_*
	cp $(CHIRRIPO_PAE_ECO_RESULTS)/6_final.sdc $(PATCH_RESULTS)/6_1_fill.sdc
	PATCH_SOURCE=$(abspath $(CHIRRIPO_PAE_FINAL_ODB)) PATCH_OUTPUT=$(abspath $@) \
	  PATCH_REPORT=$(abspath $(BUILD_DIR))/patch_report.txt PATCH_SDC="$(FUNC_SDC)" \
	  PATCH_PINS=$(abspath $(PATCH_PINS)) PATCH_ENDPOINTS='$(PATCH_ENDPOINTS)' \
	  PATCH_LAYERS=$(PATCH_LAYERS) PATCH_ROUTING_HOOK=$(abspath $(PATCH_ROUTING_HOOK)) \
	  $(ORFS_MAKE) FLOW_VARIANT=$(PATCH_VARIANT) RUN_SCRIPT=$(abspath flow/scripts/metal_patch.tcl) \
	  RUN_LOG_NAME_STEM=6_0_patch run > $(BUILD_DIR)/patch.log 2>&1 || (tail -30 $(BUILD_DIR)/patch.log; false)
	grep -E '^patch' $(BUILD_DIR)/patch_report.txt

# the stock flow's final report and merged layout, from the patched database
$(PATCH_FINAL_ODB): $(PATCH_ODB) $(PAE_QUAD_GDS)
	$(ORFS_MAKE) FLOW_VARIANT=$(PATCH_VARIANT) \
	  -o $(abspath $(PATCH_ODB)) -o $(abspath $(PATCH_RESULTS))/6_1_fill.sdc \
	  do-6_report do-gds > $(BUILD_DIR)/patch_finish.log 2>&1 || (tail -30 $(BUILD_DIR)/patch_finish.log; false)

$(PATCH_DEF): $(PATCH_FINAL_ODB)
	$(call write_layout_def,$<,$@)

# masks against the base, with the upper ones held, and the spares against
# the list: used ones wired as it says, the others tied, and the reach of
# those left
chirripo_pae-patch-checks: $(PATCH_DEF) $(CHIRRIPO_PAE_FINAL_DEF)
	set -o pipefail; python3 scripts/mask_diff.py --keep $(subst $(space),$(comma),$(PATCH_KEPT_MASKS)) \
	  $(CHIRRIPO_PAE_FINAL_DEF) $(PATCH_DEF) | tee $(PATCH_TOP)/mask_diff.txt
	SPARE_PATCH=$(PATCH_PINS) LEVEL=chirripo_pae $(call check_spares,$(PATCH_FINAL_ODB),$(PATCH_TOP)/check_spares.log)
	grep -E '^(used|unused|  [a-z0-9_]+ +[0-9]+ unused)' $(PATCH_TOP)/check_spares.log

# Planted faults: a used spare's input put back on its tie, a cell moved in
# the patched layout, a changed mask that is to be kept, and a partition view
# with one line changed, which pass only if each check reports them.
chirripo_pae-patch-faults: $(PATCH_DEF) $(CHIRRIPO_PAE_FINAL_DEF) $(PAE_QUAD_VIEWS)
	mkdir -p $(CHECK_DIR)/bad/patch
	! SPARE_PATCH=$(PATCH_PINS) SPARE_CLOCK=$(SPARE_CLOCK_chirripo_pae) SPARE_FAULT=tied DESIGN_ODB=$(PATCH_FINAL_ODB) \
	  $(LAYOUT_SCRIPT) scripts/check_spares.tcl > $(CHECK_DIR)/bad/patch/spares_tied.log 2>&1
	grep -E '^fault: ' $(CHECK_DIR)/bad/patch/spares_tied.log
	grep -E '^  spare_[0-9]+_[a-z0-9_]+/[A-Z0-9_]+ is on spare_[0-9]+_low_0, the patch puts it on ' \
	  $(CHECK_DIR)/bad/patch/spares_tied.log | sed 's/^ */planted fault reported: /'
	awk '/^COMPONENTS/ { moving = 1 } moving && / PLACED \( [0-9]+ / { sub(/ PLACED \( [0-9]+ /, " PLACED ( 0 "); moving = 0 } { print }' \
	  $(PATCH_DEF) > $(CHECK_DIR)/bad/patch/moved.def
	! python3 scripts/mask_diff.py $(CHIRRIPO_PAE_FINAL_DEF) $(CHECK_DIR)/bad/patch/moved.def > $(CHECK_DIR)/bad/patch/masks.log
	grep -q '^FAIL sections other than NETS differ$$' $(CHECK_DIR)/bad/patch/masks.log
	sed -n 's/^FAIL /planted fault reported: /p' $(CHECK_DIR)/bad/patch/masks.log
	! python3 scripts/mask_diff.py --keep Metal2 $(CHIRRIPO_PAE_FINAL_DEF) $(PATCH_DEF) > $(CHECK_DIR)/bad/patch/kept.log
	grep -q '^FAIL masks to keep that changed: Metal2$$' $(CHECK_DIR)/bad/patch/kept.log
	sed -n 's/^FAIL /planted fault reported, Metal2 to be kept: /p' $(CHECK_DIR)/bad/patch/kept.log
	sed '0,/ cell (/s/ cell (/ cell  (/' build/pae_quad/pae_quad_typ.lib > $(CHECK_DIR)/bad/patch/pae_quad_typ.lib
	! python3 scripts/layout_identity.py --expect $(PAE_QUAD_RECORD) $(CHECK_DIR)/bad/patch/pae_quad_typ.lib \
	  > $(CHECK_DIR)/bad/patch/identity.log
	grep -q '^FAIL .*pae_quad_typ.lib: differs from the record$$' $(CHECK_DIR)/bad/patch/identity.log
	sed 's/^FAIL /planted fault reported: /' $(CHECK_DIR)/bad/patch/identity.log | head -1

# The partition's layout and views are release 4.1's, and PAE_QUAD_RECORD
# holds their checksums (GDS with dates zeroed), so that a rebuild shows the
# layout repeating exactly. Release 3.0's record, flow/pae_quad_3_0.sha256,
# stays as history; its commit rebuilds to it.
PAE_QUAD_RECORD = flow/pae_quad_4_1.sha256
CHIRRIPO_PAE_RECORD = flow/chirripo_pae_4_1.sha256
PAE_QUAD_IDENTITY_FILES = pae_quad_final.def pae_quad.gds pae_quad.lef pae_quad_slow.lib pae_quad_typ.lib pae_quad_fast.lib
pae_quad-identity: $(PAE_QUAD_FINAL_DEF) $(PAE_QUAD_GDS) $(PAE_QUAD_VIEWS)
	python3 scripts/layout_identity.py --expect $(PAE_QUAD_RECORD) $(addprefix build/pae_quad/,$(PAE_QUAD_IDENTITY_FILES))

# the top's final DEF and GDS of release 4.1, held the same way
.PHONY: chirripo_pae-identity pae_quad-identity-record chirripo_pae-identity-record
chirripo_pae-identity: $(CHIRRIPO_PAE_FINAL_DEF) $(CHIRRIPO_PAE_GDS)
	python3 scripts/layout_identity.py --expect $(CHIRRIPO_PAE_RECORD) $^

pae_quad-identity-record: $(PAE_QUAD_FINAL_DEF) $(PAE_QUAD_GDS) $(PAE_QUAD_VIEWS)
	python3 scripts/layout_identity.py --write --expect $(PAE_QUAD_RECORD) $(addprefix build/pae_quad/,$(PAE_QUAD_IDENTITY_FILES))

chirripo_pae-identity-record: $(CHIRRIPO_PAE_FINAL_DEF) $(CHIRRIPO_PAE_GDS)
	python3 scripts/layout_identity.py --write --expect $(CHIRRIPO_PAE_RECORD) $^
