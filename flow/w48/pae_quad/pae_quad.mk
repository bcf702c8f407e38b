# pae_quad partition of the derivative with 256x48 memories. The level and
# its module keep the base's names, so its stages take the base's scripts and
# write to a build folder of their own.
W48_PAE_QUAD_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/pae_quad_w48.json"))["files"]))')
W48_PAE_QUAD_BUILD = build/w48/pae_quad
W48_PAE_QUAD_MEMORY = RM_IHPSG13_1P_256x48_c2_bm_bist
W48_PAE_QUAD_NETLIST = $(W48_PAE_QUAD_BUILD)/synth/pae_quad.v
W48_PAE_QUAD_RESULTS = $(W48_PAE_QUAD_BUILD)/orfs/results/ihp-sg13g2/pae_quad
W48_PAE_QUAD_PLACED_ODB = $(W48_PAE_QUAD_RESULTS)/base/3_place.odb
W48_PAE_QUAD_PLACED_DEF = $(W48_PAE_QUAD_BUILD)/pae_quad_placed.def
W48_PAE_QUAD_GRT_ODB = $(W48_PAE_QUAD_RESULTS)/base/5_1_grt.odb
W48_PAE_QUAD_ROUTED_ODB = $(W48_PAE_QUAD_RESULTS)/base/5_route.odb
W48_PAE_QUAD_ECO_ODB = $(W48_PAE_QUAD_RESULTS)/eco/5_route.odb
W48_PAE_QUAD_FINAL_ODB = $(W48_PAE_QUAD_RESULTS)/eco/6_final.odb
W48_PAE_QUAD_FINAL_DEF = $(W48_PAE_QUAD_BUILD)/pae_quad_final.def
W48_PAE_QUAD_GDS = $(W48_PAE_QUAD_BUILD)/pae_quad.gds
W48_PAE_QUAD_IMAGE = doc/images/pae_quad_w48_placed.png
W48_PAE_QUAD_VIEWS = $(addprefix $(W48_PAE_QUAD_BUILD)/,pae_quad.lef pae_quad_slow.lib pae_quad_typ.lib pae_quad_fast.lib)
W48_PAE_QUAD_CONFIG = flow/w48/pae_quad/config.mk
W48_PAE_QUAD_RECORD = flow/w48/pae_quad_4_1.sha256

$(W48_PAE_QUAD_BUILD)/% w48-pae_quad-% $(W48_PAE_QUAD_IMAGE): LEVEL = pae_quad
$(W48_PAE_QUAD_BUILD)/% w48-pae_quad-% $(W48_PAE_QUAD_IMAGE): BUILD_DIR = $(W48_PAE_QUAD_BUILD)
# the placer and router repeat exactly only at one thread count
$(W48_PAE_QUAD_BUILD)/% w48-pae_quad-% $(W48_PAE_QUAD_IMAGE): THREADS = 6
$(W48_PAE_QUAD_BUILD)/% w48-pae_quad-% $(W48_PAE_QUAD_IMAGE): LAYOUT_CONFIG = $(W48_PAE_QUAD_CONFIG)
$(W48_PAE_QUAD_BUILD)/% w48-pae_quad-% $(W48_PAE_QUAD_IMAGE): FUNC_SDC = constraints/pae_quad_func.sdc
$(W48_PAE_QUAD_BUILD)/% w48-pae_quad-% $(W48_PAE_QUAD_IMAGE): RTL_FILES = $(W48_PAE_QUAD_RTL)
$(W48_PAE_QUAD_BUILD)/% w48-pae_quad-% $(W48_PAE_QUAD_IMAGE): MACRO_NAMES = $(W48_PAE_QUAD_MEMORY)
$(W48_PAE_QUAD_BUILD)/% w48-pae_quad-% $(W48_PAE_QUAD_IMAGE): LIBRARY_MEMORY = $(W48_PAE_QUAD_MEMORY)
$(W48_PAE_QUAD_BUILD)/% w48-pae_quad-% $(W48_PAE_QUAD_IMAGE): export MEMORY_MASTER = $(W48_PAE_QUAD_MEMORY)
$(W48_PAE_QUAD_BUILD)/% w48-pae_quad-% $(W48_PAE_QUAD_IMAGE): export LIBRARY_RECORD_DIR = $(abspath build/w48/libraries)
# ECO margins from the derivative's own layout of record: the stage read the
# partition's setup 0.103 ns and its hold 0.022 ns above the sign-off's, so
# the floors (0.39 and 0.03 ns) with those gaps and 0.007 and 0.018 ns more
# are the base's 0.5 and 0.07 ns.
$(W48_PAE_QUAD_BUILD)/% w48-pae_quad-% $(W48_PAE_QUAD_IMAGE): private ECO_SETUP_MARGIN = 0.5
$(W48_PAE_QUAD_BUILD)/% w48-pae_quad-% $(W48_PAE_QUAD_IMAGE): private ECO_HOLD_MARGIN = 0.07

