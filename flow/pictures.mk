# ==============================================================================
# pictures.mk
# Layout pictures committed under runs/
# ==============================================================================

PICTURE_WIDTH ?= 600

.PHONY: picture-lane picture-lane-routed picture-top picture-top-routed

# picture(database, picture, extra LEF files)
define picture
	mkdir -p build/pictures
	PICTURE_ODB=$(1) PICTURE_DEF=build/pictures/$(notdir $(2)).def openroad -no_splash -exit flow/scripts/write_def.tcl
	klayout -zz -rd definition=build/pictures/$(notdir $(2)).def -rd picture=$(2) -rd width=$(PICTURE_WIDTH) \
	  -rd lefs="$(3)" -r flow/scripts/layout_picture.py
endef

picture-lane: $(LANE_RESULTS)/3_place.odb
	$(call picture,$<,runs/lane_placed.png,)

picture-lane-routed: $(LANE_RESULTS)/6_final.odb
	$(call picture,$<,runs/lane_routed.png,)

picture-top: $(TOP_RESULTS)/3_place.odb
	$(call picture,$<,runs/top_placed.png,$(abspath $(LANE_RESULTS)/wde_lane.lef))

picture-top-routed: $(TOP_RESULTS)/6_final.odb
	$(call picture,$<,runs/top_routed.png,$(abspath $(LANE_RESULTS)/wde_lane.lef))
