# chirripo_pae top of the derivative with 256x48 memories, built by the
# base's scripts into a folder of its own
W48_CHIRRIPO_PAE_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/chirripo_pae_w48.json"))["files"]))')
W48_CHIRRIPO_PAE_BUILD = build/w48/chirripo_pae
W48_CHIRRIPO_PAE_MEMORY = RM_IHPSG13_1P_256x48_c2_bm_bist
W48_CHIRRIPO_PAE_CONFIG = flow/w48/chirripo_pae/config.mk
W48_CHIRRIPO_PAE_NETLIST = $(W48_CHIRRIPO_PAE_BUILD)/synth/chirripo_pae.v
W48_CHIRRIPO_PAE_RESULTS = $(W48_CHIRRIPO_PAE_BUILD)/orfs/results/ihp-sg13g2/chirripo_pae/base
W48_CHIRRIPO_PAE_PLACED_ODB = $(W48_CHIRRIPO_PAE_RESULTS)/3_place.odb
W48_CHIRRIPO_PAE_CTS_ODB = $(W48_CHIRRIPO_PAE_RESULTS)/4_cts.odb
W48_CHIRRIPO_PAE_GRT_ODB = $(W48_CHIRRIPO_PAE_RESULTS)/5_1_grt.odb
W48_CHIRRIPO_PAE_ROUTED_ODB = $(W48_CHIRRIPO_PAE_RESULTS)/5_route.odb
W48_CHIRRIPO_PAE_ECO_RESULTS = $(W48_CHIRRIPO_PAE_BUILD)/orfs/results/ihp-sg13g2/chirripo_pae/eco
W48_CHIRRIPO_PAE_ECO_ODB = $(W48_CHIRRIPO_PAE_ECO_RESULTS)/5_route.odb
W48_CHIRRIPO_PAE_FINAL_ODB = $(W48_CHIRRIPO_PAE_ECO_RESULTS)/6_final.odb
W48_CHIRRIPO_PAE_PLACED_DEF = $(W48_CHIRRIPO_PAE_BUILD)/chirripo_pae_placed.def
W48_CHIRRIPO_PAE_FINAL_DEF = $(W48_CHIRRIPO_PAE_BUILD)/chirripo_pae_final.def
W48_CHIRRIPO_PAE_GDS = $(W48_CHIRRIPO_PAE_BUILD)/chirripo_pae.gds
W48_CHIRRIPO_PAE_CLOCK_REPORT = $(W48_CHIRRIPO_PAE_BUILD)/clock_report.txt
W48_CHIRRIPO_PAE_IMAGE = doc/images/chirripo_pae_w48_placed.png
W48_CHIRRIPO_PAE_RECORD = flow/w48/chirripo_pae_4_1.sha256
W48_CHIRRIPO_PAE_PLACE_SCRIPTS = $(CHIRRIPO_PAE_PLACE_SCRIPTS) flow/scripts/w48_chirripo_pae_place_repair.tcl \
  flow/scripts/w48_chirripo_pae_stray_cells.tcl \
  $(CHIRRIPO_PAE_PIN_ORDER)

# The base's order of the block's pins along each edge, which the derivative
# keeps: its floorplan places the west edge's pins in this order, and its
# checks compare every edge with it. Written from the base's final layout.
CHIRRIPO_PAE_PIN_ORDER = flow/chirripo_pae_pin_order.txt
W48_CHIRRIPO_PAE_CTS_SCRIPTS = flow/scripts/chirripo_pae_clock_pre.tcl flow/scripts/chirripo_pae_clock_trunk.tcl \
  constraints/pae_quad_budget.sdc

# the derivative partition's views, made by its own rules
W48_QUAD_BUILD = build/w48/pae_quad
W48_QUAD_ABSTRACT = $(addprefix $(W48_QUAD_BUILD)/,pae_quad.lef pae_quad_slow.lib pae_quad_fast.lib)
W48_QUAD_CLOCK_REPORT = $(W48_QUAD_BUILD)/pae_quad_clock_slow.txt

W48_CHIRRIPO_PAE_TARGETS = w48-chirripo_pae-synth w48-chirripo_pae-place w48-chirripo_pae-image w48-chirripo_pae-early \
  w48-chirripo_pae-cts w48-chirripo_pae-grt w48-chirripo_pae-route w48-chirripo_pae-final \
  w48-chirripo_pae-checks w48-chirripo_pae-checks-faults w48-chirripo_pae-clock-reports w48-chirripo_pae-flat \
  w48-chirripo_pae-identity w48-chirripo_pae-identity-record