.PHONY: w48-pae_quad-synth w48-pae_quad-place w48-pae_quad-route w48-pae_quad-image w48-pae_quad-views
.PHONY: w48-pae_quad-early w48-pae_quad-checks w48-pae_quad-checks-faults w48-pae_quad-equivalence
.PHONY: w48-pae_quad-identity w48-pae_quad-identity-record
w48-pae_quad-synth: $(W48_PAE_QUAD_NETLIST)
w48-pae_quad-place: $(W48_PAE_QUAD_PLACED_DEF)
w48-pae_quad-route: $(W48_PAE_QUAD_FINAL_DEF) $(W48_PAE_QUAD_GDS)
w48-pae_quad-image: $(W48_PAE_QUAD_IMAGE)
w48-pae_quad-views: $(W48_PAE_QUAD_VIEWS)

$(W48_PAE_QUAD_NETLIST): $(call content,$(W48_PAE_QUAD_RTL) tools/synth.tcl $(PAE_QUAD_SDC) flow/libraries.mk)
	$(run_synthesis)

$(W48_PAE_QUAD_PLACED_ODB): $(W48_PAE_QUAD_NETLIST) $(call content,$(W48_PAE_QUAD_CONFIG) $(PAE_QUAD_SCRIPTS) $(PAE_QUAD_SDC))
	rm -rf $(ORFS_DIR)
	$(seed_layout)
	$(ORFS_MAKE) place > $(BUILD_DIR)/place.log 2>&1 || (tail -30 $(BUILD_DIR)/place.log; false)

$(W48_PAE_QUAD_PLACED_DEF): $(W48_PAE_QUAD_PLACED_ODB) $(call content,flow/scripts/placed_report.tcl)
	DESIGN_ODB=$< DESIGN_SDC=$(FUNC_SDC) DEF_OUT=$@ \
	  $(LAYOUT_SCRIPT) flow/scripts/placed_report.tcl | tee $(BUILD_DIR)/placed_report.txt

# Tree and routes are redone on the placed database, as for the base, with
# the route gate between global and detailed routing. The global route takes
# the routing stage's own layer adjustments (flow/scripts/route_adjustments.tcl).
$(W48_PAE_QUAD_GRT_ODB): $(W48_PAE_QUAD_PLACED_ODB) $(call content,flow/scripts/pae_quad_post_cts.tcl flow/scripts/route_adjustments.tcl)
	rm -f $(ORFS_RESULTS)/4_* $(ORFS_RESULTS)/5_*
	$(ORFS_MAKE) -o $(abspath $(ORFS_RESULTS))/3_place.odb -o $(abspath $(ORFS_RESULTS))/3_place.sdc grt \
	  > $(BUILD_DIR)/grt.log 2>&1 || (tail -30 $(BUILD_DIR)/grt.log; false)
	$(call check_route_overflow,$(BUILD_DIR)/grt.log) || (rm -f $@; false)

$(W48_PAE_QUAD_ROUTED_ODB): $(W48_PAE_QUAD_GRT_ODB)
	rm -f $(ORFS_RESULTS)/5_2_* $(ORFS_RESULTS)/5_3_* $(ORFS_RESULTS)/5_route.*
	$(ORFS_MAKE) $(foreach file,3_place.odb 3_place.sdc 4_cts.odb 4_cts.sdc 5_1_grt.odb 5_1_grt.sdc,-o $(abspath $(ORFS_RESULTS))/$(file)) route \
	  > $(BUILD_DIR)/route.log 2>&1 || (tail -30 $(BUILD_DIR)/route.log; false)

