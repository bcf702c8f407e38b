export MACRO_PLACE_HALO = 20 10
export MAX_ROUTING_LAYER = TopMetal1
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/scripts/pae_quad_fastroute.tcl
