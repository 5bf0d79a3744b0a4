# ==============================================================================
# top.mk
# Make targets of the wde_top level
# ==============================================================================

TOP         = $(ORFS) DESIGN_CONFIG=flow/wde_top/config.mk WORK_HOME=build/flow_top
TOP_RESULTS = build/flow_top/results/asap7/wde_top/$(or $(FLOW_VARIANT),base)

.PHONY: synth-top floorplan-top gpl-top place-top report-top congestion-top \
        cts-top grt-top route-top final-top clock-report-top lane-views-top

# ---- Top stages --------------------------------------------------------------

# The lane enters as its abstract and timing views.
synth-top: $(LANE_RESULTS)/wde_lane_slow.lib
	$(TOP) DONT_USE_CELLS="$(SYNTH_DONT_USE)" clean_synth
	$(TOP) DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth

$(LANE_RESULTS)/wde_lane_slow.lib:
	$(MAKE) abstract-lane

floorplan-top: $(TOP_RESULTS)/1_synth.odb
	$(TOP) DONT_USE_CELLS="$(DONT_USE)" do-floorplan

gpl-top: $(TOP_RESULTS)/2_floorplan.odb
	$(TOP) DONT_USE_CELLS="$(DONT_USE)" do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Placement ends with a setup repair that keeps the fences, whose database
# becomes the placed top.
place-top: $(TOP_RESULTS)/3_3_place_gp.odb
	$(TOP) DONT_USE_CELLS="$(DONT_USE)" do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(TOP) DONT_USE_CELLS="$(DONT_USE)" RUN_SCRIPT=flow/wde_top/repair_place.tcl \
	  RUN_LOG_NAME_STEM=3_6_place_repair_timing REPAIR_SDC=constraints/wde_top_func.sdc run
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb

# Slack in mode func (scan_en held low) and with the flow's own constraints
report-top: $(TOP_RESULTS)/3_place.odb
	$(TOP) RUN_SCRIPT=flow/scripts/figures.tcl RUN_LOG_NAME_STEM=figures \
	  FIGURES_ODB=3_place.odb FIGURES_SDC=constraints/wde_top_func.sdc FIGURES_TREE=0 run
	$(TOP) RUN_SCRIPT=flow/scripts/figures.tcl RUN_LOG_NAME_STEM=figures_flow \
	  FIGURES_ODB=3_place.odb FIGURES_SDC=constraints/wde_top_flow.sdc FIGURES_TREE=0 run
	$(TOP) RUN_SCRIPT=flow/wde_top/region_figures.tcl RUN_LOG_NAME_STEM=region_figures \
	  FIGURES_ODB=3_place.odb run

# Congestion and slack on global-route parasitics, before the tree exists
congestion-top: $(TOP_RESULTS)/3_place.odb
	$(TOP) RUN_SCRIPT=flow/wde_top/route_probe.tcl RUN_LOG_NAME_STEM=route_probe run

# ---- Lane views with the built lane tree --------------------------------------

# The tree and the later stages read the lane's final views, whose arcs carry
# the lane's insertion (make abstract-lane), and merge its layout from beside them.
TOP_LANE_VIEWS = $(LANE_RESULTS)

lane-views-top: $(LANE_RESULTS)/6_final.odb
	$(MAKE) abstract-lane

$(TOP_LANE_VIEWS)/wde_lane_typ.lib:
	$(MAKE) lane-views-top

# ---- Clock tree, routing and final -------------------------------------------

# The trunk and tap balance run in the tree step's hooks. This step and the
# later ones read the lane views with the lane's insertion in their arcs.
TREE_VIEWS ?= $(TOP_LANE_VIEWS)
TREE_TOP    = $(TOP) LANE_VIEWS=$(TREE_VIEWS)

cts-top: $(TOP_RESULTS)/3_place.odb $(TREE_VIEWS)/wde_lane_typ.lib
	$(TREE_TOP) DONT_USE_CELLS="$(DONT_USE)" do-cts

# Global route with repair and antenna diodes, judged before detailed routing
grt-top: $(TOP_RESULTS)/4_cts.odb
	$(TREE_TOP) DONT_USE_CELLS="$(DONT_USE)" do-5_1_grt

# The routed ECOs of the lane (threshold voltage swaps, hold buffers, slew
# repeaters) follow the detailed route, each skipped where it lists nothing.
# The slew repeaters stay off at the top. In run 024 their new nets were
# routed on M2 to M4 where the A0 wires ran on M7, so one BUFx4f drove up to
# 1.4 mm of lower metal: the lanes' reset path lost 880 ps and seven pins
# reached 900 ps of slew.
TOP_HOLD_ECO ?= 1
TOP_SLEW_ECO ?= 0

route-top: $(TOP_RESULTS)/5_1_grt.odb
	$(TREE_TOP) DONT_USE_CELLS="$(DONT_USE)" do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(MAKE) route-eco-top

