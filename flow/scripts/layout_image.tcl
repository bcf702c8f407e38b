set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set memory_master RM_IHPSG13_1P_512x32_c2_bm_bist
if {[info exists ::env(MEMORY_MASTER)]} {
  set memory_master $::env(MEMORY_MASTER)
}
read_lef $kit/sg13g2_sram/lef/$memory_master.lef

# the router names its generated power vias after rules that the technology
# LEF lacks, so the reader passes over them
read_def -continue_on_errors $::env(DESIGN_DEF)

# cells, macros and pins, without the power grid
save_image -resolution 2.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
