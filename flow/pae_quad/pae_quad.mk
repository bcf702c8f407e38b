# pae_quad partition: synthesis, floorplan, grid, scan, placement and routing
PAE_QUAD_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/pae_quad.json"))["files"]))')
PAE_QUAD_NETLIST = build/pae_quad/synth/pae_quad.v
PAE_QUAD_PLACED_ODB = build/pae_quad/orfs/results/ihp-sg13g2/pae_quad/base/3_place.odb
PAE_QUAD_PLACED_DEF = build/pae_quad/pae_quad_placed.def
PAE_QUAD_FINAL_ODB = build/pae_quad/orfs/results/ihp-sg13g2/pae_quad/base/6_final.odb
PAE_QUAD_FINAL_DEF = build/pae_quad/pae_quad_final.def
PAE_QUAD_GDS = build/pae_quad/pae_quad.gds
PAE_QUAD_IMAGE = doc/images/pae_quad_placed.png
PAE_QUAD_VIEWS = build/pae_quad/pae_quad.lef build/pae_quad/pae_quad_slow.lib build/pae_quad/pae_quad_typ.lib build/pae_quad/pae_quad_fast.lib
PAE_QUAD_SCRIPTS = $(wildcard flow/scripts/pae_quad_*.tcl) flow/scripts/scan_replace.tcl flow/scripts/scan_stitch.tcl
PAE_QUAD_SDC = constraints/pae_quad_func.sdc constraints/pae_quad_ports.sdc

build/pae_quad/% pae_quad-% $(PAE_QUAD_IMAGE): LEVEL = pae_quad
build/pae_quad/% pae_quad-% $(PAE_QUAD_IMAGE): LAYOUT_CONFIG = flow/pae_quad/config.mk
build/pae_quad/% pae_quad-% $(PAE_QUAD_IMAGE): FUNC_SDC = constraints/pae_quad_func.sdc
build/pae_quad/% pae_quad-% $(PAE_QUAD_IMAGE): RTL_FILES = $(PAE_QUAD_RTL)
build/pae_quad/% pae_quad-% $(PAE_QUAD_IMAGE): MACRO_NAMES = RM_IHPSG13_1P_512x32_c2_bm_bist

.PHONY: pae_quad-synth pae_quad-place pae_quad-route pae_quad-image pae_quad-views pae_quad-early
pae_quad-synth: $(PAE_QUAD_NETLIST)
pae_quad-place: $(PAE_QUAD_PLACED_DEF)
pae_quad-route: $(PAE_QUAD_FINAL_DEF) $(PAE_QUAD_GDS)
pae_quad-image: $(PAE_QUAD_IMAGE)
pae_quad-views: $(PAE_QUAD_VIEWS)

$(PAE_QUAD_NETLIST): $(PAE_QUAD_RTL) tools/synth.tcl $(PAE_QUAD_SDC)
	$(run_synthesis)

$(PAE_QUAD_PLACED_ODB): $(PAE_QUAD_NETLIST) flow/pae_quad/config.mk $(PAE_QUAD_SCRIPTS) $(PAE_QUAD_SDC)
	rm -rf $(ORFS_DIR)
	$(seed_layout)
	$(ORFS_MAKE) place > $(BUILD_DIR)/place.log 2>&1 || (tail -30 $(BUILD_DIR)/place.log; false)

$(PAE_QUAD_PLACED_DEF): $(PAE_QUAD_PLACED_ODB) flow/scripts/placed_report.tcl
	DESIGN_ODB=$< DESIGN_SDC=$(FUNC_SDC) DEF_OUT=$@ \
	  $(LAYOUT_SCRIPT) flow/scripts/placed_report.tcl | tee $(BUILD_DIR)/placed_report.txt

# clock tree, routing and the merged GDS, on from the placed database
$(PAE_QUAD_FINAL_ODB): $(PAE_QUAD_PLACED_ODB) flow/scripts/pae_quad_post_cts.tcl
	$(ORFS_MAKE) finish > $(BUILD_DIR)/route.log 2>&1 || (tail -30 $(BUILD_DIR)/route.log; false)

$(PAE_QUAD_FINAL_DEF): $(PAE_QUAD_FINAL_ODB)
	$(call write_layout_def,$<,$@)

$(PAE_QUAD_GDS): $(PAE_QUAD_FINAL_ODB)
	cp $(ORFS_RESULTS)/6_final.gds $@

$(PAE_QUAD_IMAGE): $(PAE_QUAD_PLACED_DEF) flow/scripts/layout_image.tcl
	mkdir -p $(dir $@)
	DESIGN_DEF=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/scripts/layout_image.tcl

# abstract and timing views for the top, from the placed partition until it is routed
build/pae_quad/pae_quad_%.lib: $(PAE_QUAD_PLACED_ODB) flow/scripts/partition_views.tcl
	DESIGN_ODB=$< DESIGN_SDC=$(FUNC_SDC) VIEW_CORNER=$* CLOCK_TREE_BUILT=0 LIB_OUT=$@ \
	  $(LAYOUT_SCRIPT) flow/scripts/partition_views.tcl > $(BUILD_DIR)/views_$*.log 2>&1 || (tail -20 $(BUILD_DIR)/views_$*.log; false)

build/pae_quad/pae_quad.lef: $(PAE_QUAD_PLACED_ODB) flow/scripts/partition_views.tcl
	DESIGN_ODB=$< DESIGN_SDC=$(FUNC_SDC) VIEW_CORNER=slow CLOCK_TREE_BUILT=0 LIB_OUT=$(BUILD_DIR)/views_lef_slow.lib LEF_OUT=$@ \
	  $(LAYOUT_SCRIPT) flow/scripts/partition_views.tcl > $(BUILD_DIR)/views_lef.log 2>&1 || (tail -20 $(BUILD_DIR)/views_lef.log; false)

pae_quad-early: $(PAE_QUAD_PLACED_DEF)
	signoff run signoff/pae_quad.toml --early $(PAE_QUAD_PLACED_DEF) --out build/signoff_early_quad
