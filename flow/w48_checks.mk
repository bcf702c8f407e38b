# The derivative with 256x48 memories is judged by the base's own rules, each
# run in a make of its own that points them at its layouts and sign-off runs.
W48_CHECKS_QUAD_BUILD ?= build/w48/pae_quad
W48_CHECKS_TOP_BUILD ?= build/w48/chirripo_pae
W48_CHECKS_QUAD_OUT ?= build/signoff/pae_quad-w48
W48_CHECKS_TOP_OUT ?= build/signoff/chirripo_pae-w48
W48_CHECKS_MEMORY ?= RM_IHPSG13_1P_256x48_c2_bm_bist
W48_CHECKS_DESIGN ?= designs/chirripo_pae_w48.json
W48_CHECKS_DIR ?= build/w48/checks
W48_CHECKS_LIBRARIES ?= build/w48/libraries
W48_POWER_DIR ?= build/w48/power
W48_HANDOFF_DIR ?= build/w48/handoff
W48_HANDOFF_WORK ?= build/w48/handoff_work

# The derivative's reads keep the setup floor with no lead, so the flat check
# asks only that no read register is clocked before its SRAM.
W48_CHECKS_SRAM_LEAD ?= 0

# the half select puts two cells between A_DOUT and the read register
W48_CHECKS_READ_LEVELS ?= 3

# the plan's die height of 2,880.36 um over the planted width of 1,935.84 um
W48_CHECKS_WIDE_ASPECT ?= 1.488

W48_CHECKS_SETTINGS = CHECK_DIR=$(W48_CHECKS_DIR) \
  CHECK_TOP_OUT=$(W48_CHECKS_TOP_OUT) CHECK_QUAD_OUT=$(W48_CHECKS_QUAD_OUT) \
  CHECK_TOP_DEF=$(W48_CHECKS_TOP_BUILD)/chirripo_pae_final.def CHECK_QUAD_DEF=$(W48_CHECKS_QUAD_BUILD)/pae_quad_final.def \
  CHECK_TOP_PLACED_DEF=$(W48_CHECKS_TOP_BUILD)/chirripo_pae_placed.def \
  CHECK_QUAD_PLACED_DEF=$(W48_CHECKS_QUAD_BUILD)/pae_quad_placed.def \
  CHECK_TOP_SYNTH_LOG=$(W48_CHECKS_TOP_BUILD)/synth/synth.log CHECK_QUAD_SYNTH_LOG=$(W48_CHECKS_QUAD_BUILD)/synth/synth.log \
  CHECK_QUAD_VIEWS=$(W48_CHECKS_QUAD_BUILD) CHECK_DESIGN=$(W48_CHECKS_DESIGN) \
  LIBRARY_MEMORY=$(W48_CHECKS_MEMORY) LIBRARY_RECORD_DIR=$(abspath $(W48_CHECKS_LIBRARIES)) \
  FLAT_SRAM_LEAD=$(W48_CHECKS_SRAM_LEAD) FLAT_SRAM_READ_LEVELS=$(W48_CHECKS_READ_LEVELS) \
  UTILIZATION_WIDE_ASPECT=$(W48_CHECKS_WIDE_ASPECT) \
  CLOCK_REPORT_DIR=$(W48_CHECKS_DIR)/clock_reports \
  POWER_DIR=$(W48_POWER_DIR) POWER_QUAD_OUT=$(W48_CHECKS_QUAD_OUT) POWER_TOP_OUT=$(W48_CHECKS_TOP_OUT) \
  POWER_QUAD_DEF=$(W48_CHECKS_QUAD_BUILD)/pae_quad_final.def POWER_TOP_DEF=$(W48_CHECKS_TOP_BUILD)/chirripo_pae_final.def \
  'POWER_TITLE=Power of the derivative with 256x48 memories' \
  'POWER_SOURCE=the sign-off runs in $(W48_CHECKS_QUAD_OUT) and $(W48_CHECKS_TOP_OUT)'

# The set reads the layouts by absolute path, which names no rule, so that
# asking for it never rebuilds a layout.
W48_HANDOFF_SETTINGS = $(W48_CHECKS_SETTINGS) HANDOFF_DIR=$(W48_HANDOFF_DIR) HANDOFF_WORK=$(W48_HANDOFF_WORK) \
  HANDOFF_QUAD_VIEWS=$(abspath $(W48_CHECKS_QUAD_BUILD)) \
  HANDOFF_QUAD_ODB=$(abspath $(W48_CHECKS_QUAD_BUILD)/orfs/results/ihp-sg13g2/pae_quad/eco/6_final.odb) \
  HANDOFF_TOP_ODB=$(abspath $(W48_CHECKS_TOP_BUILD)/orfs/results/ihp-sg13g2/chirripo_pae/eco/6_final.odb) \
  HANDOFF_TOP_GDS=$(abspath $(W48_CHECKS_TOP_BUILD)/chirripo_pae.gds) \
  HANDOFF_SIGNOFF_pae_quad=$(W48_CHECKS_QUAD_OUT) HANDOFF_SIGNOFF_chirripo_pae=$(W48_CHECKS_TOP_OUT) \
  HANDOFF_FLAT_CHECKS=$(W48_CHECKS_DIR)/flat HANDOFF_BUDGET_RST=$(W48_HANDOFF_WORK)/partition_budget.rst \
  HANDOFF_READBACK=$(W48_HANDOFF_WORK)/readback

.PHONY: w48-checks w48-checks-bad w48-clock-reports w48-cell-counts w48-power-breakdown w48-power-breakdown-bad
.PHONY: w48-handoff w48-handoff-readback w48-handoff-bad

# speed classes, flat timing, hold buffers, utilization, scan shift and reset
w48-checks:
	$(MAKE) --no-print-directory $(W48_CHECKS_SETTINGS) checks-speed checks-flat checks-hold checks-utilization checks-scan checks-reset

w48-checks-bad:
	$(MAKE) --no-print-directory $(W48_CHECKS_SETTINGS) checks-speed-bad checks-flat-bad checks-hold-bad checks-utilization-bad checks-scan-bad checks-reset-bad

w48-clock-reports:
	$(MAKE) --no-print-directory $(W48_CHECKS_SETTINGS) clock-reports

w48-cell-counts:
	$(MAKE) --no-print-directory $(W48_CHECKS_SETTINGS) cell-counts

w48-power-breakdown:
	$(MAKE) --no-print-directory $(W48_CHECKS_SETTINGS) power-breakdown

w48-power-breakdown-bad:
	$(MAKE) --no-print-directory $(W48_CHECKS_SETTINGS) power-breakdown-bad

# hand-off set, its read-back and its planted faults
w48-handoff:
	$(MAKE) --no-print-directory $(W48_HANDOFF_SETTINGS) handoff

w48-handoff-readback:
	$(MAKE) --no-print-directory $(W48_HANDOFF_SETTINGS) handoff-readback

w48-handoff-bad:
	$(MAKE) --no-print-directory $(W48_HANDOFF_SETTINGS) handoff-bad

# The release's hand-off covers both blocks. The derivative's own set is made
# by a make of the same targets with another HANDOFF_DIR, which must not
# start the derivative's set again.
ifeq ($(HANDOFF_DIR),build/handoff)
handoff: w48-handoff
handoff-readback: w48-handoff-readback
handoff-bad: w48-handoff-bad
endif