$(W48_PAE_QUAD_ECO_ODB): $(W48_PAE_QUAD_ROUTED_ODB) $(call content,$(ECO_SCRIPTS) $(PAE_QUAD_SDC))
	$(call eco_stage,$(FUNC_SDC))

$(W48_PAE_QUAD_FINAL_ODB): $(W48_PAE_QUAD_ECO_ODB)
	$(eco_finish)

$(W48_PAE_QUAD_FINAL_DEF): $(W48_PAE_QUAD_FINAL_ODB)
	$(call write_layout_def,$<,$@)

$(W48_PAE_QUAD_GDS): $(W48_PAE_QUAD_FINAL_ODB)
	cp $(ECO_RESULTS)/6_final.gds $@

$(W48_PAE_QUAD_IMAGE): $(W48_PAE_QUAD_PLACED_DEF) $(call content,flow/scripts/layout_image.tcl)
	mkdir -p $(dir $@)
	DESIGN_DEF=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/scripts/layout_image.tcl

# abstract and timing views, each in a session of its own
$(W48_PAE_QUAD_BUILD)/pae_quad_%.lib: $(W48_PAE_QUAD_FINAL_ODB) $(call content,flow/scripts/layout_views.tcl $(PAE_QUAD_SDC))
	LIBRARY_STEP=pae_quad_views DESIGN_ODB=$< DESIGN_SDC=$(FUNC_SDC) VIEW_CORNER=$* LIB_OUT=$@ \
	  $(LAYOUT_SCRIPT) flow/scripts/layout_views.tcl > $(BUILD_DIR)/views_$*.log 2>&1 || (tail -20 $(BUILD_DIR)/views_$*.log; false)

$(W48_PAE_QUAD_BUILD)/pae_quad.lef: $(W48_PAE_QUAD_FINAL_ODB) $(call content,flow/scripts/layout_views.tcl)
	DESIGN_ODB=$< LEF_OUT=$@ \
	  $(LAYOUT_SCRIPT) flow/scripts/layout_views.tcl > $(BUILD_DIR)/views_lef.log 2>&1 || (tail -20 $(BUILD_DIR)/views_lef.log; false)

# clock arrivals of the routed partition from its own clock pin, one corner a session
$(W48_PAE_QUAD_BUILD)/pae_quad_clock_%.txt: $(W48_PAE_QUAD_FINAL_ODB) $(call content,scripts/clock_report.tcl $(PAE_QUAD_SDC))
	LIBRARY_STEP=pae_quad_clock_report CLOCK_LEVEL=pae_quad CLOCK_CORNER=$* CLOCK_QUAD_ODB=$< \
	  $(LAYOUT_SCRIPT) scripts/clock_report.tcl > $(BUILD_DIR)/clock_$*.log 2>&1 || (tail -20 $(BUILD_DIR)/clock_$*.log; false)
	sed -n '/^clock report/,$$p' $(BUILD_DIR)/clock_$*.log > $@
	grep -E '^(registers|SRAM)' $@

w48-pae_quad-early: $(W48_PAE_QUAD_PLACED_DEF)
	signoff run signoff/pae_quad_w48.toml --early $(W48_PAE_QUAD_PLACED_DEF) --out build/w48/signoff_early_quad

# checks of the placed partition, and of the routed one once it exists
W48_PAE_QUAD_LOGS = $(W48_PAE_QUAD_BUILD)/orfs/logs/ihp-sg13g2/pae_quad/base

w48-pae_quad-checks: $(W48_PAE_QUAD_PLACED_DEF)
	$(call check_placed_flow,$(W48_PAE_QUAD_PLACED_ODB),func,$(FUNC_SDC) constraints/pae_quad_budget.sdc,\
	  $(wildcard $(W48_PAE_QUAD_LOGS)/[123]_*.log) $(BUILD_DIR)/placed_report.txt)
	$(call check_placed_flow,$(W48_PAE_QUAD_PLACED_ODB),shift,constraints/pae_quad_shift.sdc,)
	$(call check_floorplan,$(W48_PAE_QUAD_PLACED_ODB),$(LAYOUT_CONFIG))
	$(if $(wildcard $(W48_PAE_QUAD_FINAL_ODB)),$(call check_floorplan,$(W48_PAE_QUAD_FINAL_ODB),$(LAYOUT_CONFIG)))
	$(call check_spares,$(W48_PAE_QUAD_PLACED_ODB),$(BUILD_DIR)/check_spares.log)
	$(if $(wildcard $(W48_PAE_QUAD_FINAL_ODB)),$(call check_spares,$(W48_PAE_QUAD_FINAL_ODB),$(BUILD_DIR)/check_spares_final.log))