# Settings are private, so that the partition's own rules, when this level
# asks for its views, keep theirs. The two that its tools read from the
# environment are exported.
$(W48_CHIRRIPO_PAE_BUILD)/% $(W48_CHIRRIPO_PAE_TARGETS) $(W48_CHIRRIPO_PAE_IMAGE): private LEVEL = chirripo_pae
$(W48_CHIRRIPO_PAE_BUILD)/% $(W48_CHIRRIPO_PAE_TARGETS) $(W48_CHIRRIPO_PAE_IMAGE): private BUILD_DIR = $(W48_CHIRRIPO_PAE_BUILD)
# the placer and router repeat exactly only at one thread count
$(W48_CHIRRIPO_PAE_BUILD)/% $(W48_CHIRRIPO_PAE_TARGETS) $(W48_CHIRRIPO_PAE_IMAGE): private THREADS = 8
$(W48_CHIRRIPO_PAE_BUILD)/% $(W48_CHIRRIPO_PAE_TARGETS) $(W48_CHIRRIPO_PAE_IMAGE): private LAYOUT_CONFIG = $(W48_CHIRRIPO_PAE_CONFIG)
$(W48_CHIRRIPO_PAE_BUILD)/% $(W48_CHIRRIPO_PAE_TARGETS) $(W48_CHIRRIPO_PAE_IMAGE): private FUNC_SDC = constraints/chirripo_pae_func.sdc
$(W48_CHIRRIPO_PAE_BUILD)/% $(W48_CHIRRIPO_PAE_TARGETS) $(W48_CHIRRIPO_PAE_IMAGE): private RTL_FILES = $(CHIRRIPO_PAE_BLACKBOXES) $(W48_CHIRRIPO_PAE_RTL)
$(W48_CHIRRIPO_PAE_BUILD)/% $(W48_CHIRRIPO_PAE_TARGETS) $(W48_CHIRRIPO_PAE_IMAGE): private MACRO_NAMES = $(W48_CHIRRIPO_PAE_MEMORY)
$(W48_CHIRRIPO_PAE_BUILD)/% $(W48_CHIRRIPO_PAE_TARGETS) $(W48_CHIRRIPO_PAE_IMAGE): private LIBRARY_MEMORY = $(W48_CHIRRIPO_PAE_MEMORY)
$(W48_CHIRRIPO_PAE_BUILD)/% $(W48_CHIRRIPO_PAE_TARGETS) $(W48_CHIRRIPO_PAE_IMAGE): private QUAD_DIR = $(abspath $(W48_QUAD_BUILD))
# ECO margins from the derivative's own layout of record: the stage read the
# top's setup 0.058 ns and its hold 0.014 ns above the sign-off's, so the
# floors (0.39 and 0.03 ns) with those gaps and 0.01 to 0.03 ns more are
# 0.46 and 0.07 ns.
$(W48_CHIRRIPO_PAE_BUILD)/% $(W48_CHIRRIPO_PAE_TARGETS) $(W48_CHIRRIPO_PAE_IMAGE): private ECO_SETUP_MARGIN = 0.46
$(W48_CHIRRIPO_PAE_BUILD)/% $(W48_CHIRRIPO_PAE_TARGETS) $(W48_CHIRRIPO_PAE_IMAGE): private ECO_HOLD_MARGIN = 0.07
$(W48_CHIRRIPO_PAE_BUILD)/% $(W48_CHIRRIPO_PAE_TARGETS) $(W48_CHIRRIPO_PAE_IMAGE): export MEMORY_MASTER = $(W48_CHIRRIPO_PAE_MEMORY)
$(W48_CHIRRIPO_PAE_BUILD)/% $(W48_CHIRRIPO_PAE_TARGETS) $(W48_CHIRRIPO_PAE_IMAGE): export LIBRARY_RECORD_DIR = $(abspath build/w48/libraries)

# a stage of the layout flow, with the saved stages before it taken as given:
# $(1) the saved files, $(2) the flow's target, $(3) the files to remove
# first, $(4) the log
define w48_chirripo_pae_stage
	rm -f $(addprefix $(ORFS_RESULTS)/,$(3))
	$(ORFS_MAKE) $(foreach file,$(1),-o $(abspath $(ORFS_RESULTS)/$(file))) $(2) \
	  > $(BUILD_DIR)/$(4).log 2>&1 || (tail -30 $(BUILD_DIR)/$(4).log; false)
endef

