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
	$(TOP) -j1 DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth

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
# The electrical ECO below (slew repeaters on the listed nets alone, shift
# hold cells, among held wires) then ends the routed stage, in two rounds:
# the repeaters of one round add coupling to the neighbours of their nets
# (in run 027, three scan_out nets between repaired ones rose from under
# 300 ps to 334 to 372 ps), which the next round's listing finds.
ECO_ELEC_ROUNDS ?= 2
TOP_HOLD_ECO ?= 1
TOP_SLEW_ECO ?= 0
TOP_ELECTRICAL_ECO ?= 1
TOP_CONE_ECO ?= 1

# The hold cells of the routed top (eco_hold.tcl: both scan states, every
# corner) are listed after the threshold voltage swaps and join the first
# electrical round, which routes them among held wires. The lane's way, a
# detailed route of the whole block for them, stopped twice at the top with
# DRT-1231 on scan enable pins that no new cell was near (run 034).
TOP_HOLD_LISTING = $(TOP_RESULTS)/5_5_hold_listing.txt

route-top: SHELL = /bin/bash
route-top: $(TOP_RESULTS)/5_1_grt.odb
	$(TREE_TOP) DONT_USE_CELLS="$(DONT_USE)" do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(MAKE) route-eco-top
ifeq ($(TOP_ELECTRICAL_ECO),1)
	for round in $$(seq 1 $(ECO_ELEC_ROUNDS)); do \
	  hold=""; if [ $$round = 1 ] && [ -s $(TOP_HOLD_LISTING) ]; then hold=$(TOP_HOLD_LISTING); fi; \
	  $(MAKE) eco-electrical-top ECO_FLAT_HOLD="$$hold" || exit 1; \
	done
else
	test ! -s $(TOP_HOLD_LISTING) || { echo "route-top: the hold listing needs TOP_ELECTRICAL_ECO=1"; exit 1; }
endif
ifeq ($(TOP_CONE_ECO),1)
	$(MAKE) eco-cone-top
endif

.PHONY: route-eco-top

route-eco-top: SHELL = /bin/bash
route-eco-top:
	test -f $(TOP_RESULTS)/5_route.odb
	rm -f $(TOP_HOLD_LISTING)
	$(call routed_ecos,$(TREE_TOP),$(TOP_RESULTS),0,$(TOP_SLEW_ECO))
	$(MAKE) hold-listing-top

# The listing alone, on the routed top as it stands
.PHONY: hold-listing-top

hold-listing-top: SHELL = /bin/bash
hold-listing-top:
	test -f $(TOP_RESULTS)/5_route.odb
	rm -f $(TOP_HOLD_LISTING) $(TOP_RESULTS)/5_5_hold.txt
	if [ "$(TOP_HOLD_ECO)" = 1 ]; then \
	  $(TREE_TOP) DONT_USE_CELLS="$(DONT_USE)" RUN_SCRIPT=flow/scripts/eco_hold.tcl RUN_LOG_NAME_STEM=5_5_eco_hold \
	    ECO_INPUT=5_route.odb ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SRAM_HOLD_MARGIN=$(ECO_SRAM_HOLD_MARGIN) run || exit 1; \
	  test -f $(TOP_RESULTS)/5_5_hold.txt || exit 1; \
	  awk '{ print "hold", $$0 }' $(TOP_RESULTS)/5_5_hold.txt > $(TOP_HOLD_LISTING); \
	  echo "hold-listing-top: $$(wc -l < $(TOP_HOLD_LISTING)) pins for the first electrical round"; \
	fi

