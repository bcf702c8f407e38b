set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef
set memory_master RM_IHPSG13_1P_512x32_c2_bm_bist
if {[info exists ::env(MEMORY_MASTER)]} {
  set memory_master $::env(MEMORY_MASTER)
}
read_lef $kit/sg13g2_sram/lef/$memory_master.lef
foreach lef $::env(EXTRA_LEFS) {
  read_lef $lef
}
read_def -continue_on_errors $::env(DESIGN_DEF)

# global routing again, with the flow's layers and adjustments, for the
# congestion map; signal wires and cells stay hidden under it
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] route_adjustments.tcl]
global_route -allow_congestion
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
gui::dump_heatmap Routing $::env(HEATMAP)

save_image -area $::env(AREA) -resolution $::env(RESOLUTION) $::env(IMAGE)
