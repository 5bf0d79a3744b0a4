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

# ---- Input region ------------------------------------------------------------

# Placed cell density, fences and stream pins of the west strip, with the
# overflowed gcells of the global route over them. The report is looked for
# beside the database's run, and REGION_CONGESTION=none draws a database
# that has no global route yet.
REGION_ODB        ?= $(TOP_RESULTS)/3_place.odb
REGION_CONGESTION ?= $(subst /results/,/reports/,$(dir $(REGION_ODB)))congestion.rpt
REGION_PICTURE    ?= runs/input_region.png
REGION_X0         ?= 0
REGION_X1         ?= 80
REGION_BIN        ?= 2
REGION_WIDTH      ?= 360
REGION_TIMEOUT     = 600

.PHONY: picture-input-region picture-input-region-fails

# region_picture(database, congestion report, picture)
define region_picture
	mkdir -p build/pictures $(dir $(3))
	rm -f build/pictures/$(basename $(notdir $(3))).dump
	env REGION_ODB=$(1) REGION_CONGESTION=$(2) REGION_DUMP=build/pictures/$(basename $(notdir $(3))).dump \
	  REGION_X0=$(REGION_X0) REGION_X1=$(REGION_X1) REGION_BIN=$(REGION_BIN) \
	  timeout $(REGION_TIMEOUT) openroad -no_splash -threads 1 -exit flow/scripts/region_dump.tcl
	klayout -zz -rd dump=build/pictures/$(basename $(notdir $(3))).dump -rd picture=$(3) \
	  -rd legend=$(basename $(3)).txt -rd width=$(REGION_WIDTH) -r flow/scripts/region_picture.py
	sed -n '/^density_peak/,/^overflow/p' $(basename $(3)).txt
endef

picture-input-region:
	$(call region_picture,$(REGION_ODB),$(REGION_CONGESTION),$(REGION_PICTURE))

# A missing report, a report with a foreign line and an unplaced database
# must each stop the picture with its own error before anything is drawn.
# region_fails(name, report, error, database)
define region_fails
	if $(MAKE) --no-print-directory picture-input-region REGION_ODB=$(4) REGION_CONGESTION=$(2) \
	     REGION_PICTURE=build/pictures/fails_$(1).png > build/pictures/fails_$(1).log 2>&1; then \
	  echo "picture drawn from $(2)"; exit 1; \
	fi
	grep '$(3)' build/pictures/fails_$(1).log || { cat build/pictures/fails_$(1).log; exit 1; }
	test ! -e build/pictures/fails_$(1).png
endef

picture-input-region-fails:
	test -f $(REGION_ODB) || { echo "no database $(REGION_ODB)"; exit 1; }
	mkdir -p build/pictures
	rm -f build/pictures/fails_*
	$(call region_fails,missing,build/pictures/fails_missing.rpt,FLW-0991,$(REGION_ODB))
	printf 'violation type: Horizontal congestion\n\tcapacity 3 usage 4\n' > build/pictures/fails_foreign.rpt
	$(call region_fails,foreign,build/pictures/fails_foreign.rpt,FLW-0993,$(REGION_ODB))
	$(call region_fails,unplaced,none,FLW-0995,$(dir $(REGION_ODB))2_floorplan.odb)
	echo "picture-input-region failed on all three faulty inputs, as it must"
