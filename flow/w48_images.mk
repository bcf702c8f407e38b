# pictures of the derivative's routed levels and their congestion maps, made
# as the base's are
W48_MEMORY_MASTER = RM_IHPSG13_1P_256x48_c2_bm_bist
W48_QUAD_LEF = build/w48/pae_quad/pae_quad.lef
W48_IMAGE_ENV = MEMORY_MASTER=$(W48_MEMORY_MASTER) QT_QPA_PLATFORM=offscreen
W48_IMAGES = doc/images/pae_quad_w48_routed.png doc/images/chirripo_pae_w48_routed.png \
  doc/images/pae_quad_w48_congestion.png doc/images/chirripo_pae_w48_congestion.png

.PHONY: w48-images
w48-images: $(W48_IMAGES) w48-pae_quad-image w48-chirripo_pae-image

doc/images/pae_quad_w48_routed.png: $(W48_PAE_QUAD_FINAL_DEF) $(call content,flow/scripts/routed_image.tcl)
	DESIGN_DEF=$< EXTRA_LEFS= RESOLUTION=2.2 IMAGE=$@ $(W48_IMAGE_ENV) \
	  openroad -gui -no_init -no_splash -exit flow/scripts/routed_image.tcl

doc/images/chirripo_pae_w48_routed.png: $(W48_CHIRRIPO_PAE_FINAL_DEF) $(W48_QUAD_LEF) $(call content,flow/scripts/routed_image.tcl)
	DESIGN_DEF=$< EXTRA_LEFS=$(W48_QUAD_LEF) RESOLUTION=3.5 IMAGE=$@ $(W48_IMAGE_ENV) \
	  openroad -gui -no_init -no_splash -exit flow/scripts/routed_image.tcl

build/w48/pae_quad/pae_quad_grt.def: $(W48_PAE_QUAD_FINAL_ODB)
	$(call write_layout_def,$(W48_PAE_QUAD_RESULTS)/base/5_1_grt.odb,$@)

doc/images/pae_quad_w48_congestion.png: build/w48/pae_quad/pae_quad_grt.def \
  $(call content,flow/scripts/congestion_image.tcl flow/scripts/pae_quad_fastroute.tcl flow/scripts/route_adjustments.tcl)
	DESIGN_DEF=$< EXTRA_LEFS= FASTROUTE_TCL=flow/scripts/pae_quad_fastroute.tcl \
	  ROUTE_LAYER_ADJUSTMENTS="$(call route_adjustments_of,flow/w48/pae_quad/config.mk)" \
	  HEATMAP=build/w48/pae_quad/congestion.csv AREA="0 0 1405 707" RESOLUTION=1.2 IMAGE=$@ $(W48_IMAGE_ENV) \
	  openroad -gui -no_init -no_splash -exit flow/scripts/congestion_image.tcl

build/w48/chirripo_pae/chirripo_pae_grt.def: $(W48_CHIRRIPO_PAE_FINAL_DEF)
	$(call write_layout_def,$(W48_CHIRRIPO_PAE_RESULTS)/5_1_grt.odb,$@)

doc/images/chirripo_pae_w48_congestion.png: build/w48/chirripo_pae/chirripo_pae_grt.def $(W48_QUAD_LEF) \
  $(call content,flow/scripts/congestion_image.tcl flow/scripts/chirripo_pae_fastroute.tcl)
	DESIGN_DEF=$< EXTRA_LEFS=$(W48_QUAD_LEF) FASTROUTE_TCL=flow/scripts/chirripo_pae_fastroute.tcl \
	  HEATMAP=build/w48/chirripo_pae/congestion.csv AREA="0 0 420 2881" RESOLUTION=2 IMAGE=$@ $(W48_IMAGE_ENV) \
	  openroad -gui -no_init -no_splash -exit flow/scripts/congestion_image.tcl
