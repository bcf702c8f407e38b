# pae_quad partition: synthesis, floorplan, grid, scan, placement and routing
PAE_QUAD_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/pae_quad.json"))["files"]))')
PAE_QUAD_NETLIST = build/pae_quad/synth/pae_quad.v
PAE_QUAD_PLACED_ODB = build/pae_quad/orfs/results/ihp-sg13g2/pae_quad/base/3_place.odb
PAE_QUAD_PLACED_DEF = build/pae_quad/pae_quad_placed.def
PAE_QUAD_GRT_ODB = build/pae_quad/orfs/results/ihp-sg13g2/pae_quad/base/5_1_grt.odb
PAE_QUAD_ROUTED_ODB = build/pae_quad/orfs/results/ihp-sg13g2/pae_quad/base/5_route.odb
PAE_QUAD_ECO_ODB = build/pae_quad/orfs/results/ihp-sg13g2/pae_quad/eco/5_route.odb
PAE_QUAD_FINAL_ODB = build/pae_quad/orfs/results/ihp-sg13g2/pae_quad/eco/6_final.odb
PAE_QUAD_FINAL_DEF = build/pae_quad/pae_quad_final.def
PAE_QUAD_GDS = build/pae_quad/pae_quad.gds
PAE_QUAD_IMAGE = doc/images/pae_quad_placed.png
PAE_QUAD_VIEWS = build/pae_quad/pae_quad.lef build/pae_quad/pae_quad_slow.lib build/pae_quad/pae_quad_typ.lib build/pae_quad/pae_quad_fast.lib
PAE_QUAD_SCRIPTS = $(filter-out %_netlist.tcl %_port_timing.tcl,$(wildcard flow/scripts/pae_quad_*.tcl)) \
                   flow/scripts/scan_replace.tcl flow/scripts/scan_stitch.tcl flow/scripts/spare_cells.tcl \
                   flow/libraries.mk flow/spares.mk
PAE_QUAD_SDC = constraints/pae_quad_func.sdc constraints/pae_quad_ports.sdc

build/pae_quad/% pae_quad-% $(PAE_QUAD_IMAGE): LEVEL = pae_quad
# the placer and router repeat exactly only at one thread count
build/pae_quad/% pae_quad-% $(PAE_QUAD_IMAGE): THREADS = 6
build/pae_quad/% pae_quad-% $(PAE_QUAD_IMAGE): LAYOUT_CONFIG = flow/pae_quad/config.mk
build/pae_quad/% pae_quad-% $(PAE_QUAD_IMAGE): FUNC_SDC = constraints/pae_quad_func.sdc
build/pae_quad/% pae_quad-% $(PAE_QUAD_IMAGE): RTL_FILES = $(PAE_QUAD_RTL)
build/pae_quad/% pae_quad-% $(PAE_QUAD_IMAGE): MACRO_NAMES = RM_IHPSG13_1P_512x32_c2_bm_bist

.PHONY: pae_quad-synth pae_quad-place pae_quad-route pae_quad-image pae_quad-views pae_quad-early
.PHONY: pae_quad-checks pae_quad-checks-faults pae_quad-equivalence pae_quad-port-timing pae_quad-eco-fault
pae_quad-synth: $(PAE_QUAD_NETLIST)
pae_quad-place: $(PAE_QUAD_PLACED_DEF)
pae_quad-route: $(PAE_QUAD_FINAL_DEF) $(PAE_QUAD_GDS)
pae_quad-image: $(PAE_QUAD_IMAGE)
pae_quad-views: $(PAE_QUAD_VIEWS)

$(PAE_QUAD_NETLIST): $(call content,$(PAE_QUAD_RTL) tools/synth.tcl $(PAE_QUAD_SDC) flow/libraries.mk)
	$(run_synthesis)

$(PAE_QUAD_PLACED_ODB): $(PAE_QUAD_NETLIST) $(call content,flow/pae_quad/config.mk $(PAE_QUAD_SCRIPTS) $(PAE_QUAD_SDC))
	rm -rf $(ORFS_DIR)
	$(seed_layout)
	$(ORFS_MAKE) place > $(BUILD_DIR)/place.log 2>&1 || (tail -30 $(BUILD_DIR)/place.log; false)

$(PAE_QUAD_PLACED_DEF): $(PAE_QUAD_PLACED_ODB) $(call content,flow/scripts/placed_report.tcl)
	DESIGN_ODB=$< DESIGN_SDC=$(FUNC_SDC) DEF_OUT=$@ \
	  $(LAYOUT_SCRIPT) flow/scripts/placed_report.tcl | tee $(BUILD_DIR)/placed_report.txt

