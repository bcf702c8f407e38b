set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef
set memory_master RM_IHPSG13_1P_512x32_c2_bm_bist
if {[info exists ::env(MEMORY_MASTER)]} {
  set memory_master $::env(MEMORY_MASTER)
}
read_lef $kit/sg13g2_sram/lef/$memory_master.lef
read_lef $::env(QUAD_LEF)
read_def $::env(DESIGN_DEF)

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDefUnits]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] -resolution 3.5 $::env(IMAGE)
