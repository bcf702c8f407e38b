# hand-off views of both levels, from the final layouts and the sign-off
# command's own netlists and parasitics
HANDOFF_DIR = build/handoff
HANDOFF_TOP_VIEWS = $(HANDOFF_DIR)/chirripo_pae.lef \
	$(foreach corner,slow typ fast,$(HANDOFF_DIR)/chirripo_pae_$(corner).lib)

.PHONY: handoff
handoff: $(HANDOFF_TOP_VIEWS)
	mkdir -p $(HANDOFF_DIR)
	cp build/pae_quad/pae_quad.gds build/pae_quad/pae_quad.lef build/pae_quad/pae_quad_*.lib $(HANDOFF_DIR)/
	cp build/chirripo_pae/chirripo_pae.gds $(HANDOFF_DIR)/
	cp constraints/chirripo_pae_func.sdc constraints/chirripo_pae_shift.sdc \
	  constraints/pae_quad_func.sdc constraints/pae_quad_shift.sdc \
	  constraints/pae_quad_ports.sdc constraints/pae_quad_budget.sdc $(HANDOFF_DIR)/
	for level in pae_quad chirripo_pae; do \
	  cp build/signoff/$$level/layout/final.v $(HANDOFF_DIR)/$$level.v && \
	  for spef in build/signoff/$$level/parasitics/*.spef; do \
	    cp $$spef $(HANDOFF_DIR)/$${level}_$$(basename $$spef); \
	  done || exit 1; \
	done
	ls $(HANDOFF_DIR)

$(HANDOFF_DIR)/chirripo_pae_%.lib: $(CHIRRIPO_PAE_FINAL_ODB) flow/scripts/block_views.tcl $(CHIRRIPO_PAE_SDC)
	mkdir -p $(HANDOFF_DIR)
	DESIGN_ODB=$< DESIGN_SDC=constraints/chirripo_pae_func.sdc VIEW_CORNER=$* \
	  PARTITION_VIEWS=build/pae_quad LIB_OUT=$@ \
	  $(LAYOUT_SCRIPT) flow/scripts/block_views.tcl > $(HANDOFF_DIR)/views_$*.log 2>&1 \
	  || (tail -20 $(HANDOFF_DIR)/views_$*.log; false)

$(HANDOFF_DIR)/chirripo_pae.lef: $(CHIRRIPO_PAE_FINAL_ODB) flow/scripts/block_views.tcl
	mkdir -p $(HANDOFF_DIR)
	DESIGN_ODB=$< LEF_OUT=$@ \
	  $(LAYOUT_SCRIPT) flow/scripts/block_views.tcl > $(HANDOFF_DIR)/views_lef.log 2>&1 \
	  || (tail -20 $(HANDOFF_DIR)/views_lef.log; false)