# the base's planted faults on the derivative's placed partition
w48-pae_quad-checks-faults: $(W48_PAE_QUAD_PLACED_ODB)
	mkdir -p $(BUILD_DIR)/checks
	DESIGN_ODB=$< FAULTS_ODB=$(BUILD_DIR)/checks/faults.odb \
	  $(LAYOUT_SCRIPT) $(PAE_QUAD_FAULTS)/plant.tcl > $(BUILD_DIR)/checks/plant.log 2>&1
	! $(call check_placed_flow,$(BUILD_DIR)/checks/faults.odb,func,$(PAE_QUAD_FAULTS)/func.sdc,) > $(BUILD_DIR)/checks/placed_flow.log 2>&1
	sed -n '/^placed flow check/,$$p' $(BUILD_DIR)/checks/placed_flow.log
	grep -q '^FAIL: unmatched names in the SDC, check_setup warnings, illegal macros, supply pins on no net, supply nets cut apart$$' \
	  $(BUILD_DIR)/checks/placed_flow.log
	! $(call check_floorplan,$(BUILD_DIR)/checks/faults.odb,$(PAE_QUAD_FAULTS)/config.mk) > $(BUILD_DIR)/checks/floorplan.log 2>&1
	sed -n '/^utilization/,$$p' $(BUILD_DIR)/checks/floorplan.log
	grep -q '^FAIL: utilization, halos, memories, pin sides, scan chains, routing layers$$' $(BUILD_DIR)/checks/floorplan.log
	grep -q 'takes its scan input inverted' $(BUILD_DIR)/checks/floorplan.log

# the netlist after global placement and scan stitching, against the RTL
W48_PAE_QUAD_PLACED_NETLIST = $(W48_PAE_QUAD_BUILD)/pae_quad_placed.v
W48_PAE_QUAD_FUNCTIONAL_NETLIST = $(W48_PAE_QUAD_BUILD)/pae_quad_placed_functional.v
W48_PAE_QUAD_EQUIVALENCE_DIR = $(shell realpath -m build)/w48/pae_quad/equivalence

$(W48_PAE_QUAD_PLACED_NETLIST): $(W48_PAE_QUAD_PLACED_ODB) $(call content,flow/scripts/pae_quad_netlist.tcl)
	DESIGN_ODB=$< NETLIST_OUT=$@ CHECKED_NETLIST_OUT=$(W48_PAE_QUAD_FUNCTIONAL_NETLIST) REMOVED_PORTS=scan_out \
	  $(LAYOUT_SCRIPT) flow/scripts/pae_quad_netlist.tcl > $(BUILD_DIR)/netlist.log 2>&1 || (tail -20 $(BUILD_DIR)/netlist.log; false)

w48-pae_quad-equivalence: $(W48_PAE_QUAD_PLACED_NETLIST)
	$(call prove_netlist,$(W48_PAE_QUAD_EQUIVALENCE_DIR),$(LIB_STDCELL_SLOW) $(LIB_SRAM_SLOW),$(W48_PAE_QUAD_FUNCTIONAL_NETLIST),scan_out,smp_clk,scan_en: 0)

# The layout of record and its views against their checksums; the record is
# written once, from the layout that is released.
W48_PAE_QUAD_IDENTITY_FILES = $(W48_PAE_QUAD_FINAL_DEF) $(W48_PAE_QUAD_GDS) $(W48_PAE_QUAD_VIEWS)

w48-pae_quad-identity: $(W48_PAE_QUAD_IDENTITY_FILES)
	test -f $(W48_PAE_QUAD_RECORD) || (echo "FAIL layout identity: no record $(W48_PAE_QUAD_RECORD)"; false)
	python3 scripts/layout_identity.py --expect $(W48_PAE_QUAD_RECORD) $^

w48-pae_quad-identity-record: $(W48_PAE_QUAD_IDENTITY_FILES)
	python3 scripts/layout_identity.py --write --expect $(W48_PAE_QUAD_RECORD) $^
