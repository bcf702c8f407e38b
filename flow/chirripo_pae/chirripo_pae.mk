# chirripo_pae top: synthesis with the partition as a black box, then
# placement, clock tree, routing and the merged layout, each stage starting
# from the database that the stage before it saved
CHIRRIPO_PAE_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CHIRRIPO_PAE_NETLIST = build/chirripo_pae/synth/chirripo_pae.v
CHIRRIPO_PAE_ORFS_RESULTS = build/chirripo_pae/orfs/results/ihp-sg13g2/chirripo_pae/base
CHIRRIPO_PAE_PLACED_ODB = $(CHIRRIPO_PAE_ORFS_RESULTS)/3_place.odb
CHIRRIPO_PAE_CTS_ODB = $(CHIRRIPO_PAE_ORFS_RESULTS)/4_cts.odb
CHIRRIPO_PAE_GRT_ODB = $(CHIRRIPO_PAE_ORFS_RESULTS)/5_1_grt.odb
CHIRRIPO_PAE_ROUTED_ODB = $(CHIRRIPO_PAE_ORFS_RESULTS)/5_route.odb
CHIRRIPO_PAE_ECO_RESULTS = build/chirripo_pae/orfs/results/ihp-sg13g2/chirripo_pae/eco
CHIRRIPO_PAE_ECO_ODB = $(CHIRRIPO_PAE_ECO_RESULTS)/5_route.odb
CHIRRIPO_PAE_FINAL_ODB = $(CHIRRIPO_PAE_ECO_RESULTS)/6_final.odb
CHIRRIPO_PAE_PLACED_DEF = build/chirripo_pae/chirripo_pae_placed.def
CHIRRIPO_PAE_FINAL_DEF = build/chirripo_pae/chirripo_pae_final.def
CHIRRIPO_PAE_GDS = build/chirripo_pae/chirripo_pae.gds
CHIRRIPO_PAE_IMAGE = doc/images/chirripo_pae_placed.png
CHIRRIPO_PAE_PLACE_SCRIPTS = flow/scripts/chirripo_pae_die.tcl flow/scripts/chirripo_pae_floorplan.tcl \
  flow/scripts/chirripo_pae_pdn.tcl flow/scripts/chirripo_pae_regions.tcl flow/scripts/chirripo_pae_resize_pre.tcl \
  flow/scripts/chirripo_pae_scan.tcl \
  flow/scripts/scan_replace.tcl flow/scripts/spare_cells.tcl flow/libraries.mk flow/spares.mk
CHIRRIPO_PAE_CTS_SCRIPTS = flow/scripts/chirripo_pae_clock_pre.tcl flow/scripts/chirripo_pae_clock_trunk.tcl flow/chirripo_pae/config.mk \
  constraints/pae_quad_budget.sdc
CHIRRIPO_PAE_ROUTE_SCRIPTS = flow/scripts/chirripo_pae_antenna.tcl flow/scripts/chirripo_pae_route_check.tcl \
  flow/scripts/chirripo_pae_fastroute.tcl
# the tops' hook before global routing, with the routing stage's layer
# adjustments
CHIRRIPO_PAE_TOP_ROUTE_SCRIPTS = $(CHIRRIPO_PAE_ROUTE_SCRIPTS) flow/scripts/chirripo_pae_route_pre.tcl \
  flow/scripts/route_adjustments.tcl
CHIRRIPO_PAE_SDC = constraints/chirripo_pae_func.sdc constraints/chirripo_pae_shift.sdc
QUAD_DIR ?= $(abspath build/pae_quad)
QUAD_ABSTRACT = $(QUAD_DIR)/pae_quad.lef $(QUAD_DIR)/pae_quad_slow.lib $(QUAD_DIR)/pae_quad_fast.lib
QUAD_CLOCK_REPORT = $(QUAD_DIR)/pae_quad_clock_slow.txt

# The partition's own rules name its files by relative paths.
ifeq ($(QUAD_DIR),$(abspath build/pae_quad))
$(QUAD_ABSTRACT) $(QUAD_CLOCK_REPORT): $(QUAD_DIR)/%: build/pae_quad/%
	@:
endif

build/chirripo_pae/% chirripo_pae-% $(CHIRRIPO_PAE_IMAGE): LEVEL = chirripo_pae
# the placer and router repeat exactly only at one thread count
build/chirripo_pae/% chirripo_pae-% $(CHIRRIPO_PAE_IMAGE): THREADS = 4
# The ECO stage's extraction read the top's setup 0.035 ns below the
# sign-off's on the trial (+0.521 against +0.556 ns), where it reads the
# partition's 0.105 ns above, and the reference SRAM's reads, which no sizing
# moves, sit near +0.48 ns in it. The top's setup margin is therefore the
# floor with 0.03 ns.
build/chirripo_pae/%: ECO_SETUP_MARGIN = 0.42
build/chirripo_pae/% chirripo_pae-% $(CHIRRIPO_PAE_IMAGE): LAYOUT_CONFIG = flow/chirripo_pae/config.mk
build/chirripo_pae/% chirripo_pae-% $(CHIRRIPO_PAE_IMAGE): FUNC_SDC = constraints/chirripo_pae_func.sdc
build/chirripo_pae/% chirripo_pae-% $(CHIRRIPO_PAE_IMAGE): RTL_FILES = $(CHIRRIPO_PAE_BLACKBOXES) $(CHIRRIPO_PAE_RTL)
build/chirripo_pae/% chirripo_pae-% $(CHIRRIPO_PAE_IMAGE): MACRO_NAMES = RM_IHPSG13_1P_512x32_c2_bm_bist

# a stage of the layout flow, with the saved stage before it taken as given
define chirripo_pae_stage
	rm -f $(foreach stage,$(3),$(CHIRRIPO_PAE_ORFS_RESULTS)/$(stage)_*)
	$(ORFS_MAKE) $(foreach file,$(1),-o $(abspath $(CHIRRIPO_PAE_ORFS_RESULTS)/$(file))) $(2) \
	  > $(BUILD_DIR)/$(4).log 2>&1 || (tail -30 $(BUILD_DIR)/$(4).log; false)
endef

.PHONY: chirripo_pae-synth chirripo_pae-place chirripo_pae-image chirripo_pae-early
.PHONY: chirripo_pae-cts chirripo_pae-route chirripo_pae-final chirripo_pae-checks chirripo_pae-checks-faults chirripo_pae-eco-fault
chirripo_pae-synth: $(CHIRRIPO_PAE_NETLIST)
chirripo_pae-place: $(CHIRRIPO_PAE_PLACED_DEF)
chirripo_pae-image: $(CHIRRIPO_PAE_IMAGE)
chirripo_pae-cts: $(CHIRRIPO_PAE_CTS_ODB)
chirripo_pae-route: $(CHIRRIPO_PAE_ROUTED_ODB)
chirripo_pae-final: $(CHIRRIPO_PAE_FINAL_DEF) $(CHIRRIPO_PAE_GDS) build/chirripo_pae/clock_report.txt

$(CHIRRIPO_PAE_NETLIST): $(call content,$(CHIRRIPO_PAE_RTL) tools/synth.tcl $(CHIRRIPO_PAE_SDC) flow/libraries.mk)
	$(run_synthesis)

# Placement and the clock tree read release 3.0's partition views
# (flow/record_partitions.mk); routing, the ECO stage and finishing read this
# release's.
$(CHIRRIPO_PAE_PLACED_ODB) $(CHIRRIPO_PAE_CTS_ODB): private export QUAD_DIR = $(RECORD_BASE_QUAD)

# floorplan, grid, regions, scan and placement
$(CHIRRIPO_PAE_PLACED_ODB): $(CHIRRIPO_PAE_NETLIST) $(RECORD_BASE_VIEWS) \
  $(call content,flow/chirripo_pae/config.mk $(CHIRRIPO_PAE_PLACE_SCRIPTS) $(CHIRRIPO_PAE_SDC))
	rm -rf $(ORFS_DIR)
	$(seed_layout)
	$(ORFS_MAKE) place > $(BUILD_DIR)/place.log 2>&1 || (tail -30 $(BUILD_DIR)/place.log; false)

