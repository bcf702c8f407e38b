PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
include $(PROJECT_ROOT)/flow/libraries.mk
include $(PROJECT_ROOT)/flow/spares.mk

# The stock flow reads this file in a make of its own, which takes the
# memory's Liberty from libraries.mk again, so the memory is named once more
# here. The derivative keeps its library records apart from the base's.
SRAM = RM_IHPSG13_1P_256x48_c2_bm_bist
LIBRARY_MEMORY = $(SRAM)
export LIBRARY_RECORD_DIR = $(PROJECT_ROOT)/build/w48/libraries
export MEMORY_MASTER = $(SRAM)

export DESIGN_NAME = chirripo_pae
export DESIGN_NICKNAME = chirripo_pae
export PLATFORM = ihp-sg13g2

export SDC_FILE = $(PROJECT_ROOT)/constraints/chirripo_pae_func.sdc

# partition and memory views
QUAD_DIR ?= $(PROJECT_ROOT)/build/w48/pae_quad
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef $(QUAD_DIR)/pae_quad.lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds $(QUAD_DIR)/pae_quad.gds

# corners, with the Liberty of record
export CORNERS = slow fast
export SLOW_LIB_FILES = $(LIB_STDCELL_SLOW) $(LIB_SRAM_SLOW) $(QUAD_DIR)/pae_quad_slow.lib
export FAST_LIB_FILES = $(LIB_STDCELL_FAST) $(LIB_SRAM_FAST) $(QUAD_DIR)/pae_quad_fast.lib
export TYP_LIB_FILES = $(LIB_STDCELL_TYP) $(LIB_SRAM_TYP) $(QUAD_DIR)/pae_quad_typ.lib
export LIB_FILES = $(TYP_LIB_FILES)

# floorplan
# The die follows the partition's abstract, with the base's spine, output
# strip, channels and margins.
export SPINE_WIDTH = 320
export OUTPUT_STRIP_WIDTH = 24
export CHANNEL_WIDTH = 10
export DIE_MARGIN = 10
export MACRO_PLACE_HALO = 2 10
# The reference SRAM is turned so that its pins face east; standard cells
# keep this far from them, for the router's access.
export SRAM_PIN_CLEARANCE = 6
export ROW_MIN_WIDTH = 20
# The block's pins keep the base's order along each edge. The SRAM is taller
# than the base's, so the west edge's pins are placed in the base's order
# (the list is written from the base's layout) at this least pitch, and the
# sample pins that the base has south of the reference pins follow those south
# of the SRAM. Beside its south end, 24 sample nets ran down the 10 um die
# margin to pass the SRAM and overflowed there at global route.
export WEST_PIN_ORDER = $(PROJECT_ROOT)/flow/chirripo_pae_pin_order.txt
export WEST_PIN_PITCH = 2.4
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scripts/chirripo_pae_die.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scripts/chirripo_pae_floorplan.tcl
export PRE_PDN_TCL = $(PROJECT_ROOT)/flow/scripts/scan_replace.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/scripts/chirripo_pae_pdn.tcl
# The TopMetal1 strap pairs stack vias down to every rail, which takes about
# six of the 15 to 17 upright tracks from each gcell column under a strap. At
# the base's pitch of 75.6 um one pair fell at 305.7 to 316.1 um, in the
# spine's busiest upright band beside the partitions (277 to 327 um, 15 to 18
# routes a gcell column), where global route overflowed. At 78 um the pair
# stands at 260 to 270 um, west of that band, the next one over the
# partitions, where it is cut, and the spine keeps four pairs.
export TOP_STRAP_PITCH = 78.0
# The stack of vias from each rail up to a strap was five cuts wide, as wide
# as the strap, on Metal2 to Metal5: under each strap a gcell column kept
# about 10 of its 15 to 17 upright tracks, and there global route left an
# edge over capacity where the neighbouring columns had room. Two cuts a
# layer leave those columns about 14.
export RAIL_VIA_COLUMNS = 2

