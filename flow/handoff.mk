# hand-off set of both levels: layout, abstract, timing views, routed netlist,
# parasitics, constraints by mode and corner, the partition budget, clock
# reports and a manifest
HANDOFF_DIR = build/handoff
HANDOFF_WORK = build/handoff_work
HANDOFF_LEVELS = pae_quad chirripo_pae
HANDOFF_MODES = func shift
HANDOFF_CORNERS = slow typ fast
HANDOFF_SPEF_slow = slow_1p08V_125C
HANDOFF_SPEF_typ = typ_1p20V_25C
HANDOFF_SPEF_fast = fast_1p32V_m40C

# Sources of the set. Each can be pointed at a kept copy of a layout, so that
# a rebuild in progress does not change the set half-way.
HANDOFF_QUAD_VIEWS ?= build/pae_quad
HANDOFF_QUAD_ODB ?= $(PAE_QUAD_FINAL_ODB)
HANDOFF_TOP_ODB ?= $(CHIRRIPO_PAE_FINAL_ODB)
HANDOFF_TOP_GDS ?= $(CHIRRIPO_PAE_GDS)
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_SIGNOFF_pae_quad ?= $(HANDOFF_SIGNOFF)/pae_quad
HANDOFF_SIGNOFF_chirripo_pae ?= $(HANDOFF_SIGNOFF)/chirripo_pae
HANDOFF_FLAT_CHECKS ?= build/checks/flat
HANDOFF_BUDGET_SDC ?= constraints/pae_quad_budget.sdc
HANDOFF_BUDGET_RST ?= doc/partition_budget.rst
CLOCK_REPORT_DIR ?= build/clock_reports

HANDOFF_ODB_pae_quad = $(HANDOFF_QUAD_ODB)
HANDOFF_ODB_chirripo_pae = $(HANDOFF_TOP_ODB)
HANDOFF_SDC_pae_quad_func = constraints/pae_quad_func.sdc $(HANDOFF_BUDGET_SDC)
HANDOFF_SDC_pae_quad_shift = constraints/pae_quad_shift.sdc
HANDOFF_SDC_chirripo_pae_func = constraints/chirripo_pae_func.sdc
HANDOFF_SDC_chirripo_pae_shift = constraints/chirripo_pae_shift.sdc
HANDOFF_SOURCED_pae_quad = constraints/pae_quad_ports.sdc
HANDOFF_SOURCED_chirripo_pae =

# the partition's timing views stand in for it at the top
HANDOFF_BLOCKS_pae_quad =
HANDOFF_BLOCKS_chirripo_pae = $(HANDOFF_DIR)/pae_quad/pae_quad

level_views = $(1).gds $(1).lef $(1).v \
	$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef \
	  $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode)_$(corner).sdc))
HANDOFF_VIEWS = pae_quad/pae_quad_budget.rst \
	$(foreach level,$(HANDOFF_LEVELS),$(addprefix $(level)/,$(call level_views,$(level))))

.PHONY: handoff handoff-clock-reports handoff-readback handoff-bad partition-budget

handoff: $(HANDOFF_DIR)/MANIFEST

# Every view must be there and hold something, and nothing else may be in
# the set, or the manifest is not written.
$(HANDOFF_DIR)/MANIFEST: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS)) handoff-clock-reports $(call content,scripts/handoff_manifest.py)
	python3 scripts/handoff_manifest.py --set $(HANDOFF_DIR) --out $@ \
	  $(HANDOFF_VIEWS) $(foreach level,$(HANDOFF_LEVELS),'$(level)/*.txt')

