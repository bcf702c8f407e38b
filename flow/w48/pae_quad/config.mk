PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
include $(PROJECT_DIR)/flow/libraries.mk
include $(PROJECT_DIR)/flow/spares.mk
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
MEMORY = RM_IHPSG13_1P_256x48_c2_bm_bist

# The stock flow reads this file in a make of its own, which takes the
# memory's Liberty from libraries.mk again, so the memory is named once more
# here. The derivative keeps its library records apart from the base's.
LIBRARY_MEMORY = $(MEMORY)
export LIBRARY_RECORD_DIR = $(PROJECT_DIR)/build/w48/libraries
export MEMORY_MASTER = $(MEMORY)

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = pae_quad
export DESIGN_NICKNAME = pae_quad

# synthesis
# The netlist comes from the synthesis step of the project's own make file.
export VERILOG_FILES = $(PROJECT_DIR)/rtl/pae_quad.sv
export SDC_FILE = $(PROJECT_DIR)/constraints/pae_quad_func.sdc
export ADDITIONAL_LEFS = $(KIT_REF)/sg13g2_sram/lef/$(MEMORY).lef
export ADDITIONAL_GDS = $(KIT_REF)/sg13g2_sram/gds/$(MEMORY).gds

# corners, with the Liberty of record
export CORNERS = slow fast
export SLOW_LIB_FILES = $(LIB_STDCELL_SLOW) $(LIB_SRAM_SLOW)
export FAST_LIB_FILES = $(LIB_STDCELL_FAST) $(LIB_SRAM_FAST)
export TYP_LIB_FILES = $(LIB_STDCELL_TYP) $(LIB_SRAM_TYP)
export LIB_FILES = $(TYP_LIB_FILES)

# floorplan
# The core holds the four 256x48 memories (283,400 um2) and the routed
# standard cells, taken as 224,000 um2, at 52% utilization:
# (283,400 + 224,000) / 0.52 = 975,770 um2, or 185 rows of 3.78 um by 2,907
# sites of 0.48 um (1,395.36 x 699.30 um). Five rows fewer than the base keep
# the block's aspect within its limit. The margins are the base's.
export DIE_AREA = 0 0 1404.96 706.86
export CORE_AREA = 4.80 3.78 1400.16 703.08
export MAKE_TRACKS = $(PROJECT_DIR)/flow/scripts/pae_quad_tracks.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/scripts/pae_quad_floorplan.tcl
export MACRO_PLACE_HALO = 20 10
export TAPCELL_TCL = $(SCRIPTS_DIR)/noop.tcl
export PRE_PDN_TCL = $(PROJECT_DIR)/flow/scripts/scan_replace.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/scripts/pae_quad_pdn.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4

# placement
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/pae_quad_regions.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/scan_stitch.tcl
export SPARE_GROUPS = $(SPARE_GROUPS_pae_quad)
export SPARE_CLOCK = $(SPARE_CLOCK_pae_quad)

# clock tree
# The memories are sinks like any register: their reads keep the setup floor
# without a lead, so the tree is built with the base's settings.
export CTS_ARGS = -sink_clustering_size 8 -repair_clock_nets -max_skew 0.3
export SKIP_CTS_REPAIR_TIMING = 1
export PAE_QUAD_FUNC_SDC = $(PROJECT_DIR)/constraints/pae_quad_func.sdc
export POST_CTS_TCL = $(PROJECT_DIR)/flow/scripts/pae_quad_post_cts.tcl
export HOLD_SLACK_MARGIN = 0.15
export SETUP_SLACK_MARGIN = 0.4

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/scripts/pae_quad_fastroute.tcl
# The last global route pass left one upright gcell edge one track over its
# adjusted capacity, among the logic 95 um above the west end of channel 1's
# memory (208.8 to 216.0, 216.0 to 223.2 um). The routing stage keeps a little
# less of Metal2 back (0.6 in place of the floorplan's 0.65), which clears it.
# Placement and the tree are unchanged.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/route_adjustments.tcl
export ROUTE_LAYER_ADJUSTMENTS = Metal2 0.6

# finishing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
