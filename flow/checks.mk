# Checks of the targets that the sign-off command does not measure, on the
# final files of both levels. Netlists and parasitics are those that the
# sign-off runs write; layouts are the flow's final DEFs.
CHECK_DIR = build/checks
CHECK_TOP_OUT ?= build/signoff/chirripo_pae
CHECK_QUAD_OUT ?= build/signoff/pae_quad
CHECK_TOP_NETLIST ?= $(CHECK_TOP_OUT)/layout/final.v
CHECK_QUAD_NETLIST ?= $(CHECK_QUAD_OUT)/layout/final.v
CHECK_TOP_SPEF_DIR ?= $(CHECK_TOP_OUT)/parasitics
CHECK_QUAD_SPEF_DIR ?= $(CHECK_QUAD_OUT)/parasitics
CHECK_TOP_DEF ?= build/chirripo_pae/chirripo_pae_final.def
CHECK_QUAD_DEF ?= build/pae_quad/pae_quad_final.def
CHECK_TOP_PLACED_DEF ?= build/chirripo_pae/chirripo_pae_placed.def
CHECK_QUAD_PLACED_DEF ?= build/pae_quad/pae_quad_placed.def
CHECK_TOP_SYNTH_LOG ?= build/chirripo_pae/synth/synth.log
CHECK_QUAD_SYNTH_LOG ?= build/pae_quad/synth/synth.log
CHECK_QUAD_VIEWS ?= build/pae_quad
CHECK_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_LEFS = $(CHECK_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef \
             $(CHECK_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
             $(CHECK_KIT)/sg13g2_sram/lef/$(LIBRARY_MEMORY).lef \
             $(CHECK_QUAD_VIEWS)/pae_quad.lef
CHECK_CASES = tests/cases/checks
CHECK_TIMEOUT = 1800

.PHONY: checks checks-speed checks-flat checks-hold checks-utilization checks-scan checks-reset checks-reset-rtl checks-reset-netlist
.PHONY: checks-lockstep checks-rotator
.PHONY: checks-bad checks-speed-bad checks-flat-bad checks-hold-bad checks-utilization-bad checks-scan-bad checks-reset-bad
.PHONY: checks-lockstep-bad checks-rotator-bad

checks: checks-speed checks-flat checks-hold checks-utilization checks-scan checks-reset checks-lockstep checks-rotator

# flat timing, one session for each mode and corner
define flat_timing
FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) FLAT_TOP_SPEF_DIR=$(3) \
	  FLAT_QUAD_NETLIST=$(CHECK_QUAD_NETLIST) FLAT_QUAD_SPEF_DIR=$(CHECK_QUAD_SPEF_DIR) \
	  timeout $(CHECK_TIMEOUT) $(LAYOUT_SCRIPT) scripts/flat_timing.tcl > $(4) 2>&1
endef
FLAT_LINES = '^(parasitics|slack|insertion|skew|  |latency|port registers|sram lead|MISS|PASS|FAIL|Error|\[ERROR)'

# The grade's period first; the specification's 8.68 ns is timed on the same
# layout too, into logs of its own.
SPEC_PERIOD = 8.68

checks-flat:
	mkdir -p $(CHECK_DIR)/flat
	status=0; \
	for mode in func shift; do for corner in slow fast; do \
	  log=$(CHECK_DIR)/flat/$${mode}_$${corner}.log; \
	  $(call flat_timing,$$mode,$$corner,$(CHECK_TOP_SPEF_DIR),$$log) || status=1; \
	  grep -E $(FLAT_LINES) $$log; \
	done; done; \
	for corner in slow fast; do \
	  log=$(CHECK_DIR)/flat/func_$${corner}_$(SPEC_PERIOD).log; \
	  SMP_PERIOD=$(SPEC_PERIOD) $(call flat_timing,func,$$corner,$(CHECK_TOP_SPEF_DIR),$$log) || status=1; \
	  grep -E $(FLAT_LINES) $$log; \
	done; \
	exit $$status

# Worst setup path of each path class at slow, at the specification's period
# and at the grade's, from the sign-off's netlists and parasitics; a class
# under the floor of 5% of the grade's period fails.
SPEED_DIR = $(CHECK_DIR)/speed
SPEED_LEVELS = pae_quad chirripo_pae flat
SPEED_GRADE = 7.8125
SPEED_FLOOR = 0.39
define speed_paths
SPEED_LEVEL=$(1) SPEED_PERIOD=$(2) SPEED_MODE=func SPEED_OUT=$(3) \
	  SPEED_QUAD_NETLIST=$(CHECK_QUAD_NETLIST) SPEED_QUAD_SPEF=$(CHECK_QUAD_SPEF_DIR)/slow_1p08V_125C.spef \
	  SPEED_TOP_NETLIST=$(CHECK_TOP_NETLIST) SPEED_TOP_SPEF=$(CHECK_TOP_SPEF_DIR)/slow_1p08V_125C.spef \
	  SPEED_QUAD_LIB=$(CHECK_QUAD_VIEWS)/pae_quad_slow.lib \
	  timeout $(CHECK_TIMEOUT) $(LAYOUT_SCRIPT) scripts/speed_paths.tcl > $(basename $(3)).log 2>&1
endef
define speed_classes
python3 scripts/speed_classes.py --level $(1) --base $(2)/$(1)_$(SPEC_PERIOD).tsv \
	  --fast $(2)/$(1)_$(SPEED_GRADE).tsv --base-period $(SPEC_PERIOD) --fast-period $(SPEED_GRADE) \
	  --floor $(SPEED_FLOOR) --judge --rst $(2)/$(1).rst
endef

checks-speed:
	mkdir -p $(SPEED_DIR)
	for level in $(SPEED_LEVELS); do for period in $(SPEC_PERIOD) $(SPEED_GRADE); do \
	  $(call speed_paths,$$level,$$period,$(SPEED_DIR)/$${level}_$$period.tsv) \
	    || { tail -5 $(SPEED_DIR)/$${level}_$$period.log; exit 1; }; \
	  tail -1 $(SPEED_DIR)/$${level}_$$period.log; \
	done; done
	status=0; for level in $(SPEED_LEVELS); do $(call speed_classes,$${level},$(SPEED_DIR)) || status=1; done; exit $$status

checks-hold:
	python3 scripts/hold_buffers.py --level pae_quad --def $(CHECK_QUAD_DEF) --before $(CHECK_QUAD_PLACED_DEF) --lef $(CHECK_LEFS)
	python3 scripts/hold_buffers.py --level chirripo_pae --def $(CHECK_TOP_DEF) --before $(CHECK_TOP_PLACED_DEF) --lef $(CHECK_LEFS)

checks-utilization:
	python3 scripts/utilization.py --partition-def $(CHECK_QUAD_DEF) --top-def $(CHECK_TOP_DEF) --lef $(CHECK_LEFS)

checks-scan:
	python3 scripts/scan_shift.py --simulator "$(SIMULATE_CELLS)" --timeout $(CHECK_TIMEOUT) --memory $(LIBRARY_MEMORY) \
	  --top-netlist $(CHECK_TOP_NETLIST) --quad-netlist $(CHECK_QUAD_NETLIST) --out $(CHECK_DIR)/scan

checks-reset: checks-reset-rtl checks-reset-netlist

# a design file, whose list the RTL run reads in place of rtl/files.f
CHECK_DESIGN ?=

checks-reset-rtl:
	python3 scripts/reset_xcheck.py --simulator "$(SIMULATE_CHECK)" --rtl $(if $(CHECK_DESIGN),--design $(CHECK_DESIGN)) \
	  --memory $(LIBRARY_MEMORY) --out $(CHECK_DIR)/reset_rtl

checks-reset-netlist:
	python3 scripts/reset_xcheck.py --simulator "$(SIMULATE_CELLS)" --timeout $(CHECK_TIMEOUT) --memory $(LIBRARY_MEMORY) \
	  --top-netlist $(CHECK_TOP_NETLIST) --quad-netlist $(CHECK_QUAD_NETLIST) --out $(CHECK_DIR)/reset_netlist

# Release 2.0 against the working tree, which must behave the same at the
# ports for every input sequence. Release 2.0 comes from git with its module
# names prefixed, so that both elaborate together.
RELEASE_COMMIT = 9f46226
RELEASE_PREFIX = release_2_0_
RELEASE_SOURCES = python3 scripts/release_compare.py sources --commit $(RELEASE_COMMIT) --prefix $(RELEASE_PREFIX)
LOCKSTEP = python3 scripts/release_compare.py lockstep --simulator "$(SIMULATE_RUN)" \
  --commit $(RELEASE_COMMIT) --prefix $(RELEASE_PREFIX)
LOCKSTEP_DIR = $(CHECK_DIR)/lockstep
LOCKSTEP_FAULTS = tests/lockstep/reference_by_channel.patch tests/lockstep/short_flush.patch
ROTATOR_DIR = $(shell realpath -m build)/checks/rotator
ROTATOR_WIDTHS = 10 12 14
ROTATOR_FAULT = tests/rotator/carry_bit_zero.patch

# both releases side by side, every output port compared after every edge
checks-lockstep:
	$(LOCKSTEP) --out $(LOCKSTEP_DIR)

checks-rotator:
	$(RELEASE_SOURCES) --out $(ROTATOR_DIR)
	@$(call prove_rotator,$(ROTATOR_DIR),$(ROTATOR_WIDTHS),$(RELEASE_PREFIX)pae_rotator)

# Each check must fail on a bad input: these run them on planted faults and
# pass only when the check reports the fault.
checks-bad: checks-speed-bad checks-flat-bad checks-hold-bad checks-utilization-bad checks-scan-bad checks-reset-bad \
  checks-lockstep-bad checks-rotator-bad

# each fault must give mismatches at the ports, not a failed build or run
checks-lockstep-bad:
	for fault in $(LOCKSTEP_FAULTS); do \
	  out=$(LOCKSTEP_DIR)_bad/$$(basename $$fault .patch); \
	  mkdir -p $$out; \
	  ! (set -o pipefail; $(LOCKSTEP) --out $$out --patch $$fault | tee $$out/summary.log) || exit 1; \
	  grep -q '^planted: ' $$out/summary.log && grep -q ': MISMATCH edge ' $$out/summary.log \
	    && grep -q '^FAIL lockstep: ' $$out/summary.log || exit 1; \
	  echo "planted fault reported: $$(basename $$fault)"; \
	done

# the release's proof must fail where the netlist still matches its own RTL
checks-rotator-bad:
	$(RELEASE_SOURCES) --out $(ROTATOR_DIR)_bad --patch $(ROTATOR_FAULT)
	@! (set -o pipefail; ($(call prove_rotator,$(ROTATOR_DIR)_bad,$(ROTATOR_WIDTHS),$(RELEASE_PREFIX)pae_rotator)) \
	  | tee $(ROTATOR_DIR)_bad/summary.log)
	test $$(grep -c 'against the release RTL: not equal' $(ROTATOR_DIR)_bad/summary.log) = $(words $(ROTATOR_WIDTHS))
	test $$(grep -c 'against the current RTL: equal' $(ROTATOR_DIR)_bad/summary.log) = $(words $(ROTATOR_WIDTHS))
	echo "planted fault reported: $(notdir $(ROTATOR_FAULT))"

# one rotator path of the partition moved under the floor
checks-speed-bad:
	mkdir -p $(SPEED_DIR)_bad
	cp $(SPEED_DIR)/pae_quad_$(SPEC_PERIOD).tsv $(SPEED_DIR)_bad/
	awk -F '\t' 'BEGIN { OFS = "\t" } /u_rotator/ && !done { $$1 = "0.200"; done = 1 } { print }' \
	  $(SPEED_DIR)/pae_quad_$(SPEED_GRADE).tsv > $(SPEED_DIR)_bad/pae_quad_$(SPEED_GRADE).tsv
	! $(call speed_classes,pae_quad,$(SPEED_DIR)_bad) > $(SPEED_DIR)_bad/classes.log
	grep -E '^rotators .* 0\.200  miss' $(SPEED_DIR)_bad/classes.log

checks-flat-bad:
	mkdir -p $(CHECK_DIR)/bad/parasitics
	lines=$$(wc -l < $(CHECK_TOP_SPEF_DIR)/slow_1p08V_125C.spef) && \
	  head -n $$((lines / 2)) $(CHECK_TOP_SPEF_DIR)/slow_1p08V_125C.spef > $(CHECK_DIR)/bad/parasitics/slow_1p08V_125C.spef
	! $(call flat_timing,func,slow,$(CHECK_DIR)/bad/parasitics,$(CHECK_DIR)/bad/flat_parasitics.log)
	grep -E $(FLAT_LINES) $(CHECK_DIR)/bad/flat_parasitics.log
	grep -q 'flat_timing.tcl' $(CHECK_DIR)/bad/flat_parasitics.log
	cp constraints/pae_quad_budget.sdc $(CHECK_DIR)/bad/pae_quad_budget.sdc
	echo 'set_clock_latency -source [expr {[dict get $$source_latency $$budget_role] + 0.5}] [get_clocks smp_clk]' \
	  >> $(CHECK_DIR)/bad/pae_quad_budget.sdc
	! FLAT_BUDGET_SDC=$(CHECK_DIR)/bad/pae_quad_budget.sdc $(call flat_timing,func,slow,$(CHECK_TOP_SPEF_DIR),$(CHECK_DIR)/bad/flat_budget.log)
	grep -E '^(latency|MISS latency|FAIL)' $(CHECK_DIR)/bad/flat_budget.log
	grep -q '^MISS latency u_quad0 func slow' $(CHECK_DIR)/bad/flat_budget.log
	! FLAT_HOLD_MARGIN=0.1 $(call flat_timing,func,fast,$(CHECK_TOP_SPEF_DIR),$(CHECK_DIR)/bad/flat_hold.log)
	grep -E '^(slack func fast hold|MISS slack)' $(CHECK_DIR)/bad/flat_hold.log
	! FLAT_SRAM_LEAD=1.0 $(call flat_timing,func,slow,$(CHECK_TOP_SPEF_DIR),$(CHECK_DIR)/bad/flat_sram_lead.log)
	grep -E '^(sram lead|MISS sram lead)' $(CHECK_DIR)/bad/flat_sram_lead.log
	grep -q '^MISS sram lead func slow' $(CHECK_DIR)/bad/flat_sram_lead.log
	grep -q '^MISS slack func fast hold .* margin 0.10 ns' $(CHECK_DIR)/bad/flat_hold.log

checks-hold-bad:
	mkdir -p $(CHECK_DIR)/bad
	! (set -o pipefail; python3 scripts/hold_buffers.py --level pae_quad --def $(CHECK_CASES)/pae_quad_bad.def \
	  --before $(CHECK_CASES)/chirripo_pae_bad.def --lef $(CHECK_LEFS) | tee $(CHECK_DIR)/bad/hold.log)
	grep -q '^FAIL hold_buffers pae_quad: ' $(CHECK_DIR)/bad/hold.log

# The planted die is 1,935.84 um wide at the top's own height, so the aspect
# that the check must report follows that height.
UTILIZATION_WIDE_ASPECT ?= 1.527

checks-utilization-bad:
	mkdir -p $(CHECK_DIR)/bad
	! (set -o pipefail; python3 scripts/utilization.py --partition-def $(CHECK_CASES)/pae_quad_bad.def \
	  --top-def $(CHECK_CASES)/chirripo_pae_bad.def --lef $(CHECK_LEFS) | tee $(CHECK_DIR)/bad/utilization.log)
	grep -q '^MISS utilization' $(CHECK_DIR)/bad/utilization.log
	grep -q '^MISS channel' $(CHECK_DIR)/bad/utilization.log
	awk '$$1 == "DIEAREA" { $$7 = "1935840" } { print }' $(CHECK_TOP_DEF) > $(CHECK_DIR)/bad/chirripo_pae_wide.def
	! (set -o pipefail; python3 scripts/utilization.py --partition-def $(CHECK_QUAD_DEF) \
	  --top-def $(CHECK_DIR)/bad/chirripo_pae_wide.def --lef $(CHECK_LEFS) | tee $(CHECK_DIR)/bad/utilization_wide.log)
	grep -q '^MISS aspect $(UTILIZATION_WIDE_ASPECT)$$' $(CHECK_DIR)/bad/utilization_wide.log

checks-scan-bad:
	mkdir -p $(CHECK_DIR)/bad
	! (set -o pipefail; python3 scripts/scan_shift.py --simulator "$(SIMULATE_CELLS)" --timeout $(CHECK_TIMEOUT) --break-chain \
	  --memory $(LIBRARY_MEMORY) \
	  --top-netlist $(CHECK_TOP_NETLIST) --quad-netlist $(CHECK_QUAD_NETLIST) --out $(CHECK_DIR)/bad/scan \
	  | tee $(CHECK_DIR)/bad/scan.log)
	grep -q '^MISS chain' $(CHECK_DIR)/bad/scan.log

checks-reset-bad:
	mkdir -p $(CHECK_DIR)/bad
	! (set -o pipefail; python3 scripts/reset_xcheck.py --simulator "$(SIMULATE_CELLS)" --timeout $(CHECK_TIMEOUT) --plant-unknown \
	  --memory $(LIBRARY_MEMORY) \
	  --top-netlist $(CHECK_TOP_NETLIST) --quad-netlist $(CHECK_QUAD_NETLIST) --out $(CHECK_DIR)/bad/reset \
	  | tee $(CHECK_DIR)/bad/reset.log)
	grep -q '^MISS cmd_ready unknown' $(CHECK_DIR)/bad/reset.log

# The stricter antenna analysis of the top's GDS (scripts/antenna_strict.py,
# make checks-antenna) was retired in release 4.1: it built a changed copy of
# the kit's deck to judge a rule that the sign-off's antenna check already
# judges. The router's repair now keeps each net 10% below its limits, which
# make antenna-margin checks on the router's own report (flow/layout_gates.mk).

# Clock reports of the partition alone, the top with the partitions by their
# views, and both levels flat, at slow and fast: insertion and spread over
# every flop and SRAM clock pin, by group, the partition pins, the port
# registers and the tree's cells by type and depth. One session each.
CLOCK_REPORT_DIR ?= build/clock_reports
CLOCK_REPORTS = $(foreach level,pae_quad chirripo_pae flat,$(foreach corner,slow fast,$(CLOCK_REPORT_DIR)/$(level)_$(corner).txt))

.PHONY: clock-reports cell-counts
clock-reports: $(CLOCK_REPORTS)

$(CLOCK_REPORT_DIR)/%.txt: $(call content,scripts/clock_report.tcl) $(CHECK_QUAD_NETLIST) $(CHECK_TOP_NETLIST)
	mkdir -p $(CLOCK_REPORT_DIR)
	level=$$(echo $* | sed 's/_[a-z]*$$//'); corner=$$(echo $* | sed 's/.*_//'); \
	LIBRARY_STEP=clock_report_$$level CLOCK_LEVEL=$$level CLOCK_CORNER=$$corner CLOCK_QUAD_NETLIST=$(CHECK_QUAD_NETLIST) \
	  CLOCK_QUAD_SPEF_DIR=$(CHECK_QUAD_SPEF_DIR) CLOCK_TOP_NETLIST=$(CHECK_TOP_NETLIST) \
	  CLOCK_TOP_SPEF_DIR=$(CHECK_TOP_SPEF_DIR) CLOCK_QUAD_VIEWS=$(CHECK_QUAD_VIEWS) \
	  timeout $(CHECK_TIMEOUT) $(LAYOUT_SCRIPT) scripts/clock_report.tcl > $(CLOCK_REPORT_DIR)/$*.log 2>&1 \
	  || (tail -20 $(CLOCK_REPORT_DIR)/$*.log; false)
	sed -n '/^clock report/,$$p' $(CLOCK_REPORT_DIR)/$*.log > $@
	grep -E '^(clock report|all sinks|insertion)' $@

# cells per level and in all, after synthesis and in the routed layouts
cell-counts:
	python3 scripts/cell_counts.py --partition-log $(CHECK_QUAD_SYNTH_LOG) \
	  --top-log $(CHECK_TOP_SYNTH_LOG) --partition-def $(CHECK_QUAD_DEF) --top-def $(CHECK_TOP_DEF)

# Liberty record: the files that each step read, against the Liberty of
# record. The sign-off corners are generated from the same names.
LIBRARY_RECORD = build/library_record.txt
LIBRARY_FLOW_STEPS = pae_quad_synthesis chirripo_pae_synthesis pae_quad_base chirripo_pae_base pae_quad_eco \
  placed_report chirripo_pae_report check_placed_flow check_top_floorplan pae_quad_views
LIBRARY_SIGNOFF_STEPS = $(LIBRARY_FLOW_STEPS) chirripo_pae_eco chirripo_pae_patch pae_quad_clock_report chirripo_pae_clock_report \
  flat_timing clock_report_pae_quad clock_report_chirripo_pae clock_report_flat
LIBRARY_STEPS ?= $(LIBRARY_FLOW_STEPS)
LIBRARY_OTHER_COPY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: library-record library-record-signoff library-record-bad
library-record-signoff: LIBRARY_STEPS = $(LIBRARY_SIGNOFF_STEPS)
library-record-signoff: library-record
signoff/libraries.toml: $(call content,flow/libraries.mk scripts/library_record.py)
	python3 scripts/library_record.py --write-signoff $@

library-record:
	set -o pipefail; python3 scripts/library_record.py --signoff signoff/libraries.toml --require $(LIBRARY_STEPS) \
	  --out $(LIBRARY_RECORD) | grep -E '^(libraries|MISS|PASS|FAIL)'

# the partition's placed report, run once with the flow platform's copy of
# the slow library, must fail the record
library-record-bad: $(PAE_QUAD_PLACED_ODB)
	rm -rf $(CHECK_DIR)/bad/libraries
	LIB_STDCELL_SLOW=$(LIBRARY_OTHER_COPY) LIBRARY_RECORD_DIR=$(abspath $(CHECK_DIR)/bad/libraries) \
	  LIBRARY_STEP=placed_report_other_copy DESIGN_ODB=$< DESIGN_SDC=constraints/pae_quad_func.sdc DEF_OUT=$(CHECK_DIR)/bad/placed.def \
	  $(LAYOUT_SCRIPT) flow/scripts/placed_report.tcl > $(CHECK_DIR)/bad/libraries.log 2>&1
	! python3 scripts/library_record.py --records $(CHECK_DIR)/bad/libraries --flow-logs none \
	  --require placed_report_other_copy > $(CHECK_DIR)/bad/library_record.txt
	sed -n 's/^MISS /planted fault reported: /p' $(CHECK_DIR)/bad/library_record.txt
	grep -q '^MISS placed_report_other_copy slow: .*: not the Liberty of record$$' $(CHECK_DIR)/bad/library_record.txt

# Spare cells: every register with a spare of each kind within reach, and the
# spares unconnected but for their ties. $(1) database, $(2) log.
define check_spares
	SPARE_CLOCK=$(SPARE_CLOCK_$(LEVEL)) DESIGN_ODB=$(1) $(LAYOUT_SCRIPT) scripts/check_spares.tcl > $(2) 2>&1 \
	  || (grep -vE '^(read|\[)' $(2) | tail -25; false)
	grep -E '^(spares|registers|connections|misses|PASS)' $(2)
endef

# the check on each level's placed layout with a spare flop moved away, with
# a spare's output joined to a live net and with a spare flop's clock tied,
# which passes only if the check reports each
.PHONY: spares-checks-faults
spares-checks-faults: $(PAE_QUAD_PLACED_ODB) $(CHIRRIPO_PAE_PLACED_ODB)
	mkdir -p $(CHECK_DIR)/bad
	for level in pae_quad chirripo_pae; do \
	  odb=build/$$level/orfs/results/ihp-sg13g2/$$level/base/3_place.odb; \
	  clock=$$([ $$level = chirripo_pae ] && echo $(SPARE_CLOCK_chirripo_pae) || echo $(SPARE_CLOCK_pae_quad)); \
	  ! SPARE_CLOCK=$$clock SPARE_FAULT=far DESIGN_ODB=$$odb $(LAYOUT_SCRIPT) scripts/check_spares.tcl \
	    > $(CHECK_DIR)/bad/spares_far_$$level.log 2>&1 || exit 1; \
	  grep -q '^  .* has no sdfrbp within $(SPARE_DISTANCE) um' $(CHECK_DIR)/bad/spares_far_$$level.log || exit 1; \
	  ! SPARE_CLOCK=$$clock SPARE_FAULT=connected DESIGN_ODB=$$odb $(LAYOUT_SCRIPT) scripts/check_spares.tcl \
	    > $(CHECK_DIR)/bad/spares_connected_$$level.log 2>&1 || exit 1; \
	  grep -q '^  spare_.* shares net .* with .* other pins' $(CHECK_DIR)/bad/spares_connected_$$level.log || exit 1; \
	  ! SPARE_CLOCK=$$clock SPARE_FAULT=unclocked DESIGN_ODB=$$odb $(LAYOUT_SCRIPT) scripts/check_spares.tcl \
	    > $(CHECK_DIR)/bad/spares_unclocked_$$level.log 2>&1 || exit 1; \
	  grep -q "^  spare_[0-9]*_sdfrbp/CLK is not on the $$clock tree$$" $(CHECK_DIR)/bad/spares_unclocked_$$level.log || exit 1; \
	  sed -nE "s/^(fault: .*|misses: .*|connections: .*)/planted fault reported, $$level: \\1/p" \
	    $(CHECK_DIR)/bad/spares_far_$$level.log $(CHECK_DIR)/bad/spares_connected_$$level.log \
	    $(CHECK_DIR)/bad/spares_unclocked_$$level.log; \
	done

# Power by unit, clock gate and SRAM, from the last sign-off of both levels
POWER_DIR = build/power
POWER_TITLE ?= Power of the working tree
POWER_SOURCE ?= the last sign-off runs in build/signoff
POWER_QUAD_OUT ?= build/signoff/pae_quad
POWER_TOP_OUT ?= build/signoff/chirripo_pae
POWER_QUAD_DEF ?= $(PAE_QUAD_FINAL_DEF)
POWER_TOP_DEF ?= $(CHIRRIPO_PAE_FINAL_DEF)
POWER_LEVELS = --level pae_quad $(POWER_QUAD_OUT) $(POWER_QUAD_DEF) \
  --level chirripo_pae $(POWER_TOP_OUT) $(POWER_TOP_DEF)

.PHONY: power-breakdown power-breakdown-bad
power-breakdown:
	mkdir -p $(POWER_DIR)
	python3 scripts/power_breakdown.py --title "$(POWER_TITLE)" \
	  --source "$(POWER_SOURCE)" $(POWER_LEVELS) --out $(POWER_DIR)/power.rst
	sed -n '/^sum /p' $(POWER_DIR)/power.rst

# the breakdown on a partition whose instance table lost its SRAMs, which
# passes only if the breakdown refuses to sum to the sign-off's figure
power-breakdown-bad:
	rm -rf $(POWER_DIR)/bad && mkdir -p $(POWER_DIR)/bad/power $(POWER_DIR)/bad/activity
	cp $(POWER_QUAD_OUT)/report.json $(POWER_DIR)/bad/
	cp $(POWER_QUAD_OUT)/activity/activity.tcl $(POWER_DIR)/bad/activity/
	grep -v RM_IHPSG13 $(POWER_QUAD_OUT)/power/instances.tsv > $(POWER_DIR)/bad/power/instances.tsv
	! python3 scripts/power_breakdown.py --title bad --source bad \
	  --level pae_quad $(POWER_DIR)/bad $(POWER_QUAD_DEF) --out $(POWER_DIR)/bad/power.rst \
	  2> $(POWER_DIR)/bad/power.log
	grep -q '^power_breakdown: units sum to .* against power_mw' $(POWER_DIR)/bad/power.log
	sed 's/^/planted fault reported: /' $(POWER_DIR)/bad/power.log
