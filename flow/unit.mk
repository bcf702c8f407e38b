# Unit testbenches of the control path (with a stand-in for the measurement
# engine), the partition at each coefficient width and the measurement
# engine. Each bench lists its own sources in tests/unit/BENCH/files.f, and
# the simulator takes the RTL from rtl/ by module name.
UNIT_DIR = build/unit
UNIT_BENCHES = chirripo_pae_ctrl pae_quad pae_meas_engine
UNIT_WIDTHS = 10 12 14

# each bench's inputs and runs: $(1) folder, $(2) more sources or plusargs
define unit_chirripo_pae_ctrl
	mkdir -p $(1) && python3 tests/unit/chirripo_pae_ctrl/gen_expect.py $(1)/expect.hex && \
	  $(call run_unit,chirripo_pae_ctrl,$(1),+expect=$(1)/expect.hex $(2))
endef

define unit_pae_quad
	status=0; \
	for width in $(UNIT_WIDTHS); do \
	  $(call run_unit,pae_quad,$(1)/width_$$width,--parameter COEF_WIDTH=$$width $(2)) || status=1; \
	done; \
	exit $$status
endef

define unit_pae_meas_engine
	python3 tests/unit/pae_meas_engine/gen_case.py $(1)/cases && \
	  $(call run_unit,pae_meas_engine,$(1),+cases=$(1)/cases $(2))
endef

.PHONY: unit $(addprefix unit-,$(UNIT_BENCHES))

unit: $(addprefix unit-,$(UNIT_BENCHES))

$(addprefix unit-,$(UNIT_BENCHES)): unit-%:
	$(call unit_$*,$(UNIT_DIR)/$*)
