# Gates on the layouts of all four levels, base and derivative:
#  - the global route gate, read again from each level's log of the stage,
#    which must leave no gcell edge over its adjusted capacity (each level's
#    stage already stops on it);
#  - the antenna margin on each final layout: no net above 90% of its
#    limits in the router's own report;
#  - the clock-tree databases against their record (3.0's and 4.0's), so
#    that the changes, all from the routing stage on, are shown to leave
#    placement and trees as they were;
#  - the kit's whole DRC deck, the extra rules included, on each final layout
#    (make drc-extra: the partitions first, with lvs, since the tops' runs
#    take each partition as a black box by that run's report).
GATE_LEVELS = pae_quad chirripo_pae w48/pae_quad w48/chirripo_pae
GATE_FINAL_ODBS = $(PAE_QUAD_FINAL_ODB) $(CHIRRIPO_PAE_FINAL_ODB) $(W48_PAE_QUAD_FINAL_ODB) $(W48_CHIRRIPO_PAE_FINAL_ODB)
GATE_CTS_ODBS = build/pae_quad/orfs/results/ihp-sg13g2/pae_quad/base/4_cts.odb $(CHIRRIPO_PAE_CTS_ODB) \
  $(W48_PAE_QUAD_RESULTS)/base/4_cts.odb $(W48_CHIRRIPO_PAE_CTS_ODB)
# checksums of each level's clock-tree database, as DEF: the base's from
# release 3.0 (1909d42), the derivative's from release 4.0 (6e09010)
CTS_RECORD_pae_quad = flow/pae_quad_cts_3_0.sha256
CTS_RECORD_chirripo_pae = flow/chirripo_pae_cts_3_0.sha256
CTS_RECORD_w48/pae_quad = flow/w48/pae_quad_cts_4_0.sha256
CTS_RECORD_w48/chirripo_pae = flow/w48/chirripo_pae_cts_4_0.sha256
GATE_BAD_DIR = build/checks/bad/gates
DRC_EXTRA_DIR = build/drc_extra

.PHONY: route-gates antenna-margin antenna-margin-fault cts-identity cts-identity-fault drc-extra

route-gates: $(GATE_FINAL_ODBS)
	set -e; $(foreach level,$(GATE_LEVELS),echo "$(level):"; \
	  $(call check_route_overflow,build/$(level)/orfs/logs/ihp-sg13g2/$(notdir $(level))/base/5_1_grt.log);)

antenna-margin: $(GATE_FINAL_ODBS)
	set -e; $(foreach level,$(GATE_LEVELS),\
	  DESIGN_ODB=build/$(level)/orfs/results/ihp-sg13g2/$(notdir $(level))/eco/6_final.odb \
	  ANTENNA_REPORT=build/$(level)/antenna_final.rpt \
	  $(LAYOUT_SCRIPT) flow/scripts/antenna_report.tcl > build/$(level)/antenna_final.log 2>&1; \
	  echo "$(level):"; $(call check_antenna_margin,build/$(level)/antenna_final.rpt);)

# The margin check on a report excerpt with one net at 99.8% of its limit,
# and on the same excerpt with one line cut short: both must fail.
antenna-margin-fault:
	mkdir -p $(GATE_BAD_DIR)
	! $(call check_antenna_margin,$(ANTENNA_MARGIN_FAULT)) > $(GATE_BAD_DIR)/antenna_margin.log
	grep -q '^FAIL antenna margin: 1 nets above 90% of their limit$$' $(GATE_BAD_DIR)/antenna_margin.log
	sed 's/^/planted fault reported: /' $(GATE_BAD_DIR)/antenna_margin.log | grep FAIL
	sed '0,/Required ratio:/s/Required ratio: .*/Required ratio:/' $(ANTENNA_MARGIN_FAULT) > $(GATE_BAD_DIR)/cut.rpt
	! $(call check_antenna_margin,$(GATE_BAD_DIR)/cut.rpt) > $(GATE_BAD_DIR)/antenna_cut.log
	grep -q '^FAIL antenna margin: unparsed line' $(GATE_BAD_DIR)/antenna_cut.log
	sed 's/^/planted fault reported: /' $(GATE_BAD_DIR)/antenna_cut.log | cut -c1-90

# Every level must match its record: the partitions' changes are made from
# the routing stage on, and the tops' placement and trees read the partitions
# of record (flow/record_partitions.mk).
cts-identity: $(GATE_CTS_ODBS)
	set -e; $(foreach level,$(GATE_LEVELS),\
	  $(call write_layout_def,build/$(level)/orfs/results/ihp-sg13g2/$(notdir $(level))/base/4_cts.odb,build/$(level)/$(notdir $(level))_cts.def) \
	    > build/$(level)/cts_def.log 2>&1; \
	  echo "$(level):"; python3 scripts/layout_identity.py --expect $(CTS_RECORD_$(level)) build/$(level)/$(notdir $(level))_cts.def;)