# Clock tree and global routing, on from the placed database. The stock flow
# judges its floorplan by the dates of the grid and macro scripts, so the
# placed database is taken as given, and the tree and routes of an earlier run
# are removed so that they are redone. Detailed routing follows as a stage of
# its own, and only once global routing's last pass leaves no gcell edge over
# its adjusted capacity.
$(PAE_QUAD_GRT_ODB): $(PAE_QUAD_PLACED_ODB) $(call content,flow/scripts/pae_quad_post_cts.tcl)
	rm -f $(ORFS_RESULTS)/4_* $(ORFS_RESULTS)/5_*
	$(ORFS_MAKE) -o $(abspath $(ORFS_RESULTS))/3_place.odb -o $(abspath $(ORFS_RESULTS))/3_place.sdc grt \
	  > $(BUILD_DIR)/grt.log 2>&1 || (tail -30 $(BUILD_DIR)/grt.log; false)
	$(call check_route_overflow,$(BUILD_DIR)/grt.log) || (rm -f $@; false)

$(PAE_QUAD_ROUTED_ODB): $(PAE_QUAD_GRT_ODB)
	rm -f $(ORFS_RESULTS)/5_2_* $(ORFS_RESULTS)/5_3_* $(ORFS_RESULTS)/5_route.*
	$(ORFS_MAKE) $(foreach file,3_place.odb 3_place.sdc 4_cts.odb 4_cts.sdc 5_1_grt.odb 5_1_grt.sdc,-o $(abspath $(ORFS_RESULTS))/$(file)) route \
	  > $(BUILD_DIR)/route.log 2>&1 || (tail -30 $(BUILD_DIR)/route.log; false)

# ECO stage on the routed database, then fill and the merged GDS from its output
$(PAE_QUAD_ECO_ODB): $(PAE_QUAD_ROUTED_ODB) $(call content,$(ECO_SCRIPTS) $(PAE_QUAD_SDC))
	$(call eco_stage,$(FUNC_SDC))

$(PAE_QUAD_FINAL_ODB): $(PAE_QUAD_ECO_ODB)
	$(eco_finish)

pae_quad-eco-fault: $(PAE_QUAD_ROUTED_ODB)
	$(call eco_fault,$(FUNC_SDC))

$(PAE_QUAD_FINAL_DEF): $(PAE_QUAD_FINAL_ODB)
	$(call write_layout_def,$<,$@)

$(PAE_QUAD_GDS): $(PAE_QUAD_FINAL_ODB)
	cp $(ECO_RESULTS)/6_final.gds $@

$(PAE_QUAD_IMAGE): $(PAE_QUAD_PLACED_DEF) $(call content,flow/scripts/layout_image.tcl)
	mkdir -p $(dir $@)
	DESIGN_DEF=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/scripts/layout_image.tcl

# abstract and timing views for the top, from the routed partition, each in a session of its own
build/pae_quad/pae_quad_%.lib: $(PAE_QUAD_FINAL_ODB) $(call content,flow/scripts/layout_views.tcl $(PAE_QUAD_SDC))
	LIBRARY_STEP=pae_quad_views DESIGN_ODB=$< DESIGN_SDC=$(FUNC_SDC) VIEW_CORNER=$* LIB_OUT=$@ \
	  $(LAYOUT_SCRIPT) flow/scripts/layout_views.tcl > $(BUILD_DIR)/views_$*.log 2>&1 || (tail -20 $(BUILD_DIR)/views_$*.log; false)

build/pae_quad/pae_quad.lef: $(PAE_QUAD_FINAL_ODB) $(call content,flow/scripts/layout_views.tcl)
	DESIGN_ODB=$< LEF_OUT=$@ \
	  $(LAYOUT_SCRIPT) flow/scripts/layout_views.tcl > $(BUILD_DIR)/views_lef.log 2>&1 || (tail -20 $(BUILD_DIR)/views_lef.log; false)

# clock arrivals of the routed partition from its own clock pin, one corner a
# session; the top balances its spine against these
build/pae_quad/pae_quad_clock_%.txt: $(PAE_QUAD_FINAL_ODB) $(call content,scripts/clock_report.tcl $(PAE_QUAD_SDC))
	LIBRARY_STEP=pae_quad_clock_report CLOCK_LEVEL=pae_quad CLOCK_CORNER=$* CLOCK_QUAD_ODB=$< \
	  $(LAYOUT_SCRIPT) scripts/clock_report.tcl > $(BUILD_DIR)/clock_$*.log 2>&1 || (tail -20 $(BUILD_DIR)/clock_$*.log; false)
	sed -n '/^clock report/,$$p' $(BUILD_DIR)/clock_$*.log > $@
	grep -E '^(registers|SRAM)' $@