.PHONY: $(W48_CHIRRIPO_PAE_TARGETS)
w48-chirripo_pae-synth: $(W48_CHIRRIPO_PAE_NETLIST)
w48-chirripo_pae-place: $(W48_CHIRRIPO_PAE_PLACED_DEF)
w48-chirripo_pae-image: $(W48_CHIRRIPO_PAE_IMAGE)
w48-chirripo_pae-cts: $(W48_CHIRRIPO_PAE_CTS_ODB)
w48-chirripo_pae-grt: $(W48_CHIRRIPO_PAE_GRT_ODB)
w48-chirripo_pae-route: $(W48_CHIRRIPO_PAE_ROUTED_ODB)
w48-chirripo_pae-final: $(W48_CHIRRIPO_PAE_FINAL_DEF) $(W48_CHIRRIPO_PAE_GDS) $(W48_CHIRRIPO_PAE_CLOCK_REPORT)

$(W48_CHIRRIPO_PAE_NETLIST): $(call content,$(W48_CHIRRIPO_PAE_RTL) designs/chirripo_pae_w48.json tools/synth.tcl \
  $(CHIRRIPO_PAE_SDC) flow/libraries.mk)
	$(run_synthesis)

# Placement and the clock tree read release 4.0's partition views
# (flow/record_partitions.mk); routing, the ECO stage and finishing read this
# release's.
$(W48_CHIRRIPO_PAE_PLACED_ODB) $(W48_CHIRRIPO_PAE_CTS_ODB): private export QUAD_DIR = $(RECORD_W48_QUAD)

# floorplan, grid, regions, scan, placement and the setup repair after it
$(W48_CHIRRIPO_PAE_PLACED_ODB): $(W48_CHIRRIPO_PAE_NETLIST) $(RECORD_W48_VIEWS) \
  $(call content,$(W48_CHIRRIPO_PAE_CONFIG) $(W48_CHIRRIPO_PAE_PLACE_SCRIPTS) $(CHIRRIPO_PAE_SDC))
	rm -rf $(ORFS_DIR)
	$(seed_layout)
	$(ORFS_MAKE) place > $(BUILD_DIR)/place.log 2>&1 || (tail -30 $(BUILD_DIR)/place.log; false)
	grep '^placement setup repair' $(BUILD_DIR)/place.log

$(W48_CHIRRIPO_PAE_PLACED_DEF): $(W48_CHIRRIPO_PAE_PLACED_ODB) $(call content,flow/scripts/chirripo_pae_report.tcl)
	DESIGN_ODB=$< DESIGN_SDC=$(FUNC_SDC) QUAD_LIB=$(QUAD_DIR)/pae_quad_slow.lib DEF_OUT=$@ \
	  $(LAYOUT_SCRIPT) flow/scripts/chirripo_pae_report.tcl > $(BUILD_DIR)/placed_report.txt 2>&1 \
	  || (tail -20 $(BUILD_DIR)/placed_report.txt; false)
	grep -E '^(die|wns|tns|worst)' $(BUILD_DIR)/placed_report.txt

$(W48_CHIRRIPO_PAE_IMAGE): $(W48_CHIRRIPO_PAE_PLACED_DEF) $(call content,flow/scripts/chirripo_pae_image.tcl)
	mkdir -p $(dir $@)
	DESIGN_DEF=$< QUAD_LEF=$(QUAD_DIR)/pae_quad.lef IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -no_splash -exit flow/scripts/chirripo_pae_image.tcl

# clock trunk and tree, on the placed database
$(W48_CHIRRIPO_PAE_CTS_ODB): $(W48_CHIRRIPO_PAE_PLACED_ODB) $(RECORD_W48_VIEWS) \
  $(call content,$(W48_CHIRRIPO_PAE_CTS_SCRIPTS) $(W48_CHIRRIPO_PAE_CONFIG))
	$(call w48_chirripo_pae_stage,3_place.odb 3_place.sdc,cts,4_* 5_* 6_*,cts)
	grep -E '^(trunk|partition|registers|memory|delay)' $(BUILD_DIR)/cts.log

# antenna cells and global routing, which stops on overflow or on setup
# beyond the allowance; detailed routing follows as a stage of its own, and
# only once the stage's last pass leaves no gcell edge over its adjusted
# capacity
$(W48_CHIRRIPO_PAE_GRT_ODB): $(W48_CHIRRIPO_PAE_CTS_ODB) $(W48_QUAD_ABSTRACT) $(call content,$(CHIRRIPO_PAE_ROUTE_SCRIPTS))
	$(call w48_chirripo_pae_stage,4_cts.odb 4_cts.sdc,grt,5_* 6_*,grt)
	grep -E '^(antenna|global route)' $(BUILD_DIR)/grt.log
	$(call check_route_overflow,$(BUILD_DIR)/grt.log) || (rm -f $@; false)