# a clock-tree DEF with one cell moved by one site must differ from the record
cts-identity-fault: $(PAE_QUAD_GRT_ODB)
	mkdir -p $(GATE_BAD_DIR)
	$(call write_layout_def,build/pae_quad/orfs/results/ihp-sg13g2/pae_quad/base/4_cts.odb,$(GATE_BAD_DIR)/pae_quad_cts.def) \
	  > $(GATE_BAD_DIR)/cts_def.log 2>&1
	python3 -c 'import re,sys; p=sys.argv[1]; s=open(p).read(); m=re.search(r"\+ PLACED \( (\d+) ", s); \
	  open(p,"w").write(s[:m.start(1)] + str(int(m.group(1)) + 480) + s[m.end(1):])' $(GATE_BAD_DIR)/pae_quad_cts.def
	! python3 scripts/layout_identity.py --expect $(CTS_RECORD_pae_quad) $(GATE_BAD_DIR)/pae_quad_cts.def \
	  > $(GATE_BAD_DIR)/cts_identity.log
	grep -q '^FAIL .*pae_quad_cts.def: differs from the record$$' $(GATE_BAD_DIR)/cts_identity.log
	sed 's/^/planted fault reported: /' $(GATE_BAD_DIR)/cts_identity.log | grep FAIL

# The kit's whole deck on the four final layouts, each in a run of its own
# with the level's locked limits; each run's time is recorded. The two
# partitions run side by side, with lvs, so that each report shows drc and
# lvs passed on the partition's GDS; each top's run then takes its
# partitions as black boxes by that report. The two tops then run side by
# side (about 20 minutes and 5 GB each; checked inside, a top's partitions
# took about two hours and up to 40 GB).
DRC_EXTRA_PARTITIONS = pae_quad pae_quad_w48
DRC_EXTRA_TOPS = chirripo_pae chirripo_pae_w48
drc_extra_run = start=$$(date +%s); \
	signoff run signoff/$(1)_drc_extra.toml --only $(2) --out $(DRC_EXTRA_DIR)/$(1) > $(DRC_EXTRA_DIR)/$(1).log 2>&1; \
	echo "$$? $$(( $$(date +%s) - start ))" > $(DRC_EXTRA_DIR)/$(1).status

drc-extra: $(GATE_FINAL_ODBS)
	rm -rf $(DRC_EXTRA_DIR)
	mkdir -p $(DRC_EXTRA_DIR)
	$(foreach config,$(DRC_EXTRA_PARTITIONS),( $(call drc_extra_run,$(config),drc$(comma)lvs) ) & ) wait
	$(foreach config,$(DRC_EXTRA_TOPS),( $(call drc_extra_run,$(config),drc) ) & ) wait
	status=0; for config in $(DRC_EXTRA_PARTITIONS) $(DRC_EXTRA_TOPS); do \
	  read code seconds < $(DRC_EXTRA_DIR)/$$config.status; \
	  echo "drc-extra $$config: exit $$code, $$seconds s"; \
	  grep -E '^(PASS|FAIL|ERROR|OPEN) +(drc|lvs)|^ +(fail|note|open)' $(DRC_EXTRA_DIR)/$$config.log || true; \
	  tail -1 $(DRC_EXTRA_DIR)/$$config.log; \
	  [ "$$code" = 0 ] || status=1; \
	done; exit $$status

# The read chain's hold buffers of both tops, each followed to the register
# that it feeds (scripts/hold_trace.py); a DEF cut short before its nets must
# fail.
.PHONY: hold-trace hold-trace-bad
hold-trace: $(CHIRRIPO_PAE_FINAL_DEF) $(W48_CHIRRIPO_PAE_FINAL_DEF)
	python3 scripts/hold_trace.py --level chirripo_pae $(CHIRRIPO_PAE_FINAL_DEF)
	python3 scripts/hold_trace.py --level chirripo_pae-w48 $(W48_CHIRRIPO_PAE_FINAL_DEF)

hold-trace-bad: $(CHIRRIPO_PAE_FINAL_DEF)
	mkdir -p $(GATE_BAD_DIR)
	sed '/^NETS /,$$d' $(CHIRRIPO_PAE_FINAL_DEF) > $(GATE_BAD_DIR)/no_nets.def
	! python3 scripts/hold_trace.py --level chirripo_pae $(GATE_BAD_DIR)/no_nets.def > $(GATE_BAD_DIR)/hold_trace.log
	grep -q '^FAIL hold_trace chirripo_pae: .*: no NETS section$$' $(GATE_BAD_DIR)/hold_trace.log
	sed 's/^/planted fault reported: /' $(GATE_BAD_DIR)/hold_trace.log

# The kit's own deck on the kit's SRAM layouts alone, with the grid rules: the
# markers that the whole deck finds in both tops at the memories' Metal1 pins
# (metal1_pin_Offgrid) lie in the kit's own layout. The run must name that
# rule and no other.
KIT_DRC = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
KIT_SRAMS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
.PHONY: kit-sram-drc
kit-sram-drc:
	mkdir -p build/kit_sram_drc
	set -e; for sram in $(KIT_SRAMS); do \
	  rm -rf build/kit_sram_drc/$$sram; \
	  ! $(PYTHON_EXE) $(KIT_DRC) --path=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$$sram.gds --topcell=$$sram \
	    --run_dir=build/kit_sram_drc/$$sram --no_feol --no_beol --no_density --no_angle \
	    > build/kit_sram_drc/$$sram.log 2>&1; \
	  grep -q "Violated rules are : {'metal1_pin_Offgrid'}" build/kit_sram_drc/$$sram.log; \
	  echo "$$sram alone: $$(grep -c '<item>' build/kit_sram_drc/$$sram/*_full.lyrdb) markers, rule metal1_pin_Offgrid only"; \
	done