# placement
export PORT_COLUMN_WIDTH = 67
export FREE_LANE_WIDTH = 6
# The stream and LO ports' registers sit within this distance of the south
# pins, in a region below the south end's.
export SOUTH_INPUTS = rst_n cmd_data[*] cmd_valid sts_ready
export SOUTH_OUTPUTS = cmd_ready sts_data[*] sts_valid lo_valid lo_phase[*]
export SOUTH_PIN_DEPTH = 104
# The trigger and apply registers take commands too, but stay at mid-height,
# where they reach all four partitions in one cycle.
export SOUTH_EXCEPT = u_track_loop.trigger* u_track_loop.apply*
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/chirripo_pae_regions.tcl
export PRE_RESIZE_TCL = $(PROJECT_ROOT)/flow/scripts/chirripo_pae_resize_pre.tcl
export PLACE_DENSITY = 0.52
# The strip beside the SRAM's pins is 596 um long and open only at its south
# end; at the placement density its vertical wiring overflowed global route
# by one track on 10 to 20 edges near that end. Soft lanes of this width and
# pitch, in um, keep a quarter of it free of global placement.
export SRAM_STRIP_LANES = 8 20
export GPL_TIMING_DRIVEN = 1
# Timing-driven placement weights nets by slack but keeps none of its own
# buffers, which would join no region and sit in the rows between regions.
# The resize step buffers those nets once the regions are removed.
export GPL_KEEP_OVERFLOW = 0
export GPL_ROUTABILITY_DRIVEN = 1
# The placer swells cells until the routes' demand meets the capacity, which
# left the spine's upright layers at 85 to 100% and global route with one to
# three edges over capacity; it aims at 90% instead, as it does for a block
# that is placed for sign-off.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.9
# cells left over the partitions are brought back to the spine, then the
# base's scan stitching and spare planning run
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/w48_chirripo_pae_stray_cells.tcl
export W48_TOP_SCAN_TCL = $(PROJECT_ROOT)/flow/scripts/chirripo_pae_scan.tcl
export SPARE_GROUPS = $(SPARE_GROUPS_chirripo_pae)
export SPARE_CLOCK = $(SPARE_CLOCK_chirripo_pae)
# One round of setup repair on the legal placement, with the ideal clock.
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/w48_chirripo_pae_place_repair.tcl

# clock tree
# The tree builder builds the spine's register tree alone. The partitions'
# clock pins get a matched trunk afterwards, the reference memory a branch of
# its own, and the register tree and the memory chains of delay cells that
# bring them level with the partitions' registers and memories, whose
# insertion delays come from the routed partition's clock report. Liberty's
# fanout limit of 8 binds the tree's leaves.
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/chirripo_pae_clock_pre.tcl
export CTS_ARGS = -sink_clustering_size 8 -repair_clock_nets -max_skew 0.3
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/chirripo_pae_clock_trunk.tcl
export CHIRRIPO_PAE_FUNC_SDC = $(PROJECT_ROOT)/constraints/chirripo_pae_func.sdc
export PARTITION_CLOCK_REPORT = $(QUAD_DIR)/pae_quad_clock_slow.txt
export PARTITION_BUDGET_SDC = $(PROJECT_ROOT)/constraints/pae_quad_budget.sdc
export CLOCK_TRUNK_CELL = sg13g2_buf_16
export CLOCK_LEAF_CELL = sg13g2_buf_8
export CLOCK_DELAY_CELL = sg13g2_buf_4
export CLOCK_TRUNK_OFFSET = 30
# delay cells, longest first, with their delay at the slow corner on a light
# load; a gap under the tolerance is left alone, and the strong buffers at
# the end serve small gaps in front of a trunk buffer's heavy input
export CLOCK_DELAY_CELLS = sg13g2_dlygate4sd3_1 0.55 sg13g2_dlygate4sd1_1 0.22 sg13g2_buf_2 0.11 sg13g2_buf_1 0.07 \
  sg13g2_buf_4 0.06 sg13g2_buf_8 0.05
export CLOCK_DELAY_TOLERANCE = 0.03
export CLOCK_DELAY_LIMIT = 40
# The trunk stops with an error rather than take the partition pins this far
# past the budget's latency to meet a late register tree.
export CLOCK_BUDGET_EXCESS = 0.1
# The placement estimate reads the trunk slower than flat timing of the
# routed block does, so the trunk aims this much above the budget's latency.
export CLOCK_ESTIMATE_BIAS = 0.05
export HOLD_SLACK_MARGIN = 0.15
# repair to the grade's setup floor of 5% of the period, not to zero
export SETUP_SLACK_MARGIN = 0.4

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/chirripo_pae_fastroute.tcl
export ANTENNA_CELL = sg13g2_antennanp
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/chirripo_pae_antenna.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/chirripo_pae_route_check.tcl
export ROUTE_SETUP_ALLOWANCE = 0.1

# finishing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