$(W48_CHIRRIPO_PAE_ROUTED_ODB): $(W48_CHIRRIPO_PAE_GRT_ODB)
	$(call w48_chirripo_pae_stage,4_cts.odb 4_cts.sdc 5_1_grt.odb 5_1_grt.sdc,route,5_2_* 5_3_* 5_route.* 6_*,route)

# ECO stage on the routed database
$(W48_CHIRRIPO_PAE_ECO_ODB): $(W48_CHIRRIPO_PAE_ROUTED_ODB) $(W48_QUAD_ABSTRACT) \
  $(call content,$(ECO_SCRIPTS) $(CHIRRIPO_PAE_SDC))
	$(call eco_stage,$(FUNC_SDC))

# fill, reports and the layout merged with the partition and memory layouts
$(W48_CHIRRIPO_PAE_FINAL_ODB): $(W48_CHIRRIPO_PAE_ECO_ODB) $(W48_QUAD_BUILD)/pae_quad.gds
	$(eco_finish)

$(W48_CHIRRIPO_PAE_FINAL_DEF): $(W48_CHIRRIPO_PAE_FINAL_ODB)
	$(call write_layout_def,$<,$@)

$(W48_CHIRRIPO_PAE_GDS): $(W48_CHIRRIPO_PAE_FINAL_ODB)
	cp $(ECO_RESULTS)/6_final.gds $@

$(W48_CHIRRIPO_PAE_CLOCK_REPORT): $(W48_CHIRRIPO_PAE_FINAL_ODB) $(call content,flow/scripts/chirripo_pae_clock_report.tcl)
	$(call chirripo_pae_clock_report,$<,$(ECO_RESULTS)/6_final.spef)

w48-chirripo_pae-early: $(W48_CHIRRIPO_PAE_PLACED_DEF)
	signoff run signoff/chirripo_pae_w48.toml --early $(W48_CHIRRIPO_PAE_PLACED_DEF) --out build/w48/signoff_early_top

# the south port registers at the south pins and the spares, on the placed
# top and on the final one once it exists
w48-chirripo_pae-checks: $(W48_CHIRRIPO_PAE_PLACED_DEF)
	$(call check_top_floorplan,$(W48_CHIRRIPO_PAE_PLACED_ODB)) > $(BUILD_DIR)/check_floorplan.log 2>&1 \
	  || (tail -20 $(BUILD_DIR)/check_floorplan.log; false)
	grep -E '^(south|excepted|    outside|MISS|PASS|FAIL)' $(BUILD_DIR)/check_floorplan.log
	$(if $(wildcard $(W48_CHIRRIPO_PAE_FINAL_ODB)),set -o pipefail; $(call check_top_floorplan,$(W48_CHIRRIPO_PAE_FINAL_ODB)) | grep -E '^(south|excepted|PASS|FAIL|MISS)')
	$(call check_spares,$(W48_CHIRRIPO_PAE_PLACED_ODB),$(BUILD_DIR)/check_spares.log)
	$(if $(wildcard $(W48_CHIRRIPO_PAE_FINAL_ODB)),$(call check_spares,$(W48_CHIRRIPO_PAE_FINAL_ODB),$(BUILD_DIR)/check_spares_final.log))
	python3 scripts/pin_order.py $(W48_CHIRRIPO_PAE_PLACED_DEF) --expect $(CHIRRIPO_PAE_PIN_ORDER)
	$(if $(wildcard $(W48_CHIRRIPO_PAE_FINAL_DEF)),python3 scripts/pin_order.py $(W48_CHIRRIPO_PAE_FINAL_DEF) --expect $(CHIRRIPO_PAE_PIN_ORDER))

.PHONY: chirripo_pae-pin-order-record
chirripo_pae-pin-order-record: $(CHIRRIPO_PAE_FINAL_DEF)
	python3 scripts/pin_order.py $< --write $(CHIRRIPO_PAE_PIN_ORDER)