# Slew repeaters and shift hold cells after the final step, routed among
# held wires, so that only their own nets are routed again. The listing
# times each mode at one corner a session with the mode's own constraints:
# shift at SS, TT and FF side by side, then func at SS, which merges the
# lists. The edits write the nets to route, which top_route.tcl routes with
# pin access among held wires. The nets of any router marker, held ones and
# clock leaf nets included, are routed again, at most ECO_ELEC_PASSES
# times; corner faults
# against held wires are then mended with the corner blockages of the A1
# ECO, at most ECO_CORNER_PASSES times, and the fill step ends the stage.
# A corner pass can leave router markers where the blockages crowd a dense
# spot (run 031: 11 markers on 8 nets in the input region), and their nets
# are then routed again without blockages, at most ECO_ELEC_PASSES times,
# before the next corner check (run 037: one short left after the first).
# Each pass keeps the blockages of the passes before it, since a long net
# can otherwise move its fault between the same few spots (run 031: a
# repeater net of the ready cone at three places in four passes).
# final-top then runs once more. ECO_FLAT_HOLD names listings of lane input
# pins from flat timing (flat-hold-top below), which join the shift hold pins.
ECO_WIRE_LENGTH     ?= 100
# New and resized cells keep this many um clear of the M7 straps
# (eco_electrical.tcl).
ECO_STRAP_MARGIN    ?= 1.0
ECO_FLAT_HOLD       ?=
ECO_SHIFT_CORNERS   ?= slow typ fast
ECO_KINDS           ?= slew hold
ECO_ELEC_PASSES      = 3
# The first corner pass of eco-electrical-repair-top: a later one resumes a
# stopped repair on its database and files, the earlier passes' blockages
# and routed nets included, and starts with the marker passes where the
# stopped pass left router markers.
ECO_ELEC_CORNER_FIRST ?= 1
# The router's first four iterations work on the guides' tiles. From the
# fifth its stubborn tiles grew to 35 GB on the top of run 035 and took
# 12 minutes to move 33 markers to 29; the marker passes route those nets
# again instead, with the held nets that the markers name.
ECO_ELEC_ITERATIONS ?= 4
ECO_ELEC_TIMEOUT     = 10800
ELEC                 = $(TOP_RESULTS)/5_7_electrical
ELEC_LOGS            = build/flow_top/logs/asap7/wde_top/base

# $(1) input, $(2) output, $(3) nets, $(4) faults or empty, $(5) stem,
# $(6) empty, or the nets that the ECO has routed, whereupon a held net
# outside them with a pin under or beside a strap keeps its wires when a
# marker names it (flow/eco/top_route.tcl)
elec_route = timeout $(ECO_ELEC_TIMEOUT) $(TREE_TOP) RUN_SCRIPT=flow/eco/top_route.tcl RUN_LOG_NAME_STEM=$(5) \
  ECO_INPUT=$(abspath $(1)) ECO_OUTPUT=$(abspath $(2)) ECO_NETS=$(abspath $(3)) ECO_STEM=$(5) ECO_PIN_ACCESS=1 \
  ECO_ROUTE_ITERATIONS=$(ECO_ELEC_ITERATIONS) ECO_MARKER_NETS=$(abspath $(ELEC)_markers.txt) ECO_MARKER_CLOCKS=1 \
  ECO_FAULTS=$(if $(4),$(abspath $(4))) ECO_CORNER_BLOCK_NM=$(ECO_CORNER_BLOCK_NM) \
  ECO_OWN_NETS=$(if $(6),$(abspath $(6))) ECO_STRAP_MARGIN=$(ECO_STRAP_MARGIN) run > /dev/null && \
  grep '^eco: .*\(router markers\|corner blockages\|routed after\|keeps its wires\)' $(ELEC_LOGS)/$(5).log

# $(1) faults, $(2) held line ends near them, $(3) layers, $(4) corner
# spacing in nm: 20 on M2 and M3, 40 on M4 to M6 (the technology LEF's
# CORNERSPACING rules; run 028 left one on M4 while only M2 and M3 were read),
# $(5) empty or the option that names the previous pass's faults, whose
# repeats route both nets again (corner_check.py), as on the A1 lane
elec_corner_check = $(ECO_PYTHON) flow/eco/corner_check.py --odb $(ELEC)_route.odb --nets $(ELEC)_routed.txt \
  --start $(ELEC)_input.odb --faults $(1) $(if $(2),--ends $(2)) $(5) --layers $(3) \
  --spacing-nm $(4) 2>&1 | grep -v 'memory leak'; test $${PIPESTATUS[0]} -eq 0
# Line-end patches for the M2 and M3 corner faults between staggered line
# ends on neighbouring tracks (flow/eco/corner_patch.py), before a corner
# pass routes what is left; $(1) the pass
elec_patch = $(ECO_PYTHON) flow/eco/corner_patch.py --odb $(ELEC)_route.odb --out $(ELEC)_route.odb \
  --nets $(ELEC)_routed.txt --start $(ELEC)_input.odb --report $(ELEC)_corner_patch_$(1).txt 2>&1 | \
  grep '^patch: [0-9]'; test $${PIPESTATUS[0]} -eq 0

