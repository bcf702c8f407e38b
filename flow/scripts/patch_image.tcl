set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
foreach lef $::env(EXTRA_LEFS) {
  read_lef $lef
}
read_def -continue_on_errors $::env(DESIGN_DEF)

# the patch's nets over dimmed cells, without other wires
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
source $::env(PATCH_PINS)
foreach {pin name} $patch_pins {
  select -type Net -name $name -highlight 0
  select -type Inst -name [lindex [split $pin /] 0] -highlight 1
}
lassign $::env(AREA) x0 y0 x1 y1
save_image -area [list $x0 $y0 $x1 $y1] -resolution $::env(RESOLUTION) $::env(IMAGE)