# The base's planted faults on the derivative's placed top: a south port
# register moved to mid-height, and a spare flop moved away, a spare's output
# joined to a live net and a spare flop's clock tied, each of which passes
# only if the check reports it; a pin order list with two west pins
# swapped, which the order check must refuse; and a global route log whose
# last pass left an edge over capacity, which the route gate must refuse.
w48-chirripo_pae-checks-faults: $(W48_CHIRRIPO_PAE_PLACED_ODB) $(W48_CHIRRIPO_PAE_PLACED_DEF)
	mkdir -p $(BUILD_DIR)/checks
	! $(call check_route_overflow,$(ROUTE_OVERFLOW_FAULT)) > $(BUILD_DIR)/checks/route_overflow.log
	grep '^FAIL global route overflow: the last pass leaves 1 tracks on 1 edges$$' $(BUILD_DIR)/checks/route_overflow.log \
	  | sed 's/^/planted fault reported: /'
	sed -e 's/^west ref_i\[0\]$$/west SWAP/' -e 's/^west smp_q\[164\]$$/west ref_i[0]/' -e 's/^west SWAP$$/west smp_q[164]/' \
	  $(CHIRRIPO_PAE_PIN_ORDER) > $(BUILD_DIR)/checks/pin_order_swapped.txt
	! cmp -s $(CHIRRIPO_PAE_PIN_ORDER) $(BUILD_DIR)/checks/pin_order_swapped.txt
	! python3 scripts/pin_order.py $(W48_CHIRRIPO_PAE_PLACED_DEF) --expect $(BUILD_DIR)/checks/pin_order_swapped.txt \
	  > $(BUILD_DIR)/checks/pin_order_swapped.log
	grep '^MISS west edge: 2 of ' $(BUILD_DIR)/checks/pin_order_swapped.log | sed 's/^/planted fault reported: /'
	DESIGN_ODB=$< FAULTS_ODB=$(BUILD_DIR)/checks/faults.odb \
	  $(LAYOUT_SCRIPT) tests/cases/chirripo_pae_faults/plant.tcl > $(BUILD_DIR)/checks/plant.log 2>&1
	! $(call check_top_floorplan,$(BUILD_DIR)/checks/faults.odb) > $(BUILD_DIR)/checks/floorplan.log 2>&1
	grep -q '^MISS south port registers: 1 outside' $(BUILD_DIR)/checks/floorplan.log
	sed -n 's/^    outside: /planted fault reported, outside the south region: /p' $(BUILD_DIR)/checks/floorplan.log
	for fault in far connected unclocked; do \
	  ! SPARE_CLOCK=$(SPARE_CLOCK_chirripo_pae) SPARE_FAULT=$$fault DESIGN_ODB=$< \
	    $(LAYOUT_SCRIPT) scripts/check_spares.tcl > $(BUILD_DIR)/checks/spares_$$fault.log 2>&1 || exit 1; \
	done
	grep -q '^  .* has no sdfrbp within $(SPARE_DISTANCE) um' $(BUILD_DIR)/checks/spares_far.log
	grep -q '^  spare_.* shares net .* with .* other pins' $(BUILD_DIR)/checks/spares_connected.log
	grep -q '^  spare_[0-9]*_sdfrbp/CLK is not on the $(SPARE_CLOCK_chirripo_pae) tree$$' $(BUILD_DIR)/checks/spares_unclocked.log
	sed -nE 's/^(fault: .*|misses: .*|connections: .*)/planted fault reported: \1/p' \
	  $(BUILD_DIR)/checks/spares_far.log $(BUILD_DIR)/checks/spares_connected.log $(BUILD_DIR)/checks/spares_unclocked.log

# Timing of both levels flat, and the clock reports, from the sign-off runs'
# netlists and parasitics of the derivative.
W48_CHECK_DIR = build/w48/checks
W48_CHECK_TOP_OUT ?= build/signoff/chirripo_pae-w48
W48_CHECK_QUAD_OUT ?= build/signoff/pae_quad-w48
W48_CHECK_NETLISTS = $(W48_CHECK_TOP_OUT)/layout/final.v $(W48_CHECK_QUAD_OUT)/layout/final.v
W48_CLOCK_REPORT_DIR = build/w48/clock_reports
W48_CHECK_TARGETS = w48-chirripo_pae-flat w48-chirripo_pae-clock-reports
$(W48_CHECK_TARGETS): private CHECK_TOP_OUT = $(W48_CHECK_TOP_OUT)
$(W48_CHECK_TARGETS): private CHECK_QUAD_OUT = $(W48_CHECK_QUAD_OUT)
$(W48_CHECK_TARGETS): private LIBRARY_MEMORY = $(W48_CHIRRIPO_PAE_MEMORY)
$(W48_CHECK_TARGETS): private THREADS = 8
$(W48_CHECK_TARGETS): export LIBRARY_RECORD_DIR = $(abspath build/w48/libraries)
$(W48_CLOCK_REPORT_DIR)/%.txt: private CHECK_TOP_OUT = $(W48_CHECK_TOP_OUT)
$(W48_CLOCK_REPORT_DIR)/%.txt: private CHECK_QUAD_OUT = $(W48_CHECK_QUAD_OUT)
$(W48_CLOCK_REPORT_DIR)/%.txt: private LIBRARY_MEMORY = $(W48_CHIRRIPO_PAE_MEMORY)
$(W48_CLOCK_REPORT_DIR)/%.txt: private THREADS = 8
$(W48_CLOCK_REPORT_DIR)/%.txt: export LIBRARY_RECORD_DIR = $(abspath build/w48/libraries)

