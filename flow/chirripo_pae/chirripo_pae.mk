# chirripo_pae top: synthesis with the partition as a black box, floorplan,
# grid and global placement against the partition's abstract
CHIRRIPO_PAE_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CHIRRIPO_PAE_NETLIST = build/chirripo_pae/synth/chirripo_pae.v
CHIRRIPO_PAE_ORFS_RESULTS = build/chirripo_pae/orfs/results/ihp-sg13g2/chirripo_pae/base
CHIRRIPO_PAE_PLACED_ODB = $(CHIRRIPO_PAE_ORFS_RESULTS)/3_3_place_gp.odb
CHIRRIPO_PAE_PLACED_DEF = build/chirripo_pae/chirripo_pae_placed.def
CHIRRIPO_PAE_IMAGE = doc/images/chirripo_pae_placed.png
CHIRRIPO_PAE_SCRIPTS = $(filter-out %_image.tcl %_report.tcl,$(wildcard flow/scripts/chirripo_pae_*.tcl)) flow/scripts/scan_replace.tcl
CHIRRIPO_PAE_SDC = constraints/chirripo_pae_func.sdc constraints/chirripo_pae_shift.sdc
QUAD_DIR ?= $(abspath build/pae_quad)
QUAD_ABSTRACT = $(QUAD_DIR)/pae_quad.lef $(QUAD_DIR)/pae_quad_slow.lib $(QUAD_DIR)/pae_quad_fast.lib

build/chirripo_pae/% chirripo_pae-% $(CHIRRIPO_PAE_IMAGE): LEVEL = chirripo_pae
build/chirripo_pae/% chirripo_pae-% $(CHIRRIPO_PAE_IMAGE): LAYOUT_CONFIG = flow/chirripo_pae/config.mk
build/chirripo_pae/% chirripo_pae-% $(CHIRRIPO_PAE_IMAGE): FUNC_SDC = constraints/chirripo_pae_func.sdc
build/chirripo_pae/% chirripo_pae-% $(CHIRRIPO_PAE_IMAGE): RTL_FILES = $(CHIRRIPO_PAE_BLACKBOXES) $(CHIRRIPO_PAE_RTL)
build/chirripo_pae/% chirripo_pae-% $(CHIRRIPO_PAE_IMAGE): MACRO_NAMES = RM_IHPSG13_1P_512x32_c2_bm_bist

.PHONY: chirripo_pae-synth chirripo_pae-place chirripo_pae-image chirripo_pae-early
chirripo_pae-synth: $(CHIRRIPO_PAE_NETLIST)
chirripo_pae-place: $(CHIRRIPO_PAE_PLACED_DEF)
chirripo_pae-image: $(CHIRRIPO_PAE_IMAGE)

$(CHIRRIPO_PAE_NETLIST): $(CHIRRIPO_PAE_RTL) tools/synth.tcl $(CHIRRIPO_PAE_SDC)
	$(run_synthesis)

$(CHIRRIPO_PAE_PLACED_ODB): $(CHIRRIPO_PAE_NETLIST) $(QUAD_ABSTRACT) flow/chirripo_pae/config.mk $(CHIRRIPO_PAE_SCRIPTS) $(CHIRRIPO_PAE_SDC)
	rm -rf $(ORFS_DIR)
	$(seed_layout)
	$(ORFS_MAKE) $(abspath $@) > $(BUILD_DIR)/place.log 2>&1 || (tail -30 $(BUILD_DIR)/place.log; false)

$(CHIRRIPO_PAE_PLACED_DEF): $(CHIRRIPO_PAE_PLACED_ODB) flow/scripts/chirripo_pae_report.tcl
	DESIGN_ODB=$< DESIGN_SDC=$(FUNC_SDC) QUAD_LIB=$(QUAD_DIR)/pae_quad_slow.lib DEF_OUT=$@ \
	  $(LAYOUT_SCRIPT) flow/scripts/chirripo_pae_report.tcl > $(BUILD_DIR)/placed_report.txt 2>&1 \
	  || (tail -20 $(BUILD_DIR)/placed_report.txt; false)
	grep -E '^(die|wns|tns|worst)' $(BUILD_DIR)/placed_report.txt

$(CHIRRIPO_PAE_IMAGE): $(CHIRRIPO_PAE_PLACED_DEF) flow/scripts/chirripo_pae_image.tcl
	mkdir -p $(dir $@)
	DESIGN_DEF=$< QUAD_LEF=$(QUAD_DIR)/pae_quad.lef IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -no_splash -exit flow/scripts/chirripo_pae_image.tcl

chirripo_pae-early: $(CHIRRIPO_PAE_PLACED_DEF)
	signoff run signoff/chirripo_pae.toml --early $(CHIRRIPO_PAE_PLACED_DEF) --out build/signoff_early_top
