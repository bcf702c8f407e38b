PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(PROJECT_DIR)/flow/libraries.mk
include $(PROJECT_DIR)/flow/spares.mk
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
MEMORY = RM_IHPSG13_1P_512x32_c2_bm_bist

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
# The core holds the four memories (318,880 um2) and the standard cells at
# 52% utilization, about 2:1. Synthesis gives 181,500 um2 of cells, and scan
# flops, clock tree and repairs have brought them to 1.21 times that in the
# routed partition, 219,600 um2. (318,880 + 219,600) / 0.52 = 1,035,500 um2,
# or 190 rows of 3.78 um by 3,004 sites of 0.48 um (1,441.92 x 718.20 um).
# The core sits 4.8 um in from the die's sides and one row in from its top
# and bottom.
export DIE_AREA = 0 0 1451.52 725.76
export CORE_AREA = 4.80 3.78 1446.72 721.98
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
# Liberty's fanout limit of 8 binds the tree's leaves too. The skew bound keeps
# the tree builder from spending skew on timing, which the port budgets and
# the block's flat skew limit would not allow.
export CTS_ARGS = -sink_clustering_size 8 -repair_clock_nets -max_skew 0.3
export SKIP_CTS_REPAIR_TIMING = 1
export PAE_QUAD_FUNC_SDC = $(PROJECT_DIR)/constraints/pae_quad_func.sdc
export POST_CTS_TCL = $(PROJECT_DIR)/flow/scripts/pae_quad_post_cts.tcl
# Sign-off timed hold into the memories' data pins at the fast corner about
# 80 ps below the flow's own figure, so repair aims 0.15 ns above zero.
export HOLD_SLACK_MARGIN = 0.15
# repair to the grade's setup floor of 5% of the period, not to zero
export SETUP_SLACK_MARGIN = 0.4

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/scripts/pae_quad_fastroute.tcl

# finishing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