# $(1) faults, $(2) line ends, each without _low or _high, $(3) 1 where the
# shell variable previous names the previous pass's faults (empty in pass 1)
elec_corners = { $(call elec_corner_check,$(1)_low.txt,$(if $(2),$(2)_low.txt),M2 M3,20,$(if $(3),$${previous:+--previous $${previous}_low.txt})); status=$$?; \
  $(call elec_corner_check,$(1)_high.txt,$(if $(2),$(2)_high.txt),M4 M5 M6,40,$(if $(3),$${previous:+--previous $${previous}_high.txt})) || status=1; \
  test $$status -eq 0; }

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
ifneq ($(ECO_FLAT_HOLD),)
	cat $(ECO_FLAT_HOLD) > $(TOP_RESULTS)/5_7_electrical_flat.txt
endif
	$(call eco_listing,func,slow)
	test -f $(TOP_RESULTS)/5_7_electrical.txt
	if [ -s $(TOP_RESULTS)/5_7_electrical.txt ]; then $(MAKE) eco-electrical-route-top; \
	else echo "eco-electrical-top: nothing listed, the routed top stays as it is"; fi

.PHONY: eco-electrical-route-top

eco-electrical-route-top: SHELL = /bin/bash
eco-electrical-route-top:
	test -s $(ELEC).txt
	rm -f $(ELEC).odb $(ELEC)_*.odb $(ELEC)_nets*.txt $(ELEC)_markers.txt $(ELEC)_routed.txt $(ELEC)_corner*.txt
	cp $(TOP_RESULTS)/5_route.odb $(ELEC)_input.odb
	$(TREE_TOP) DONT_USE_CELLS="$(DONT_USE)" RUN_SCRIPT=flow/wde_top/eco_electrical.tcl \
	  RUN_LOG_NAME_STEM=5_7_electrical ECO_STEP=apply ECO_INPUT=5_7_electrical_input.odb \
	  ECO_WIRE_LENGTH=$(ECO_WIRE_LENGTH) ECO_STRAP_MARGIN=$(ECO_STRAP_MARGIN) ECO_KINDS="$(ECO_KINDS)" run
	test -f $(ELEC)_edit.odb -a -s $(ELEC)_nets.txt
	$(call elec_route,$(ELEC)_edit.odb,$(ELEC)_route.odb,$(ELEC)_nets.txt,,5_7_electrical_route)
	$(MAKE) eco-electrical-repair-top

# The repair passes on the first route's database, its nets and its marker
# nets, and the fill step
.PHONY: eco-electrical-repair-top

