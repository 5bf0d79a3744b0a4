# ==============================================================================
# pictures.mk
# Layout pictures committed under runs/
# ==============================================================================

# ---- Lane and top ------------------------------------------------------------

# Cells coloured by the group of their RTL path, macros, fences and pins, with
# the router's DRC markers or the global route's overflow as a heat map.
# PICTURE_CELLS=none draws a floorplan, whose cells are not placed yet.
PICTURE_ODB        ?=
PICTURE            ?=
PICTURE_DRC        ?= none
PICTURE_CONGESTION ?= none
PICTURE_CELLS      ?= placed
PICTURE_RUN        ?=
PICTURE_TIMEOUT     = 600

LANE_PICTURE_ODB = $(or $(PICTURE_ODB),$(LANE_RESULTS)/6_final.odb)
LANE_PICTURE     = $(or $(PICTURE),runs/lane_routed.png)
TOP_PICTURE_ODB  = $(or $(PICTURE_ODB),$(TOP_RESULTS)/3_place.odb)
TOP_PICTURE      = $(or $(PICTURE),runs/top_placed.png)

.PHONY: picture-lane picture-lane-fails picture-top picture-top-fails

# layout_picture(database, picture, width, DRC report, congestion report)
# The PNG is written beside its name and moved in place only when both steps
# have passed, so that a failed step leaves no picture.
define layout_picture
	mkdir -p build/pictures $(dir $(2))
	rm -f build/pictures/$(basename $(notdir $(2))).dump build/pictures/$(notdir $(2)).part
	env PICTURE_ODB=$(1) PICTURE_DUMP=build/pictures/$(basename $(notdir $(2))).dump \
	  PICTURE_DRC=$(4) PICTURE_CONGESTION=$(5) PICTURE_CELLS=$(PICTURE_CELLS) \
	  timeout $(PICTURE_TIMEOUT) openroad -python -no_splash -threads 1 -exit flow/scripts/picture_dump.py
	timeout $(PICTURE_TIMEOUT) klayout -zz -rd dump=build/pictures/$(basename $(notdir $(2))).dump \
	  -rd picture=build/pictures/$(notdir $(2)).part -rd width=$(3) -rd run="$(PICTURE_RUN)" \
	  -r flow/scripts/picture_draw.py
	mv build/pictures/$(notdir $(2)).part $(2)
endef

picture-lane:
	$(call layout_picture,$(LANE_PICTURE_ODB),$(LANE_PICTURE),900,$(PICTURE_DRC),$(PICTURE_CONGESTION))

picture-top:
	$(call layout_picture,$(TOP_PICTURE_ODB),$(TOP_PICTURE),880,$(PICTURE_DRC),$(PICTURE_CONGESTION))

# Each faulty input must stop the picture with its own error and leave no PNG.
# picture_fails(target, name, error, make arguments)
define picture_fails
	if $(MAKE) --no-print-directory $(1) PICTURE=build/pictures/fails_$(2).png $(4) \
	     > build/pictures/fails_$(2).log 2>&1; then \
	  echo "picture drawn from the faulty input $(2)"; exit 1; \
	fi
	grep '$(3)' build/pictures/fails_$(2).log || { cat build/pictures/fails_$(2).log; exit 1; }
	test ! -e build/pictures/fails_$(2).png
	test ! -e build/pictures/fails_$(2).png.part
endef

# A dump cut short before its end line
define truncated_dump
	printf '# cut short\ndatabase fails.odb\nblock wde\nmarkers none\ndie 0 0 10 10\ncore 1 1 9 9\n' \
	  > build/pictures/fails_truncated.dump
	if klayout -zz -rd dump=build/pictures/fails_truncated.dump -rd picture=build/pictures/fails_truncated.png \
	     -rd width=300 -rd run= -r flow/scripts/picture_draw.py > build/pictures/fails_truncated.log 2>&1; then \
	  echo "picture drawn from a truncated dump"; exit 1; \
	fi
	grep 'FLW-1021' build/pictures/fails_truncated.log || { cat build/pictures/fails_truncated.log; exit 1; }
	test ! -e build/pictures/fails_truncated.png
endef

FAULTY_DRC = printf 'violation type: Short\n\tsrcs: net:a net:b\n\tbbox = (1.0, 2.0) - (1.5, 2.5) on Layer M2\n\tsize 3\n'
FAULTY_CONGESTION = printf 'violation type: Horizontal congestion\n\tsrcs: net:a\n\tcomment: capacity:3 usage:4 overflow:1\n'

picture-lane-fails:
	test -f $(LANE_PICTURE_ODB) || { echo "no database $(LANE_PICTURE_ODB)"; exit 1; }
	mkdir -p build/pictures
	rm -f build/pictures/fails_*
	$(call picture_fails,picture-lane,missing,FLW-1006,PICTURE_ODB=build/pictures/fails_missing.odb)
	$(call picture_fails,picture-lane,unplaced,FLW-1010,PICTURE_ODB=$(dir $(LANE_PICTURE_ODB))2_floorplan.odb PICTURE_CELLS=placed)
	$(FAULTY_DRC) > build/pictures/fails_drc.rpt
	$(call picture_fails,picture-lane,drc,FLW-1004,PICTURE_ODB=$(LANE_PICTURE_ODB) PICTURE_DRC=build/pictures/fails_drc.rpt PICTURE_CONGESTION=none)
	$(truncated_dump)
	echo "picture-lane failed on all four faulty inputs, as it must"

picture-top-fails:
	test -f $(TOP_PICTURE_ODB) || { echo "no database $(TOP_PICTURE_ODB)"; exit 1; }
	mkdir -p build/pictures
	rm -f build/pictures/fails_*
	$(call picture_fails,picture-top,missing,FLW-1006,PICTURE_ODB=build/pictures/fails_missing.odb)
	$(call picture_fails,picture-top,unplaced,FLW-1010,PICTURE_ODB=$(dir $(TOP_PICTURE_ODB))2_floorplan.odb PICTURE_CELLS=placed)
	$(FAULTY_DRC) > build/pictures/fails_drc.rpt
	$(call picture_fails,picture-top,drc,FLW-1004,PICTURE_ODB=$(TOP_PICTURE_ODB) PICTURE_DRC=build/pictures/fails_drc.rpt PICTURE_CONGESTION=none)
	$(FAULTY_CONGESTION) > build/pictures/fails_congestion.rpt
	$(call picture_fails,picture-top,congestion,FLW-1005,PICTURE_ODB=$(TOP_PICTURE_ODB) PICTURE_CONGESTION=build/pictures/fails_congestion.rpt PICTURE_DRC=none)
	$(truncated_dump)
	echo "picture-top failed on all five faulty inputs, as it must"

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
