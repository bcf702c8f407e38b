# ECO stage between routing and finishing. The script runs in the stock
# flow's environment of the level (corners, Liberty, fill cells, routing
# layers), reads the routed database of the base variant and writes
# 5_route.odb of the eco variant. The flow's finish stage then makes the
# metal fill, the final database and the GDS in that variant.
ECO_VARIANT = eco
ECO_RESULTS = $(ORFS_DIR)/results/ihp-sg13g2/$(LEVEL)/$(ECO_VARIANT)
ECO_LOGS = $(ORFS_DIR)/logs/ihp-sg13g2/$(LEVEL)/$(ECO_VARIANT)

# A slack under the margin counts as a miss, and repair aims at the margin.
# The stage extracts one set of wires at nominal RC for both corners, where
# sign-off takes 1.12 times the capacitance at slow and 0.88 times at fast. On
# a routed partition of the 128 MHz grade it read setup 0.105 ns and hold
# 0.018 ns above sign-off, so the margins are the floors (0.39 ns setup, 5%
# of the period, and 0.03 ns hold) with those gaps and 0.005 to 0.02 ns more.
ECO_SETUP_MARGIN ?= 0.5
ECO_HOLD_MARGIN ?= 0.07
ECO_ROUNDS ?= 2

# Antenna repair in the stage keeps every net 10% below its limits, in up to
# three rounds of repair and detailed routing; the margin check reads the
# router's own report of each net's ratios.
ANTENNA_RATIO_MARGIN ?= 10
ANTENNA_ROUNDS ?= 3
ECO_ANTENNA_CELL = sg13g2_antennanp

# what the stage reads besides its database and constraints
ECO_SCRIPTS = flow/scripts/eco.tcl flow/scripts/routed_edit.tcl flow/scripts/route_adjustments.tcl \
	flow/eco.mk $(ANTENNA_MARGIN_CHECK)

# $(1) variant
define eco_prepare
	mkdir -p $(ORFS_DIR)/results/ihp-sg13g2/$(LEVEL)/$(1)
	rm -f $(ORFS_DIR)/results/ihp-sg13g2/$(LEVEL)/$(1)/5_route.odb
	cp $(ORFS_RESULTS)/5_route.sdc $(ORFS_DIR)/results/ihp-sg13g2/$(LEVEL)/$(1)/5_route.sdc
endef

# $(1) variant, $(2) the functional SDC files of the level
eco_command = ECO_SOURCE=$(abspath $(ORFS_RESULTS))/5_route.odb \
	ECO_OUTPUT=$(abspath $(ORFS_DIR))/results/ihp-sg13g2/$(LEVEL)/$(1)/5_route.odb \
	ECO_REPORT=$(abspath $(BUILD_DIR))/$(1)_report.txt ECO_SDC="$(2)" \
	ECO_ANTENNA_REPORT=$(abspath $(BUILD_DIR))/$(1)_antennas.rpt ECO_ANTENNA_CELL=$(ECO_ANTENNA_CELL) \
	ANTENNA_RATIO_MARGIN=$(ANTENNA_RATIO_MARGIN) ANTENNA_ROUNDS=$(ANTENNA_ROUNDS) \
	ANTENNA_MARGIN_CHECK=$(abspath $(ANTENNA_MARGIN_CHECK)) \
	$(ORFS_MAKE) FLOW_VARIANT=$(1) RUN_SCRIPT=$(abspath flow/scripts/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco run \
	> $(BUILD_DIR)/$(1).log 2>&1

# $(1) the functional SDC files of the level
define eco_stage
	$(call eco_prepare,$(ECO_VARIANT))
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_ROUNDS=$(ECO_ROUNDS) \
	  $(call eco_command,$(ECO_VARIANT),$(1)) || (tail -30 $(BUILD_DIR)/$(ECO_VARIANT).log; false)
	grep -E '^( |eco|before|round)' $(BUILD_DIR)/$(ECO_VARIANT)_report.txt
endef

# Fill, final database, reports and GDS from the stage's database. The stock
# make file takes the database as given, so it would keep the results of an
# earlier run that are already there.
define eco_finish
	rm -f $(ECO_RESULTS)/6_* $(ECO_LOGS)/6_*
	$(ORFS_MAKE) FLOW_VARIANT=$(ECO_VARIANT) \
	  -o $(abspath $(ECO_RESULTS))/5_route.odb -o $(abspath $(ECO_RESULTS))/5_route.sdc finish \
	  > $(BUILD_DIR)/finish.log 2>&1 || (tail -30 $(BUILD_DIR)/finish.log; false)
endef

# The stage on the routed database with a hold margin of 1 ns, which no
# endpoint meets, and no round of repair must stop and save nothing.
# $(1) the functional SDC files of the level
define eco_fault
	$(call eco_prepare,eco_fault)
	! ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=1 ECO_ROUNDS=0 $(call eco_command,eco_fault,$(1))
	grep '^eco FAIL' $(BUILD_DIR)/eco_fault_report.txt
	grep -q '^eco FAIL: [0-9]* misses left after 0 rounds$$' $(BUILD_DIR)/eco_fault_report.txt
	test ! -e $(ORFS_DIR)/results/ihp-sg13g2/$(LEVEL)/eco_fault/5_route.odb
endef
