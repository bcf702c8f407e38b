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

# Each bench must fail on a fault planted in a copy of one RTL file, with its
# own report of the fault rather than a failed build: the refused bit cleared
# one cycle after a refusal, the rotator's carry into Q lost, and one entry of
# the arctangent table one lower. A run stopped by the time limit must fail.
UNIT_FAULT_FILE_chirripo_pae_ctrl = rtl/pae_regfile.sv
UNIT_FAULT_chirripo_pae_ctrl = s/refused <= command_refused || (refused && !command_taken);/refused <= command_refused;/
UNIT_FAULT_REPORT_chirripo_pae_ctrl = FAIL at edge [0-9]+: update 1: register 0x05 read 0x0100, model 0x0102
UNIT_FAULT_FILE_pae_quad = rtl/pae_rotator.sv
UNIT_FAULT_pae_quad = s/carry_q <= low_sum_q\[LOW_WIDTH\];/carry_q <= 0;/
UNIT_FAULT_REPORT_pae_quad = FAIL COEF_WIDTH 1[024]: [1-9][0-9]* errors
UNIT_FAULT_FILE_pae_meas_engine = rtl/pae_cordic_vector.sv
UNIT_FAULT_pae_meas_engine = s/= 16'd3;/= 16'd2;/
UNIT_FAULT_REPORT_pae_meas_engine = FAIL pae_meas_engine: [1-9][0-9]* errors
UNIT_RUNS_chirripo_pae_ctrl = 1
UNIT_RUNS_pae_quad = $(words $(UNIT_WIDTHS))
UNIT_RUNS_pae_meas_engine = 1

.PHONY: unit-bad unit-bad-timeout $(addprefix unit-bad-,$(UNIT_BENCHES))

unit-bad: $(addprefix unit-bad-,$(UNIT_BENCHES)) unit-bad-timeout

$(addprefix unit-bad-,$(UNIT_BENCHES)): unit-bad-%:
	rm -rf $(UNIT_DIR)/bad/$* && mkdir -p $(UNIT_DIR)/bad/$*
	sed "$(UNIT_FAULT_$*)" $(UNIT_FAULT_FILE_$*) > $(UNIT_DIR)/bad/$*/$(notdir $(UNIT_FAULT_FILE_$*))
	! cmp -s $(UNIT_FAULT_FILE_$*) $(UNIT_DIR)/bad/$*/$(notdir $(UNIT_FAULT_FILE_$*))
	! (set -o pipefail; ($(call unit_$*,$(UNIT_DIR)/bad/$*,$(UNIT_DIR)/bad/$*/$(notdir $(UNIT_FAULT_FILE_$*)))) \
	  | tee $(UNIT_DIR)/bad/$*/summary.log)
	test $$(grep -cE '$(UNIT_FAULT_REPORT_$*)' $(UNIT_DIR)/bad/$*/summary.log) = $(UNIT_RUNS_$*)
	echo "planted fault reported: $(UNIT_FAULT_FILE_$*) in $*"

# the 128 MHz case with the reset NCO_STEP, whose phases the generator must
# find off
.PHONY: unit-bad-grade
unit-bad: unit-bad-grade
unit-bad-grade:
	rm -rf $(UNIT_DIR)/bad/grade
	! (set -o pipefail; python3 tests/unit/pae_meas_engine/gen_case.py $(UNIT_DIR)/bad/grade --grade-step 0x5555 \
	  | tee $(UNIT_DIR)/bad/grade.log)
	grep -qE '^FAIL NCO_STEP 0x5555 channel [0-9]+: phase off by' $(UNIT_DIR)/bad/grade.log
	echo "planted fault reported: NCO_STEP 0x5555 on the 128 MHz tone"

unit-bad-timeout:
	rm -rf $(UNIT_DIR)/bad/timeout
	! (set -o pipefail; UNIT_TIMEOUT=0.01 $(call run_unit,pae_quad,$(UNIT_DIR)/bad/timeout) \
	  | tee $(UNIT_DIR)/bad/timeout.log)
	grep -q 'FAIL time-out after 0.01 s$$' $(UNIT_DIR)/bad/timeout.log
	echo "time-out reported"
