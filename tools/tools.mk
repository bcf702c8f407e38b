# How each step's tool is run. A level's make file gives its targets LEVEL,
# LAYOUT_CONFIG, FUNC_SDC, RTL_FILES, RTL_PARAMETERS and MACRO_NAMES as
# target-specific variables; results go to build/$(LEVEL)/.
THREADS ?= 8
# the first THREADS cores, or every core of a smaller machine; the thread
# count itself stays as set, so that the layout repeats exactly
CPUS ?= 0-$(shell cores=$$(nproc); echo $$(( ($(THREADS) < cores ? $(THREADS) : cores) - 1 )))
PINNED = taskset -c $(CPUS)

SYNTHESIS = gatesyn
LAYOUT = /usr/local/bin/laypnr
SIMULATOR = poppy
EQUIVALENCE = eqcheck

BUILD_DIR = build/$(LEVEL)
SYNTH_DIR = $(BUILD_DIR)/synth
ORFS_DIR = $(BUILD_DIR)/orfs
ORFS_RESULTS = $(ORFS_DIR)/results/ihp-sg13g2/$(LEVEL)/base

# synthesis: tools/synth.tcl reads its inputs from the environment
define run_synthesis
	mkdir -p $(SYNTH_DIR)
	DESIGN_NAME=$(LEVEL) SYNTH_DIR=$(SYNTH_DIR) THREADS=$(THREADS) \
	  MACRO_NAMES="$(MACRO_NAMES)" RTL_FILES="$(RTL_FILES)" \
	  RTL_PARAMETERS="$(RTL_PARAMETERS)" SDC_FILE=$(FUNC_SDC) \
	  $(PINNED) $(SYNTHESIS) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || (tail -20 $(SYNTH_DIR)/synth.log; false)
	grep -E '^(cells|registers|area) ' $(SYNTH_DIR)/synth.log
endef

# place and route: the stock flow's make file with the router as its engine,
# started from the synthesized netlist, whose stage files make must not redo
ORFS_MAKE = $(PINNED) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(LAYOUT_CONFIG)) \
	WORK_HOME=$(abspath $(ORFS_DIR)) \
	OPENROAD_EXE=$(LAYOUT) \
	NUM_CORES=$(THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(SYNTH_DIR)/$(LEVEL).v) \
	-o $(abspath $(ORFS_RESULTS))/1_2_yosys.v \
	-o $(abspath $(ORFS_RESULTS))/1_2_yosys.sdc

define seed_layout
	mkdir -p $(ORFS_RESULTS)
	cp $(SYNTH_DIR)/$(LEVEL).v $(ORFS_RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(ORFS_RESULTS)/1_2_yosys.sdc
endef

# a plain script of the router on a saved database
LAYOUT_SCRIPT = $(PINNED) $(LAYOUT) -exit -no_init -threads $(THREADS)

# Detailed routing starts from the global route stage's last pass, which
# must leave no gcell edge over its adjusted capacity; the router's log of
# the stage tells ($(1)). The log excerpt is the check's planted fault.
ROUTE_OVERFLOW_FAULT = tools/logs/grt_overflow_excerpt.log
check_route_overflow = python3 tools/route_overflow.py $(1)

# Every routed net keeps ANTENNA_RATIO_MARGIN percent below its antenna
# limits, by the router's own verbose report of each net's ratios ($(1)).
# The report excerpt is the check's planted fault.
ANTENNA_MARGIN_CHECK = tools/antenna_margin.py
ANTENNA_MARGIN_FAULT = tools/logs/antenna_margin_excerpt.rpt
check_antenna_margin = python3 $(ANTENNA_MARGIN_CHECK) --margin $(ANTENNA_RATIO_MARGIN) $(1)

# simulation and equivalence
SIMULATE = $(PINNED) $(SIMULATOR) sim
PROVE_EQUAL = $(PINNED) $(EQUIVALENCE) --config

# a saved database as DEF
define write_layout_def
	DESIGN_ODB=$(1) DEF_OUT=$(2) $(LAYOUT_SCRIPT) flow/scripts/write_def.tcl
endef

# top-level testbench, built and run by the simulator
define run_bench
	$(PINNED) bash tools/run_bench.sh $(RUNS)
endef

# a unit testbench, built and run by the simulator: $(1) bench, $(2) folder,
# $(3) parameters, more sources and plusargs
run_unit = $(PINNED) bash tools/run_unit.sh $(1) $(2) $(3)

# Equivalence of a netlist with the RTL: $(1) folder, $(2) libraries, $(3)
# netlist, $(4) ports left out of the reference, $(5) clocks, $(6) inputs held
# constant. The checker refuses a path through a link and inputs in its
# working folder, so $(1) is a real path and the inputs lie one folder below.
EQUIVALENCE_BUDGET_S = 1800
comma := ,
quoted_list = [$(subst ' ','$(comma) ',$(foreach item,$(1),'$(item)'))]
define prove_netlist
	rm -rf $(1)
	mkdir -p $(1)/in
	$(PINNED) $(SYNTHESIS) ref --top $(LEVEL) $(addprefix --lib ,$(2)) $(addprefix --remove-port ,$(4)) \
	  --findings $(1)/in/findings.txt -o $(1)/in/reference.v $(RTL_FILES) > $(1)/reference.log 2>&1 \
	  || (tail -20 $(1)/reference.log; false)
	cp $(3) $(1)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(1)/in/stages
	printf '%s\n' "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: '$(LEVEL)'" \
	  "verilog_design2_top: '$(LEVEL)'" \
	  "liberty_files: $(call quoted_list,$(2))" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: $(call quoted_list,$(5))" \
	  "constants: {$(6)}" \
	  "hints: ['in/stages']" \
	  "budget_wall_s: $(EQUIVALENCE_BUDGET_S)" \
	  "threads: $(THREADS)" \
	  "report_json: 'report.json'" > $(1)/job.yaml
	cd $(1) && $(PROVE_EQUAL) job.yaml > eqcheck.log 2>&1; status=$$?; \
	  grep -m1 'Verdict' eqcheck.log || tail -5 eqcheck.log; exit $$status
endef
