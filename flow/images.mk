# pictures of the routed levels
.PHONY: images
images: doc/images/pae_quad_routed.png doc/images/chirripo_pae_routed.png

doc/images/pae_quad_routed.png: build/pae_quad/pae_quad_final.def $(call content,flow/scripts/routed_image.tcl)
	DESIGN_DEF=$< EXTRA_LEFS= RESOLUTION=2.2 IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -no_splash -exit flow/scripts/routed_image.tcl

doc/images/chirripo_pae_routed.png: $(CHIRRIPO_PAE_FINAL_DEF) build/pae_quad/pae_quad.lef $(call content,flow/scripts/routed_image.tcl)
	DESIGN_DEF=$< EXTRA_LEFS=build/pae_quad/pae_quad.lef RESOLUTION=3.5 IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -no_splash -exit flow/scripts/routed_image.tcl

# the spine's congestion map: the routed top's placement routed again
# globally in the picture's session, with the flow's layers and adjustments
CHIRRIPO_PAE_GRT_DEF = build/chirripo_pae/chirripo_pae_grt.def
$(CHIRRIPO_PAE_GRT_DEF): $(CHIRRIPO_PAE_ROUTED_ODB)
	$(call write_layout_def,$(CHIRRIPO_PAE_ORFS_RESULTS)/5_1_grt.odb,$@)

# the routing stage's own layer adjustments of a level, from its flow settings
route_adjustments_of = $(shell sed -n 's/^export ROUTE_LAYER_ADJUSTMENTS = //p' $(1))

images: doc/images/chirripo_pae_congestion.png
doc/images/chirripo_pae_congestion.png: $(CHIRRIPO_PAE_GRT_DEF) build/pae_quad/pae_quad.lef \
  $(call content,flow/scripts/congestion_image.tcl flow/scripts/chirripo_pae_fastroute.tcl flow/scripts/route_adjustments.tcl)
	DESIGN_DEF=$< EXTRA_LEFS=build/pae_quad/pae_quad.lef FASTROUTE_TCL=flow/scripts/chirripo_pae_fastroute.tcl \
	  ROUTE_LAYER_ADJUSTMENTS="$(call route_adjustments_of,flow/chirripo_pae/config.mk)" \
	  HEATMAP=build/chirripo_pae/congestion.csv AREA="0 0 420 2956" RESOLUTION=2 IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -no_splash -exit flow/scripts/congestion_image.tcl

# the partition's congestion map, made the same way
PAE_QUAD_GRT_DEF = build/pae_quad/pae_quad_grt.def
$(PAE_QUAD_GRT_DEF): $(PAE_QUAD_FINAL_ODB)
	$(call write_layout_def,build/pae_quad/orfs/results/ihp-sg13g2/pae_quad/base/5_1_grt.odb,$@)

images: doc/images/pae_quad_congestion.png
doc/images/pae_quad_congestion.png: $(PAE_QUAD_GRT_DEF) \
  $(call content,flow/scripts/congestion_image.tcl flow/scripts/pae_quad_fastroute.tcl)
	DESIGN_DEF=$< EXTRA_LEFS= FASTROUTE_TCL=flow/scripts/pae_quad_fastroute.tcl \
	  HEATMAP=build/pae_quad/congestion.csv AREA="0 0 1452 726" RESOLUTION=1.2 IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -no_splash -exit flow/scripts/congestion_image.tcl
