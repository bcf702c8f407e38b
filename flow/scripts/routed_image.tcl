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

# the router names its generated power vias after rules that the technology
# LEF lacks, so the reader passes over them
read_def -continue_on_errors $::env(DESIGN_DEF)

# signal wires, cells and macros, without the power grid
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

# a patch: the nets of its list over dimmed cells, its cells marked
if {[info exists ::env(PATCH_PINS)]} {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  source $::env(PATCH_PINS)
  foreach {pin name} $patch_pins {
    select -type Net -name $name -highlight 0
    select -type Inst -name [lindex [split $pin /] 0] -highlight 1
  }
}

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDefUnits]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
if {[info exists ::env(AREA)]} {
  set area $::env(AREA)
}
save_image -area $area -resolution $::env(RESOLUTION) $::env(IMAGE)