pae_quad-early: $(PAE_QUAD_PLACED_DEF)
	signoff run signoff/pae_quad.toml --early $(PAE_QUAD_PLACED_DEF) --out build/signoff_early_quad

# checks of the placed partition: the flow's constraints, macros and supplies
# in each mode, then the floorplan and scan targets, also on the routed
# partition once it exists
PAE_QUAD_LOGS = build/pae_quad/orfs/logs/ihp-sg13g2/pae_quad/base
PAE_QUAD_FAULTS = tests/cases/pae_quad_faults

define check_placed_flow
	DESIGN_ODB=$(1) MODE_NAME=$(2) MODE_SDC="$(3)" FLOW_LOGS="$(4)" MACRO_NAMES="$(MACRO_NAMES)" \
	  $(LAYOUT_SCRIPT) scripts/check_placed_flow.tcl
endef

define check_floorplan
	DESIGN_ODB=$(1) LAYOUT_CONFIG=$(2) $(LAYOUT_SCRIPT) scripts/check_floorplan.tcl
endef

pae_quad-checks: $(PAE_QUAD_PLACED_DEF)
	$(call check_placed_flow,$(PAE_QUAD_PLACED_ODB),func,$(FUNC_SDC) constraints/pae_quad_budget.sdc,\
	  $(wildcard $(PAE_QUAD_LOGS)/[123]_*.log) $(BUILD_DIR)/placed_report.txt)
	$(call check_placed_flow,$(PAE_QUAD_PLACED_ODB),shift,constraints/pae_quad_shift.sdc,)
	$(call check_floorplan,$(PAE_QUAD_PLACED_ODB),$(LAYOUT_CONFIG))
	$(if $(wildcard $(PAE_QUAD_FINAL_ODB)),$(call check_floorplan,$(PAE_QUAD_FINAL_ODB),$(LAYOUT_CONFIG)))
	$(call check_spares,$(PAE_QUAD_PLACED_ODB),$(BUILD_DIR)/check_spares.log)
	$(if $(wildcard $(PAE_QUAD_FINAL_ODB)),$(call check_spares,$(PAE_QUAD_FINAL_ODB),$(BUILD_DIR)/check_spares_final.log))

# the same checks on planted faults, which pass only if each check reports them
pae_quad-checks-faults: $(PAE_QUAD_PLACED_ODB)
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
PAE_QUAD_PLACED_NETLIST = build/pae_quad/pae_quad_placed.v
PAE_QUAD_FUNCTIONAL_NETLIST = build/pae_quad/pae_quad_placed_functional.v
PAE_QUAD_EQUIVALENCE_DIR = $(shell realpath -m build)/pae_quad/equivalence
PAE_QUAD_SLOW_LIBS = $(LIB_STDCELL_SLOW) $(LIB_SRAM_SLOW)

$(PAE_QUAD_PLACED_NETLIST): $(PAE_QUAD_PLACED_ODB) $(call content,flow/scripts/pae_quad_netlist.tcl)
	DESIGN_ODB=$< NETLIST_OUT=$@ CHECKED_NETLIST_OUT=$(PAE_QUAD_FUNCTIONAL_NETLIST) REMOVED_PORTS=scan_out \
	  $(LAYOUT_SCRIPT) flow/scripts/pae_quad_netlist.tcl > $(BUILD_DIR)/netlist.log 2>&1 || (tail -20 $(BUILD_DIR)/netlist.log; false)

pae_quad-equivalence: $(PAE_QUAD_PLACED_NETLIST)
	$(call prove_netlist,$(PAE_QUAD_EQUIVALENCE_DIR),$(PAE_QUAD_SLOW_LIBS),$(PAE_QUAD_FUNCTIONAL_NETLIST),scan_out,smp_clk,scan_en: 0)

# port register places and port path slacks of the routed partition
pae_quad-port-timing: $(PAE_QUAD_FINAL_ODB)
	for corner in slow fast; do \
	  DESIGN_ODB=$< DESIGN_SDC="$(FUNC_SDC) constraints/pae_quad_budget.sdc" TIMING_CORNER=$$corner \
	    $(LAYOUT_SCRIPT) flow/scripts/pae_quad_port_timing.tcl > $(BUILD_DIR)/port_timing_$$corner.log 2>&1 || exit 1; \
	  sed -n '/^group/,$$p' $(BUILD_DIR)/port_timing_$$corner.log; \
	done