eco-electrical-repair-top: SHELL = /bin/bash
eco-electrical-repair-top:
	test -f $(ELEC)_route.odb -a -f $(ELEC)_input.odb -a -s $(ELEC)_nets.txt -a -f $(ELEC)_markers.txt
	rm -f $(ELEC).odb
	if [ $(ECO_ELEC_CORNER_FIRST) -eq 1 ]; then \
	  rm -f $(ELEC)_nets_*.txt $(ELEC)_routed.txt $(ELEC)_corner*.txt; \
	  for pass in $$(seq 1 $(ECO_ELEC_PASSES)); do \
	    test -s $(ELEC)_markers.txt || break; \
	    cp $(ELEC)_markers.txt $(ELEC)_nets_$$pass.txt; \
	    $(call elec_route,$(ELEC)_route.odb,$(ELEC)_route.odb,$(ELEC)_nets_$$pass.txt,,5_7_electrical_route_$$pass) || exit 1; \
	  done; \
	  test ! -s $(ELEC)_markers.txt || { echo "the router left markers after $(ECO_ELEC_PASSES) passes"; exit 1; }; \
	  cat $(ELEC)_nets*.txt | sort -u > $(ELEC)_routed.txt; \
	fi
	test -s $(ELEC)_routed.txt
	for pass in $$(seq $(ECO_ELEC_CORNER_FIRST) $(ECO_CORNER_PASSES)); do \
	  previous=""; if [ $$pass -gt 1 ]; then previous=$(ELEC)_corner_$$((pass - 1)); fi; \
	  if [ $$pass -gt $(ECO_ELEC_CORNER_FIRST) ] || [ ! -s $(ELEC)_markers.txt ]; then \
	    if $(call elec_corners,$(ELEC)_corner_$${pass},$(ELEC)_corner_ends_$${pass},1); then \
	      break; \
	    fi; \
	    $(call elec_patch,$$pass) || exit 1; \
	    if $(call elec_corners,$(ELEC)_corner_$${pass},$(ELEC)_corner_ends_$${pass},1); then \
	      break; \
	    fi; \
	    cat $(ELEC)_corner_$${pass}_low.txt $(ELEC)_corner_$${pass}_high.txt > $(ELEC)_corner_$$pass.txt; \
	    cat $(ELEC)_corner_ends_$${pass}_low.txt $(ELEC)_corner_ends_$${pass}_high.txt > $(ELEC)_corner_ends_$$pass.txt; \
	    awk '{ print "net", $$1 }' $(ELEC)_corner_$$pass.txt | sort -u > $(ELEC)_corner_nets_$$pass.txt; \
	    for done_pass in $$(seq 1 $$pass); do \
	      cat $(ELEC)_corner_$$done_pass.txt $(ELEC)_corner_ends_$$done_pass.txt; \
	    done > $(ELEC)_corner_blocks_$$pass.txt; \
	    $(call elec_route,$(ELEC)_route.odb,$(ELEC)_route.odb,$(ELEC)_corner_nets_$$pass.txt,$(ELEC)_corner_blocks_$$pass.txt,5_7_electrical_corner_$$pass,$(ELEC)_routed.txt) || exit 1; \
	    cat $(ELEC)_routed.txt $(ELEC)_corner_nets_$$pass.txt | sort -u > $(ELEC)_routed_all.txt; \
	    mv $(ELEC)_routed_all.txt $(ELEC)_routed.txt; \
	  fi; \
	  for marker_pass in $$(seq 1 $(ECO_ELEC_PASSES)); do \
	    test -s $(ELEC)_markers.txt || break; \
	    cp $(ELEC)_markers.txt $(ELEC)_corner_markers_$${pass}_$$marker_pass.txt; \
	    $(call elec_route,$(ELEC)_route.odb,$(ELEC)_route.odb,$(ELEC)_corner_markers_$${pass}_$$marker_pass.txt,,5_7_electrical_corner_$${pass}_markers_$$marker_pass,$(ELEC)_routed.txt) || exit 1; \
	    cat $(ELEC)_routed.txt $(ELEC)_corner_markers_$${pass}_$$marker_pass.txt | sort -u > $(ELEC)_routed_all.txt; \
	    mv $(ELEC)_routed_all.txt $(ELEC)_routed.txt; \
	  done; \
	  test ! -s $(ELEC)_markers.txt || { echo "corner pass $$pass left router markers after $(ECO_ELEC_PASSES) marker passes"; exit 1; }; \
	done
	$(call elec_corners,$(ELEC)_corner)
	$(TREE_TOP) RUN_SCRIPT=flow/wde_top/eco_electrical.tcl RUN_LOG_NAME_STEM=5_7_electrical_fill ECO_STEP=fill run
	test -f $(ELEC).odb
	cp $(ELEC).odb $(TOP_RESULTS)/5_route.odb

# The resizer's hold cells on the ready cone's decode nets taken out, and
# the delay put on the short paths' own pins (flow/wde_top/cone_hold.tcl),
# routed as the electrical ECO routes; final-top runs after it. The margin
# is the electrical ECO's, because the listing estimates the min paths
# without the removed cells from the extracted wires of the top with them.
CONE_SETUP_TARGET ?= 100
CONE_HOLD_MARGIN  ?= $(ECO_HOLD_MARGIN)

.PHONY: eco-cone-top

eco-cone-top:
	test -f $(TOP_RESULTS)/5_route.odb
	rm -f $(TOP_RESULTS)/5_9_cone*.txt $(ELEC)*.txt $(ELEC).odb
	$(TREE_TOP) RUN_SCRIPT=flow/wde_top/eco_electrical.tcl RUN_LOG_NAME_STEM=5_9_cone_extract \
	  ECO_STEP=extract ECO_INPUT=5_route.odb run
	for corner in slow fast; do \
	  $(TREE_TOP) NUM_CORES=1 RUN_SCRIPT=flow/wde_top/cone_hold.tcl RUN_LOG_NAME_STEM=5_9_cone_$$corner \
	    CONE_CORNER=$$corner ECO_INPUT=5_route.odb CONE_SETUP_TARGET=$(CONE_SETUP_TARGET) \
	    CONE_HOLD_MARGIN=$(CONE_HOLD_MARGIN) run || exit 1; \
	done
	test -f $(TOP_RESULTS)/5_9_cone.txt
	if grep -q '^unbuffer' $(TOP_RESULTS)/5_9_cone.txt; then \
	  cp $(TOP_RESULTS)/5_9_cone.txt $(ELEC).txt && $(MAKE) eco-electrical-route-top ECO_KINDS="unbuffer cone"; \
	else echo "eco-cone-top: no resizer hold cell on the ready cone under $(CONE_SETUP_TARGET) ps"; fi

# The lane's layout is merged from $(TREE_VIEWS)/6_final.gds where it exists.
final-top: $(TOP_RESULTS)/5_route.odb
	$(TREE_TOP) DONT_USE_CELLS="$(DONT_USE)" do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(TREE_TOP) do-gds