# The derivative's reads keep the setup floor with no lead, so the lead is
# held at 0 ns rather than the base's 0.2 ns. A read register clocked before
# its SRAM would add that difference to the hold needed on the SRAM's inputs.
W48_SRAM_LEAD ?= 0
# The half select puts two cells between A_DOUT and the read register.
W48_SRAM_READ_LEVELS = 3

w48-chirripo_pae-flat: $(W48_CHECK_NETLISTS)
	mkdir -p $(W48_CHECK_DIR)/flat
	status=0; \
	for mode in func shift; do for corner in slow fast; do \
	  log=$(W48_CHECK_DIR)/flat/$${mode}_$${corner}.log; \
	  FLAT_SRAM_LEAD=$(W48_SRAM_LEAD) FLAT_SRAM_READ_LEVELS=$(W48_SRAM_READ_LEVELS) $(call flat_timing,$$mode,$$corner,$(CHECK_TOP_SPEF_DIR),$$log) || status=1; \
	  grep -E $(FLAT_LINES) $$log; \
	done; done; \
	for corner in slow fast; do \
	  log=$(W48_CHECK_DIR)/flat/func_$${corner}_$(SPEC_PERIOD).log; \
	  SMP_PERIOD=$(SPEC_PERIOD) FLAT_SRAM_LEAD=$(W48_SRAM_LEAD) FLAT_SRAM_READ_LEVELS=$(W48_SRAM_READ_LEVELS) \
	    $(call flat_timing,func,$$corner,$(CHECK_TOP_SPEF_DIR),$$log) || status=1; \
	  grep -E $(FLAT_LINES) $$log; \
	done; \
	exit $$status

W48_CLOCK_REPORTS = $(foreach level,chirripo_pae flat,$(foreach corner,slow fast,$(W48_CLOCK_REPORT_DIR)/$(level)_$(corner).txt))
w48-chirripo_pae-clock-reports: $(W48_CLOCK_REPORTS)

$(W48_CLOCK_REPORT_DIR)/%.txt: $(call content,scripts/clock_report.tcl) $(W48_CHECK_NETLISTS)
	mkdir -p $(W48_CLOCK_REPORT_DIR)
	level=$$(echo $* | sed 's/_[a-z]*$$//'); corner=$$(echo $* | sed 's/.*_//'); \
	LIBRARY_STEP=clock_report_$$level CLOCK_LEVEL=$$level CLOCK_CORNER=$$corner CLOCK_QUAD_NETLIST=$(CHECK_QUAD_NETLIST) \
	  CLOCK_QUAD_SPEF_DIR=$(CHECK_QUAD_SPEF_DIR) CLOCK_TOP_NETLIST=$(CHECK_TOP_NETLIST) \
	  CLOCK_TOP_SPEF_DIR=$(CHECK_TOP_SPEF_DIR) CLOCK_QUAD_VIEWS=$(W48_QUAD_BUILD) \
	  timeout $(CHECK_TIMEOUT) $(LAYOUT_SCRIPT) scripts/clock_report.tcl > $(W48_CLOCK_REPORT_DIR)/$*.log 2>&1 \
	  || (tail -20 $(W48_CLOCK_REPORT_DIR)/$*.log; false)
	sed -n '/^clock report/,$$p' $(W48_CLOCK_REPORT_DIR)/$*.log > $@
	grep -E '^(clock report|all sinks|insertion)' $@

# Metal-only change of the final top layout, by the base's patch machinery.
# The probe list changes no function: a spare buffer takes a copy of a live
# net and feeds a spare inverter, whose output stays open.
W48_PATCH_PINS ?= tests/patch/w48_chirripo_pae_probe.tcl
W48_PATCH_TOP = build/w48/chirripo_pae_patch
W48_PATCH_RESULTS = $(W48_PATCH_TOP)/orfs/results/ihp-sg13g2/chirripo_pae/$(PATCH_VARIANT)
W48_PATCH_ODB = $(W48_PATCH_RESULTS)/6_1_fill.odb
W48_PATCH_FINAL_ODB = $(W48_PATCH_RESULTS)/6_final.odb
W48_PATCH_DEF = $(W48_PATCH_TOP)/chirripo_pae_final.def
W48_PATCH_TARGETS = w48-chirripo_pae-patch w48-chirripo_pae-patch-checks w48-chirripo_pae-patch-faults