handoff-clock-reports: clock-reports
	for level in $(HANDOFF_LEVELS); do \
	  mkdir -p $(HANDOFF_DIR)/$$level && rm -f $(HANDOFF_DIR)/$$level/*.txt && \
	  cp $(CLOCK_REPORT_DIR)/$${level}_*.txt $(CLOCK_REPORT_DIR)/flat_*.txt $(HANDOFF_DIR)/$$level/ || exit 1; \
	done

# partition layout, abstract and timing views, as its own flow writes them
$(addprefix $(HANDOFF_DIR)/pae_quad/,pae_quad.gds pae_quad.lef $(foreach corner,$(HANDOFF_CORNERS),pae_quad_$(corner).lib)): \
  $(HANDOFF_DIR)/pae_quad/%: $(HANDOFF_QUAD_VIEWS)/%
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/pae_quad/pae_quad_budget.rst: $(call content,$(HANDOFF_BUDGET_RST))
	mkdir -p $(@D)
	cp $(HANDOFF_BUDGET_RST) $@

# top layout with the partitions merged, and its abstract and timing views
$(HANDOFF_DIR)/chirripo_pae/chirripo_pae.gds: $(HANDOFF_TOP_GDS)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/chirripo_pae/chirripo_pae.lef: $(HANDOFF_TOP_ODB) $(call content,flow/scripts/layout_views.tcl)
	mkdir -p $(@D) $(HANDOFF_WORK)/logs
	DESIGN_ODB=$< LEF_OUT=$@ \
	  $(LAYOUT_SCRIPT) flow/scripts/layout_views.tcl > $(HANDOFF_WORK)/logs/chirripo_pae_lef.log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/logs/chirripo_pae_lef.log; false)

$(HANDOFF_DIR)/chirripo_pae/chirripo_pae_%.lib: $(HANDOFF_TOP_ODB) $(HANDOFF_DIR)/pae_quad/pae_quad_%.lib \
  $(call content,flow/scripts/layout_views.tcl constraints/chirripo_pae_func.sdc)
	mkdir -p $(@D) $(HANDOFF_WORK)/logs
	LIBRARY_STEP=chirripo_pae_views DESIGN_ODB=$< DESIGN_SDC=constraints/chirripo_pae_func.sdc VIEW_CORNER=$* \
	  BLOCK_VIEWS="$(HANDOFF_BLOCKS_chirripo_pae)" LIB_OUT=$@ \
	  $(LAYOUT_SCRIPT) flow/scripts/layout_views.tcl > $(HANDOFF_WORK)/logs/chirripo_pae_lib_$*.log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/logs/chirripo_pae_lib_$*.log; false)

# A timing session of one level, mode and corner on the set's own netlist,
# parasitics and SDC: $(1) timer, $(2) level, $(3) mode, $(4) corner, $(5) SDC,
# $(6) log.
define handoff_readback
LIBRARY_STEP=handoff_$(if $(filter sta,$(1)),readback,check)_$(2) \
	  DESIGN_NAME=$(2) VIEW_MODE=$(3) VIEW_CORNER=$(4) DESIGN_SDC=$(5) \
	  DESIGN_NETLIST=$(HANDOFF_DIR)/$(2)/$(2).v DESIGN_SPEF=$(HANDOFF_DIR)/$(2)/$(2)_$(4).spef \
	  BLOCK_VIEWS="$(HANDOFF_BLOCKS_$(2))" \
	  $(1) scripts/handoff_readback.tcl > $(6) 2>&1
endef

# routed netlist and parasitics as the sign-off run writes them, and an SDC
# for each mode and corner, written from the project's constraints on the
# routed layout and kept only once it reads back clean in a fresh session
define handoff_level_rules
$(HANDOFF_DIR)/$(1)/$(1).v: $(HANDOFF_SIGNOFF_$(1))/layout/final.v
	mkdir -p $$(@D)
	cp $$< $$@

$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_corner_rules,$(1),$(corner)))
endef

define handoff_corner_rules
$(HANDOFF_DIR)/$(1)/$(1)_$(2).spef: $(HANDOFF_SIGNOFF_$(1))/parasitics/$(HANDOFF_SPEF_$(2)).spef
	mkdir -p $$(@D)
	cp $$< $$@

$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc_rule,$(1),$(mode),$(2)))
endef

define handoff_sdc_rule
$(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).sdc: $(HANDOFF_ODB_$(1)) $(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1)_$(3).spef \
  $(addsuffix _$(3).lib,$(HANDOFF_BLOCKS_$(1))) $(HANDOFF_SIGNOFF_$(1))/timing/$(2)/$(HANDOFF_SPEF_$(3))/effective.sdc \
  $(call content,$(HANDOFF_SDC_$(1)_$(2)) $(HANDOFF_SOURCED_$(1)) scripts/handoff_sdc.tcl scripts/handoff_readback.tcl \
  scripts/handoff_reference.tcl)
	mkdir -p $$(@D) $(HANDOFF_WORK)/logs $(HANDOFF_WORK)/budget
	LIBRARY_STEP=handoff_reference_$(1) DESIGN_NAME=$(1) DESIGN_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v \
	  DESIGN_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$(3).spef VIEW_CORNER=$(3) MODE_SDC="$(HANDOFF_SDC_$(1)_$(2))" \
	  BLOCK_VIEWS="$(HANDOFF_BLOCKS_$(1))" REFERENCE_OUT=$(HANDOFF_WORK)/logs/$(1)_$(2)_$(3)_reference.txt \
	  SIGNOFF_SDC=$(HANDOFF_SIGNOFF_$(1))/timing/$(2)/$(HANDOFF_SPEF_$(3))/effective.sdc \
	  $$(HANDOFF_STA) scripts/handoff_reference.tcl > $(HANDOFF_WORK)/logs/$(1)_$(2)_$(3)_reference.log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/logs/$(1)_$(2)_$(3)_reference.log; false)
	LIBRARY_STEP=handoff_sdc_$(1) DESIGN_ODB=$(HANDOFF_ODB_$(1)) DESIGN_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$(3).spef VIEW_CORNER=$(3) \
	  MODE_SDC="$(HANDOFF_SDC_$(1)_$(2))" BLOCK_VIEWS="$(HANDOFF_BLOCKS_$(1))" \
	  REFERENCE_IN=$(HANDOFF_WORK)/logs/$(1)_$(2)_$(3)_reference.txt \
	  SDC_OUT=$$@ BUDGET_OUT=$(HANDOFF_WORK)/budget/$(1)_$(2)_$(3).tsv \
	  $$(LAYOUT_SCRIPT) scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/logs/$(1)_$(2)_$(3)_sdc.log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/logs/$(1)_$(2)_$(3)_sdc.log; rm -f $$@; false)
	$$(call handoff_readback,$$(LAYOUT_SCRIPT),$(1),$(2),$(3),$$@,$(HANDOFF_WORK)/logs/$(1)_$(2)_$(3)_check.log) \
	  || (grep -E '^(MISS|FAIL)' $(HANDOFF_WORK)/logs/$(1)_$(2)_$(3)_check.log; rm -f $$@; false)
	grep -E '^(sdc|PASS)' $(HANDOFF_WORK)/logs/$(1)_$(2)_$(3)_check.log

endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level_rules,$(level))))

# partition budget against flat timing: the pin latency at every corner, and
# the slack at the partition's ports in both modes at slow and fast
HANDOFF_FLAT = $(HANDOFF_WORK)/flat
HANDOFF_FLAT_INPUTS = $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_SIGNOFF_$(level))/layout/final.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SIGNOFF_$(level))/parasitics/$(HANDOFF_SPEF_$(corner)).spef))

define handoff_flat
FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_TOP_NETLIST=$(HANDOFF_SIGNOFF_chirripo_pae)/layout/final.v \
	  FLAT_TOP_SPEF_DIR=$(HANDOFF_SIGNOFF_chirripo_pae)/parasitics \
	  FLAT_QUAD_NETLIST=$(HANDOFF_SIGNOFF_pae_quad)/layout/final.v \
	  FLAT_QUAD_SPEF_DIR=$(HANDOFF_SIGNOFF_pae_quad)/parasitics
endef

$(HANDOFF_FLAT)/latency_%.log: $(HANDOFF_FLAT_INPUTS) $(call content,scripts/flat_timing.tcl constraints/chirripo_pae_func.sdc $(HANDOFF_BUDGET_SDC))
	mkdir -p $(@D)
	$(call handoff_flat,func,$*) FLAT_BUDGET_SDC=$(HANDOFF_BUDGET_SDC) \
	  $(LAYOUT_SCRIPT) scripts/flat_timing.tcl > $@.partial 2>&1 \
	  || (grep -E $(FLAT_LINES) $@.partial; false)
	mv $@.partial $@

$(HANDOFF_FLAT)/ports_%.log: $(HANDOFF_FLAT_INPUTS) $(HANDOFF_DIR)/pae_quad/pae_quad_%.sdc \
  $(call content,scripts/handoff_flat_ports.tcl constraints/chirripo_pae_func.sdc constraints/chirripo_pae_shift.sdc)
	mkdir -p $(@D)
	$(call handoff_flat,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*))) FLAT_BUDGET=$(HANDOFF_WORK)/budget/pae_quad_$*.tsv \
	  $(LAYOUT_SCRIPT) scripts/handoff_flat_ports.tcl > $@.partial 2>&1 \
	  || (grep -E '^(FAIL|Error)' $@.partial; false)
	mv $@.partial $@

HANDOFF_LATENCY_LOGS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_FLAT)/latency_$(corner).log)
HANDOFF_PORT_LOGS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow fast,$(HANDOFF_FLAT)/ports_$(mode)_$(corner).log))
HANDOFF_QUAD_SDCS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/pae_quad/pae_quad_$(mode)_$(corner).sdc))

partition-budget: $(HANDOFF_BUDGET_RST)

$(HANDOFF_BUDGET_RST): $(HANDOFF_LATENCY_LOGS) $(HANDOFF_PORT_LOGS) $(HANDOFF_QUAD_SDCS) $(call content,scripts/handoff_budget.py)
	python3 scripts/handoff_budget.py --out $@ \
	  --budget $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)=$(HANDOFF_WORK)/budget/pae_quad_$(mode)_$(corner).tsv)) \
	  --latency $(HANDOFF_LATENCY_LOGS) --ports $(HANDOFF_PORT_LOGS)

# The set read as the chip would read it, in OpenSTA rather than the block's
# own timer: the top's netlist with the partition's Liberty, the top's
# parasitics and the set's SDC, then each GDS against its abstract. The
# comparison with the top's sign-off and with flat timing follows.
HANDOFF_STA = $(PINNED) sta -no_init -no_splash -threads $(THREADS) -exit
HANDOFF_READBACK ?= $(HANDOFF_WORK)/readback

handoff-readback: $(HANDOFF_DIR)/MANIFEST $(HANDOFF_PORT_LOGS)
	mkdir -p $(HANDOFF_READBACK)
	status=0; \
	for mode in $(HANDOFF_MODES); do for corner in slow fast; do \
	  log=$(HANDOFF_READBACK)/chirripo_pae_$${mode}_$${corner}.log; \
	  $(call handoff_readback,$(HANDOFF_STA),chirripo_pae,$$mode,$$corner,$(HANDOFF_DIR)/chirripo_pae/chirripo_pae_$${mode}_$${corner}.sdc,$$log) \
	    || status=1; \
	  grep -E '^(sdc|slack|  |port|MISS|PASS|FAIL)' $$log; \
	done; done; \
	python3 scripts/handoff_gds_check.py --gds $(HANDOFF_DIR)/pae_quad/pae_quad.gds \
	  --lef $(HANDOFF_DIR)/pae_quad/pae_quad.lef || status=1; \
	python3 scripts/handoff_gds_check.py --gds $(HANDOFF_DIR)/chirripo_pae/chirripo_pae.gds \
	  --lef $(HANDOFF_DIR)/chirripo_pae/chirripo_pae.lef --merged $(HANDOFF_DIR)/pae_quad/pae_quad.lef || status=1; \
	exit $$status
	python3 scripts/handoff_compare.py --readback $(HANDOFF_READBACK) \
	  --signoff $(HANDOFF_SIGNOFF_chirripo_pae) --flat $(HANDOFF_FLAT_CHECKS) --flat-ports $(HANDOFF_FLAT)

# Each check of the set must fail on a bad input: a view taken out of a copy
# of the set, an abstract that no longer fits its GDS, and an SDC that names
# a port the netlist lacks. These pass only when the check reports the fault.
HANDOFF_BAD = $(HANDOFF_WORK)/bad

handoff-bad: $(HANDOFF_DIR)/MANIFEST
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)
	cp -rl $(HANDOFF_DIR) $(HANDOFF_BAD)/set
	rm $(HANDOFF_BAD)/set/MANIFEST $(HANDOFF_BAD)/set/chirripo_pae/chirripo_pae_typ.spef
	! python3 scripts/handoff_manifest.py --set $(HANDOFF_BAD)/set --out $(HANDOFF_BAD)/MANIFEST \
	  $(HANDOFF_VIEWS) $(foreach level,$(HANDOFF_LEVELS),'$(level)/*.txt') > $(HANDOFF_BAD)/manifest.log
	cat $(HANDOFF_BAD)/manifest.log
	grep -q '^MISS missing view chirripo_pae/chirripo_pae_typ.spef$$' $(HANDOFF_BAD)/manifest.log
	test ! -e $(HANDOFF_BAD)/MANIFEST
	awk '$$1 == "SIZE" { $$2 += 1.0 } { print }' $(HANDOFF_DIR)/pae_quad/pae_quad.lef > $(HANDOFF_BAD)/pae_quad.lef
	! python3 scripts/handoff_gds_check.py --gds $(HANDOFF_DIR)/pae_quad/pae_quad.gds \
	  --lef $(HANDOFF_BAD)/pae_quad.lef > $(HANDOFF_BAD)/gds.log
	cat $(HANDOFF_BAD)/gds.log
	grep -q '^MISS box ' $(HANDOFF_BAD)/gds.log
	sed 's/\[get_ports smp_clk\]/[get_ports sample_clk]/' $(HANDOFF_DIR)/chirripo_pae/chirripo_pae_func_slow.sdc \
	  > $(HANDOFF_BAD)/chirripo_pae_func_slow.sdc
	! $(call handoff_readback,$(LAYOUT_SCRIPT),chirripo_pae,func,slow,$(HANDOFF_BAD)/chirripo_pae_func_slow.sdc,$(HANDOFF_BAD)/sdc.log)
	grep -E '^(MISS|FAIL)' $(HANDOFF_BAD)/sdc.log
	grep -q "^MISS sdc chirripo_pae func slow: .*sample_clk.* not found" $(HANDOFF_BAD)/sdc.log
	rm -rf $(HANDOFF_BAD)/set