$(CHIRRIPO_PAE_PLACED_DEF): $(CHIRRIPO_PAE_PLACED_ODB) $(call content,flow/scripts/chirripo_pae_report.tcl)
	DESIGN_ODB=$< DESIGN_SDC=$(FUNC_SDC) QUAD_LIB=$(QUAD_DIR)/pae_quad_slow.lib DEF_OUT=$@ \
	  $(LAYOUT_SCRIPT) flow/scripts/chirripo_pae_report.tcl > $(BUILD_DIR)/placed_report.txt 2>&1 \
	  || (tail -20 $(BUILD_DIR)/placed_report.txt; false)
	grep -E '^(die|wns|tns|worst)' $(BUILD_DIR)/placed_report.txt

$(CHIRRIPO_PAE_IMAGE): $(CHIRRIPO_PAE_PLACED_DEF) $(call content,flow/scripts/chirripo_pae_image.tcl)
	mkdir -p $(dir $@)
	DESIGN_DEF=$< QUAD_LEF=$(QUAD_DIR)/pae_quad.lef IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -no_splash -exit flow/scripts/chirripo_pae_image.tcl

# clock trunk and tree, on the placed database
$(CHIRRIPO_PAE_CTS_ODB): $(CHIRRIPO_PAE_PLACED_ODB) $(call content,$(CHIRRIPO_PAE_CTS_SCRIPTS)) $(RECORD_BASE_VIEWS)
	$(call chirripo_pae_stage,3_place.odb 3_place.sdc,cts,4 5 6,cts)
	grep -E '^(trunk|partition|registers|delay)' $(BUILD_DIR)/cts.log

# antenna cells and global routing, on the database with the tree; detailed
# routing follows as a stage of its own, and only once global routing's last
# pass leaves no gcell edge over its adjusted capacity
$(CHIRRIPO_PAE_GRT_ODB): $(CHIRRIPO_PAE_CTS_ODB) $(QUAD_ABSTRACT) $(call content,$(CHIRRIPO_PAE_TOP_ROUTE_SCRIPTS))
	$(call chirripo_pae_stage,4_cts.odb 4_cts.sdc,grt,5 6,grt)
	grep -E '^(antenna|global route|routing stage)' $(BUILD_DIR)/grt.log
	$(call check_route_overflow,$(BUILD_DIR)/grt.log) || (rm -f $@; false)

$(CHIRRIPO_PAE_ROUTED_ODB): $(CHIRRIPO_PAE_GRT_ODB)
	rm -f $(CHIRRIPO_PAE_ORFS_RESULTS)/5_2_* $(CHIRRIPO_PAE_ORFS_RESULTS)/5_3_* $(CHIRRIPO_PAE_ORFS_RESULTS)/5_route.* \
	  $(CHIRRIPO_PAE_ORFS_RESULTS)/6_*
	$(ORFS_MAKE) $(foreach file,4_cts.odb 4_cts.sdc 5_1_grt.odb 5_1_grt.sdc,-o $(abspath $(CHIRRIPO_PAE_ORFS_RESULTS)/$(file))) route \
	  > $(BUILD_DIR)/route.log 2>&1 || (tail -30 $(BUILD_DIR)/route.log; false)

# ECO stage on the routed database
$(CHIRRIPO_PAE_ECO_ODB): $(CHIRRIPO_PAE_ROUTED_ODB) $(call content,$(ECO_SCRIPTS) $(CHIRRIPO_PAE_SDC)) $(QUAD_ABSTRACT)
	$(call eco_stage,$(FUNC_SDC))

# fill, reports and the layout merged with the partition and memory layouts,
# from the stage's database
$(CHIRRIPO_PAE_FINAL_ODB): $(CHIRRIPO_PAE_ECO_ODB)
	$(eco_finish)

chirripo_pae-eco-fault: $(CHIRRIPO_PAE_ROUTED_ODB)
	$(call eco_fault,$(FUNC_SDC))