$(W48_PATCH_TOP)/% $(W48_PATCH_TARGETS): private LEVEL = chirripo_pae
$(W48_PATCH_TOP)/% $(W48_PATCH_TARGETS): private BUILD_DIR = $(W48_PATCH_TOP)
$(W48_PATCH_TOP)/% $(W48_PATCH_TARGETS): private SYNTH_DIR = $(W48_CHIRRIPO_PAE_BUILD)/synth
$(W48_PATCH_TOP)/% $(W48_PATCH_TARGETS): private THREADS = 8
$(W48_PATCH_TOP)/% $(W48_PATCH_TARGETS): private LAYOUT_CONFIG = $(W48_CHIRRIPO_PAE_CONFIG)
$(W48_PATCH_TOP)/% $(W48_PATCH_TARGETS): private FUNC_SDC = constraints/chirripo_pae_func.sdc
$(W48_PATCH_TOP)/% $(W48_PATCH_TARGETS): private LIBRARY_MEMORY = $(W48_CHIRRIPO_PAE_MEMORY)
$(W48_PATCH_TOP)/% $(W48_PATCH_TARGETS): export MEMORY_MASTER = $(W48_CHIRRIPO_PAE_MEMORY)
$(W48_PATCH_TOP)/% $(W48_PATCH_TARGETS): export LIBRARY_RECORD_DIR = $(abspath build/w48/libraries)

.PHONY: $(W48_PATCH_TARGETS)
w48-chirripo_pae-patch: $(W48_PATCH_DEF)

$(W48_PATCH_ODB): $(W48_CHIRRIPO_PAE_FINAL_ODB) $(W48_QUAD_ABSTRACT) $(W48_QUAD_BUILD)/pae_quad_typ.lib \
  $(call content,flow/scripts/metal_patch.tcl flow/scripts/routed_edit.tcl $(W48_PATCH_PINS) $(PATCH_ROUTING_HOOK) $(CHIRRIPO_PAE_SDC))
	mkdir -p $(W48_PATCH_RESULTS)
	rm -f $(W48_PATCH_RESULTS)/6_*
	cp $(W48_CHIRRIPO_PAE_ECO_RESULTS)/6_final.sdc $(W48_PATCH_RESULTS)/6_1_fill.sdc
	PATCH_SOURCE=$(abspath $(W48_CHIRRIPO_PAE_FINAL_ODB)) PATCH_OUTPUT=$(abspath $@) \
	  PATCH_REPORT=$(abspath $(BUILD_DIR))/patch_report.txt PATCH_SDC="$(FUNC_SDC)" \
	  PATCH_PINS=$(abspath $(W48_PATCH_PINS)) PATCH_ENDPOINTS='$(PATCH_ENDPOINTS)' \
	  PATCH_LAYERS=$(PATCH_LAYERS) PATCH_ROUTING_HOOK=$(abspath $(PATCH_ROUTING_HOOK)) \
	  $(ORFS_MAKE) FLOW_VARIANT=$(PATCH_VARIANT) RUN_SCRIPT=$(abspath flow/scripts/metal_patch.tcl) \
	  RUN_LOG_NAME_STEM=6_0_patch run > $(BUILD_DIR)/patch.log 2>&1 || (tail -30 $(BUILD_DIR)/patch.log; false)
	grep -E '^patch' $(BUILD_DIR)/patch_report.txt

$(W48_PATCH_FINAL_ODB): $(W48_PATCH_ODB) $(W48_QUAD_BUILD)/pae_quad.gds
	$(ORFS_MAKE) FLOW_VARIANT=$(PATCH_VARIANT) \
	  -o $(abspath $(W48_PATCH_ODB)) -o $(abspath $(W48_PATCH_RESULTS))/6_1_fill.sdc \
	  do-6_report do-gds > $(BUILD_DIR)/patch_finish.log 2>&1 || (tail -30 $(BUILD_DIR)/patch_finish.log; false)

$(W48_PATCH_DEF): $(W48_PATCH_FINAL_ODB)
	$(call write_layout_def,$<,$@)

