PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = chirripo_pae
export DESIGN_NICKNAME = chirripo_pae
export PLATFORM = ihp-sg13g2

export SDC_FILE = $(PROJECT_ROOT)/constraints/chirripo_pae_func.sdc

# partition and memory views
QUAD_DIR ?= $(PROJECT_ROOT)/build/pae_quad
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_1P_512x32_c2_bm_bist

export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef $(QUAD_DIR)/pae_quad.lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds $(QUAD_DIR)/pae_quad.gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(QUAD_DIR)/pae_quad_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib $(QUAD_DIR)/pae_quad_fast.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib $(QUAD_DIR)/pae_quad_typ.lib
export CORNERS = slow fast

# floorplan
# The strip east of the partitions holds the buffers of out_i and out_q,
# which the partitions would otherwise drive straight to the pins.
export SPINE_WIDTH = 440
export OUTPUT_STRIP_WIDTH = 24
export CHANNEL_WIDTH = 10
export DIE_MARGIN = 10
export MACRO_PLACE_HALO = 2 10
export ROW_MIN_WIDTH = 20
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scripts/chirripo_pae_die.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scripts/chirripo_pae_floorplan.tcl
export PRE_PDN_TCL = $(PROJECT_ROOT)/flow/scripts/scan_replace.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/scripts/chirripo_pae_pdn.tcl

# placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/chirripo_pae_scan.tcl

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