.PHONY: route-eco-top

route-eco-top:
	test -f $(TOP_RESULTS)/5_route.odb
	$(call routed_ecos,$(TREE_TOP),$(TOP_RESULTS),$(TOP_HOLD_ECO),$(TOP_SLEW_ECO))

# Slew repeaters and shift hold cells after the final step, routed among
# held wires, so that only their own nets are routed again. The listing
# times each mode at one corner a session with the mode's own constraints:
# shift at SS, TT and FF side by side, then func at SS, which merges the
# lists. final-top then runs once more.
ECO_WIRE_LENGTH   ?= 100
ECO_SHIFT_CORNERS ?= slow typ fast
ECO_KINDS         ?= slew hold

# $(1) mode, $(2) corner
eco_listing = $(TREE_TOP) NUM_CORES=1 RUN_SCRIPT=flow/wde_top/eco_electrical.tcl \
  RUN_LOG_NAME_STEM=5_7_electrical_list_$(1)_$(2) ECO_STEP=list ECO_INPUT=5_route.odb \
  ECO_MODE=$(1) ECO_CORNER=$(2) ECO_DATA_SLEW=$(ECO_DATA_SLEW) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) run

.PHONY: eco-electrical-top

eco-electrical-top:
	test -f $(TOP_RESULTS)/5_route.odb
	rm -f $(TOP_RESULTS)/5_7_electrical*.txt $(TOP_RESULTS)/5_7_electrical.odb
	$(TREE_TOP) RUN_SCRIPT=flow/wde_top/eco_electrical.tcl RUN_LOG_NAME_STEM=5_7_electrical_extract \
	  ECO_STEP=extract ECO_INPUT=5_route.odb run
	jobs=""; \
	for corner in $(ECO_SHIFT_CORNERS); do \
	  $(call eco_listing,shift,$$corner) > /dev/null & jobs="$$jobs $$!"; \
	done; \
	status=0; for job in $$jobs; do wait $$job || status=1; done; exit $$status
	for corner in $(ECO_SHIFT_CORNERS); do \
	  test -f $(TOP_RESULTS)/5_7_electrical_shift_$$corner.txt || exit 1; \
	done
	$(call eco_listing,func,slow)
	test -s $(TOP_RESULTS)/5_7_electrical.txt
	$(TREE_TOP) DONT_USE_CELLS="$(DONT_USE)" RUN_SCRIPT=flow/wde_top/eco_electrical.tcl \
	  RUN_LOG_NAME_STEM=5_7_electrical ECO_STEP=apply ECO_INPUT=5_route.odb \
	  ECO_WIRE_LENGTH=$(ECO_WIRE_LENGTH) ECO_KINDS="$(ECO_KINDS)" run
	test -f $(TOP_RESULTS)/5_7_electrical.odb
	cp $(TOP_RESULTS)/5_7_electrical.odb $(TOP_RESULTS)/5_route.odb

# The lane's layout is merged from $(TREE_VIEWS)/6_final.gds where it exists.
final-top: $(TOP_RESULTS)/5_route.odb
	$(TREE_TOP) DONT_USE_CELLS="$(DONT_USE)" do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(TREE_TOP) do-gds

# Clock arrival at the lane pins and the port registers, one corner a session
CLOCK_ODB ?= 4_cts.odb

clock-report-top: $(TOP_RESULTS)/$(CLOCK_ODB)
	for corner in slow typ fast; do \
	  $(TREE_TOP) RUN_SCRIPT=flow/wde_top/clock_report.tcl \
	    RUN_LOG_NAME_STEM=clock_$(basename $(CLOCK_ODB))_$$corner \
	    CLOCK_CORNER=$$corner CLOCK_ODB=$(CLOCK_ODB) run || exit 1; \
	done

$(TOP_RESULTS)/1_synth.odb:
	$(MAKE) synth-top

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb
	$(MAKE) floorplan-top

$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_RESULTS)/2_floorplan.odb
	$(MAKE) gpl-top

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/3_3_place_gp.odb
	$(MAKE) place-top

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb
	$(MAKE) cts-top

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb
	$(MAKE) grt-top

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(MAKE) route-top

# ---- Supply grid on the routed top -------------------------------------------

# A change of pdn.tcl above M7 is brought onto the routed top by rebuilding
# the grid there; final-top then runs once more.
.PHONY: regrid-top

regrid-top:
	test -f $(TOP_RESULTS)/5_route.odb
	$(TREE_TOP) RUN_SCRIPT=flow/wde_top/regrid.tcl RUN_LOG_NAME_STEM=5_8_regrid \
	  REGRID_INPUT=5_route.odb run
	cp $(TOP_RESULTS)/5_8_regrid.odb $(TOP_RESULTS)/5_route.odb