# Hold at the lane inputs as the flat netlists read it. The lane's views
# carry no derate of the lane's own clock path into their hold arcs, so the
# top's own listing, which reads them, misses up to some 15 ps there (run
# 028: lane 7's scan inputs -13.4 ps at FF in flat timing). Flat timing of
# the final top lists each lane input pin under its hold margin
# (flow/checks/flat_timing.tcl), the electrical ECO puts hold cells on the
# top's side of those pins, and final-top runs once more. A session that
# cannot run stops it; one that misses slack (status 2) does not.
FLAT_HOLD_SESSIONS = func-fast shift-fast func-slow shift-slow
FLAT_HOLD_OUT     ?= build/flat/hold
FLAT_HOLD_LISTS    = $(foreach run,$(FLAT_HOLD_SESSIONS),$(FLAT_HOLD_OUT)/$(subst -,_,$(run))/lane_input_hold.txt)
FLAT_SWAP_LISTS    = $(foreach run,$(FLAT_HOLD_SESSIONS),$(FLAT_HOLD_OUT)/$(subst -,_,$(run))/clock_swaps.txt)

.PHONY: flat-hold-top

flat-hold-top: SHELL = /bin/bash
flat-hold-top:
	test -f $(TOP_RESULTS)/6_final.v -a -f $(TOP_RESULTS)/6_final.spef
	rm -f $(FLAT_HOLD_LISTS) $(FLAT_SWAP_LISTS)
	$(MAKE) -f flow/checks/flat.mk -j 2 -k FLAT_OUT=$(FLAT_HOLD_OUT) \
	  FLAT_TOP_NETLIST=$(TOP_RESULTS)/6_final.v FLAT_TOP_SPEF=$(TOP_RESULTS)/6_final.spef \
	  $(addprefix flat-session-,$(FLAT_HOLD_SESSIONS)) || true
	for run in $(subst -,_,$(FLAT_HOLD_SESSIONS)); do \
	  if grep -q '^FAIL.*cannot run' $(FLAT_HOLD_OUT)/$$run.log; then grep '^FAIL.*cannot run' $(FLAT_HOLD_OUT)/$$run.log; exit 1; fi; \
	  grep -h '^flat timing.*listed' $(FLAT_HOLD_OUT)/$$run.log || exit 1; \
	done
	for list in $(FLAT_HOLD_LISTS) $(FLAT_SWAP_LISTS); do test -f $$list || exit 1; done
	if ! cat $(FLAT_HOLD_LISTS) $(FLAT_SWAP_LISTS) | grep -q .; then \
	  echo "flat-hold-top: no lane input pin under the margin and no swap, the top stays as it is"; exit 0; \
	fi; \
	if cat $(FLAT_SWAP_LISTS) | grep -q .; then \
	  $(MAKE) clock-swaps-top SWAP_LISTS="$(FLAT_SWAP_LISTS)" || exit 1; \
	fi; \
	$(MAKE) eco-electrical-top ECO_FLAT_HOLD="$(FLAT_HOLD_LISTS)" && $(MAKE) final-top

# Delay cells of the tree swapped to a faster threshold voltage on the
# routed top (lists from flat timing, as above)
.PHONY: clock-swaps-top

clock-swaps-top:
	test -f $(TOP_RESULTS)/5_route.odb
	$(TREE_TOP) RUN_SCRIPT=flow/wde_top/clock_swaps.tcl RUN_LOG_NAME_STEM=5_7_clock_swaps \
	  SWAP_INPUT=5_route.odb SWAP_LISTS="$(abspath $(SWAP_LISTS))" run
	cp $(TOP_RESULTS)/5_7_clock_swaps.odb $(TOP_RESULTS)/5_route.odb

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

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb $(call busy,$(TOP_RESULTS)/5_route.odb)
	touch $@.busy
	$(MAKE) route-top || $(call set_aside,$@)
	rm -f $@.busy

# ---- Supply grid on the routed top -------------------------------------------

# A change of pdn.tcl above M7 is brought onto the routed top by rebuilding
# the grid there; final-top then runs once more.
.PHONY: regrid-top

regrid-top:
	test -f $(TOP_RESULTS)/5_route.odb
	$(TREE_TOP) RUN_SCRIPT=flow/wde_top/regrid.tcl RUN_LOG_NAME_STEM=5_8_regrid \
	  REGRID_INPUT=5_route.odb run
	cp $(TOP_RESULTS)/5_8_regrid.odb $(TOP_RESULTS)/5_route.odb
