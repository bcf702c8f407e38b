# How each step's tool is run. A level's make file gives its targets LEVEL,
# LAYOUT_CONFIG, FUNC_SDC, RTL_FILES, RTL_PARAMETERS and MACRO_NAMES as
# target-specific variables; results go to build/$(LEVEL)/.
THREADS ?= 8
CPUS ?= 0-$(shell echo $$(($(THREADS) - 1)))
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