$(CHIRRIPO_PAE_FINAL_DEF): $(CHIRRIPO_PAE_FINAL_ODB)
	$(call write_layout_def,$<,$@)

# The partition's layout carries its pins on the drawing datatype as well as
# on the pin datatype, so the top's wires meet them without a copy.
$(CHIRRIPO_PAE_GDS): $(CHIRRIPO_PAE_FINAL_ODB)
	cp $(CHIRRIPO_PAE_ECO_RESULTS)/6_final.gds $@

# partition pin arrivals, register spread and slack, one corner a session:
# $(1) final database, $(2) its parasitics
define chirripo_pae_clock_report
	rm -f $@
	for corner in slow fast; do \
	  REPORT_CORNER=$$corner QUAD_DIR=$(QUAD_DIR) DESIGN_ODB=$(1) DESIGN_SPEF=$(2) DESIGN_SDC=$(FUNC_SDC) \
	    $(LAYOUT_SCRIPT) flow/scripts/chirripo_pae_clock_report.tcl 2>&1 \
	    | grep -E '^(partition|registers|flat|slack)' >> $@ || exit 1; \
	done
	cat $@
endef

build/chirripo_pae/clock_report.txt: $(CHIRRIPO_PAE_FINAL_ODB) $(call content,flow/scripts/chirripo_pae_clock_report.tcl)
	$(call chirripo_pae_clock_report,$<,$(CHIRRIPO_PAE_ECO_RESULTS)/6_final.spef)

chirripo_pae-early: $(CHIRRIPO_PAE_PLACED_DEF)
	signoff run signoff/chirripo_pae.toml --early $(CHIRRIPO_PAE_PLACED_DEF) --out build/signoff_early_top

# the south port registers at the south pins, on the placed top and on the
# final one once it exists
define check_top_floorplan
	DESIGN_ODB=$(1) LAYOUT_CONFIG=$(LAYOUT_CONFIG) QUAD_LIB=$(QUAD_DIR)/pae_quad_slow.lib \
	  $(LAYOUT_SCRIPT) scripts/check_top_floorplan.tcl
endef

chirripo_pae-checks: $(CHIRRIPO_PAE_PLACED_DEF)
	$(call check_top_floorplan,$(CHIRRIPO_PAE_PLACED_ODB)) > $(BUILD_DIR)/check_floorplan.log 2>&1 \
	  || (tail -20 $(BUILD_DIR)/check_floorplan.log; false)
	grep -E '^(south|excepted|    outside|MISS|PASS|FAIL)' $(BUILD_DIR)/check_floorplan.log
	$(if $(wildcard $(CHIRRIPO_PAE_FINAL_ODB)),set -o pipefail; $(call check_top_floorplan,$(CHIRRIPO_PAE_FINAL_ODB)) | grep -E '^(south|excepted|PASS|FAIL|MISS)')
	$(call check_spares,$(CHIRRIPO_PAE_PLACED_ODB),$(BUILD_DIR)/check_spares.log)
	$(if $(wildcard $(CHIRRIPO_PAE_FINAL_ODB)),$(call check_spares,$(CHIRRIPO_PAE_FINAL_ODB),$(BUILD_DIR)/check_spares_final.log))

# the same check on a register moved out of the region, which passes only if
# the check reports it
chirripo_pae-checks-faults: $(CHIRRIPO_PAE_PLACED_ODB)
	mkdir -p $(BUILD_DIR)/checks
	DESIGN_ODB=$< FAULTS_ODB=$(BUILD_DIR)/checks/faults.odb \
	  $(LAYOUT_SCRIPT) tests/cases/chirripo_pae_faults/plant.tcl > $(BUILD_DIR)/checks/plant.log 2>&1
	! $(call check_top_floorplan,$(BUILD_DIR)/checks/faults.odb) > $(BUILD_DIR)/checks/floorplan.log 2>&1
	grep -q '^MISS south port registers: 1 outside' $(BUILD_DIR)/checks/floorplan.log
	sed -n 's/^    outside: /planted fault reported, outside the south region: /p' $(BUILD_DIR)/checks/floorplan.log
