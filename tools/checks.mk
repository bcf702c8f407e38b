# simulator runs of the project's own checks: four states, cells without
# timing, from X
SIMULATE_CHECK = $(SIMULATE) --threads $(THREADS) --timescale 1ns/1ps
SIMULATE_CELLS = $(SIMULATE_CHECK) -nospecify

# release comparisons: runs side by side on one thread each, four states
# from X, the memory's functional model
SIMULATE_RUN = $(PINNED) $(SIMULATOR) sim --threads 1 --timescale 1ns/1ps +define+FUNCTIONAL

# The rotator of the working tree against that of an earlier release, in
# every cycle from reset with the registers free: $(1) folder written by
# scripts/release_compare.py, $(2) widths, $(3) top of the earlier rotator.
# The equivalence tool takes only a netlist as its second design, so the
# working tree's rotator is synthesized and the netlist is proved equal to
# both references. The folder must be a real path, as for prove_netlist.
ROTATOR_BUDGET_S = 600
define prove_rotator
	status=0; \
	for width in $(2); do \
	  folder=$(1)/width_$$width; \
	  rm -rf $$folder && mkdir -p $$folder/in || exit 1; \
	  $(PINNED) $(SYNTHESIS) ref --top $(3) -G COEF_WIDTH=$$width -o $$folder/in/release.v \
	    $(1)/release/pae_rotator.sv > $$folder/release_reference.log 2>&1 || { tail -5 $$folder/release_reference.log; exit 1; }; \
	  $(PINNED) $(SYNTHESIS) ref --top pae_rotator -G COEF_WIDTH=$$width -o $$folder/in/current.v \
	    $(1)/current/rtl/pae_rotator.sv > $$folder/current_reference.log 2>&1 || { tail -5 $$folder/current_reference.log; exit 1; }; \
	  $(PINNED) $(SYNTHESIS) --top pae_rotator -G COEF_WIDTH=$$width --lib $(LIB_STDCELL_SLOW) --threads $(THREADS) \
	    --same-polarity -o $$folder/in/netlist.v $(1)/current/rtl/pae_rotator.sv > $$folder/synthesis.log 2>&1 \
	    || { tail -5 $$folder/synthesis.log; exit 1; }; \
	  for design in release current; do \
	    top=$$([ $$design = release ] && echo $(3) || echo pae_rotator); \
	    printf '%s\n' "input_paths:" "  - ['in/$$design.v', 'in/$$design.v.boxes']" \
	      "  - ['in/netlist.v', 'in/$$design.v.boxes']" "verilog_design1_top: '$$top'" \
	      "verilog_design2_top: 'pae_rotator'" "liberty_files: ['$(LIB_STDCELL_SLOW)']" "mode: reset" \
	      "reset: {reset_n: 0}" "reset_cycles: 1" "golden_x: free" "coarse_cells: true" "clock: ['clk']" \
	      "budget_wall_s: $(ROTATOR_BUDGET_S)" "threads: $(THREADS)" "report_json: '$$design.json'" > $$folder/$$design.yaml; \
	    (cd $$folder && $(PROVE_EQUAL) $$design.yaml > $$design.log 2>&1); code=$$?; \
	    case $$code in 0) verdict=equal ;; 1) verdict="not equal" ;; 2) verdict="no answer" ;; *) verdict="not run" ;; esac; \
	    echo "rotator COEF_WIDTH $$width, netlist against the $$design RTL: $$verdict (exit $$code)"; \
	    grep -m3 'Found difference for PO' $$folder/$$design.log | sed 's/.*Found /  /'; \
	    [ $$code -eq 0 ] || status=1; \
	  done; \
	done; \
	if [ $$status -eq 0 ]; then echo "PASS rotator: equal from reset at COEF_WIDTH $(2)"; \
	else echo "FAIL rotator: a proof failed or gave no answer"; fi; \
	exit $$status
endef