# masks against the derivative's final layout, with the upper ones held, and
# the spares against the list
w48-chirripo_pae-patch-checks: $(W48_PATCH_DEF) $(W48_CHIRRIPO_PAE_FINAL_DEF)
	set -o pipefail; python3 scripts/mask_diff.py --keep $(subst $(space),$(comma),$(PATCH_KEPT_MASKS)) \
	  $(W48_CHIRRIPO_PAE_FINAL_DEF) $(W48_PATCH_DEF) | tee $(W48_PATCH_TOP)/mask_diff.txt
	SPARE_PATCH=$(W48_PATCH_PINS) $(call check_spares,$(W48_PATCH_FINAL_ODB),$(W48_PATCH_TOP)/check_spares.log)
	grep -E '^(used|unused|  [a-z0-9_]+ +[0-9]+ unused)' $(W48_PATCH_TOP)/check_spares.log

# Planted faults: a used spare's input put back on its tie, a cell moved in
# the patched layout, a changed mask that is to be kept, and a final DEF of
# the derivative with one line changed against its record, which pass only
# if each check reports them.
W48_PATCH_BAD = $(W48_PATCH_TOP)/bad
w48-chirripo_pae-patch-faults: $(W48_PATCH_DEF) $(W48_CHIRRIPO_PAE_FINAL_DEF)
	mkdir -p $(W48_PATCH_BAD)
	! SPARE_PATCH=$(W48_PATCH_PINS) SPARE_CLOCK=$(SPARE_CLOCK_chirripo_pae) SPARE_FAULT=tied DESIGN_ODB=$(W48_PATCH_FINAL_ODB) \
	  $(LAYOUT_SCRIPT) scripts/check_spares.tcl > $(W48_PATCH_BAD)/spares_tied.log 2>&1
	grep -E '^fault: ' $(W48_PATCH_BAD)/spares_tied.log
	grep -E '^  spare_[0-9]+_[a-z0-9_]+/[A-Z0-9_]+ is on spare_[0-9]+_low_0, the patch puts it on ' \
	  $(W48_PATCH_BAD)/spares_tied.log | sed 's/^ */planted fault reported: /'
	awk '/^COMPONENTS/ { moving = 1 } moving && / PLACED \( [0-9]+ / { sub(/ PLACED \( [0-9]+ /, " PLACED ( 0 "); moving = 0 } { print }' \
	  $(W48_PATCH_DEF) > $(W48_PATCH_BAD)/moved.def
	! python3 scripts/mask_diff.py $(W48_CHIRRIPO_PAE_FINAL_DEF) $(W48_PATCH_BAD)/moved.def > $(W48_PATCH_BAD)/masks.log
	grep -q '^FAIL sections other than NETS differ$$' $(W48_PATCH_BAD)/masks.log
	sed -n 's/^FAIL /planted fault reported: /p' $(W48_PATCH_BAD)/masks.log
	! python3 scripts/mask_diff.py --keep Metal2 $(W48_CHIRRIPO_PAE_FINAL_DEF) $(W48_PATCH_DEF) > $(W48_PATCH_BAD)/kept.log
	grep -q '^FAIL masks to keep that changed: Metal2$$' $(W48_PATCH_BAD)/kept.log
	sed -n 's/^FAIL /planted fault reported, Metal2 to be kept: /p' $(W48_PATCH_BAD)/kept.log
	mkdir -p $(W48_PATCH_BAD)/identity
	awk '/^COMPONENTS/ { moving = 1 } moving && / PLACED \( [0-9]+ / { sub(/ PLACED \( [0-9]+ /, " PLACED ( 0 "); moving = 0 } { print }' \
	  $(W48_CHIRRIPO_PAE_FINAL_DEF) > $(W48_PATCH_BAD)/identity/chirripo_pae_final.def
	! python3 scripts/layout_identity.py --expect $(W48_CHIRRIPO_PAE_RECORD) $(W48_PATCH_BAD)/identity/chirripo_pae_final.def \
	  > $(W48_PATCH_BAD)/identity.log
	grep -q '^FAIL .*chirripo_pae_final.def: differs from the record$$' $(W48_PATCH_BAD)/identity.log
	sed 's/^FAIL /planted fault reported: /' $(W48_PATCH_BAD)/identity.log | head -1

# The final DEF and GDS against their checksums (GDS with dates zeroed); the
# record is written once, from the layout of record.
w48-chirripo_pae-identity: $(W48_CHIRRIPO_PAE_FINAL_DEF) $(W48_CHIRRIPO_PAE_GDS)
	python3 scripts/layout_identity.py --expect $(W48_CHIRRIPO_PAE_RECORD) $^

w48-chirripo_pae-identity-record: $(W48_CHIRRIPO_PAE_FINAL_DEF) $(W48_CHIRRIPO_PAE_GDS)
	python3 scripts/layout_identity.py --write --expect $(W48_CHIRRIPO_PAE_RECORD) $^
