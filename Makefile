# ==============================================================================
# Makefile
# Builds the lane and the top through ORFS
# ==============================================================================

FLOW_HOME  ?= /opt/orfs/flow
PYTHON_EXE ?= python3
NUM_CORES ?= 4

export FLOW_HOME PYTHON_EXE

# ---- Cell choice -------------------------------------------------------------

# The platform's list is replaced on the command line, because the platform
# overwrites it. DFFHQx4 has no scan twin. Synthesis maps to LVT alone, and
# repair swaps to SLVT where a path needs it.
DONT_USE       = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
SYNTH_DONT_USE = $(DONT_USE) *_ASAP7_75t_SL

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(NUM_CORES)

# ---- Lane --------------------------------------------------------------------

LANE         = $(ORFS) DESIGN_CONFIG=flow/wde_lane/config.mk WORK_HOME=build/flow_lane
LANE_RESULTS = build/flow_lane/results/asap7/wde_lane/base

.PHONY: synth-lane floorplan-lane gpl-lane place-lane cts-lane grt-lane route-lane final-lane \
        report-lane report-cts-lane tree-report-lane route-probe-lane

# Synthesis runs its flow steps one at a time (-j1): the flow builds
# 1_2_yosys.v and 1_2_yosys.sdc by one rule with two targets, which make
# under -j runs twice at once, and both runs write mem.json (CI's top
# synthesis read it half written once). The same holds for every synth below.
synth-lane:
	$(LANE) DONT_USE_CELLS="$(SYNTH_DONT_USE)" clean_synth
	$(LANE) -j1 DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth

floorplan-lane: $(LANE_RESULTS)/1_synth.odb
	$(LANE) DONT_USE_CELLS="$(DONT_USE)" do-floorplan

gpl-lane: $(LANE_RESULTS)/2_floorplan.odb
	$(LANE) DONT_USE_CELLS="$(DONT_USE)" do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Placement ends with a setup and hold repair, whose database becomes the
# placed lane that the tree and the abstract start from.
place-lane: $(LANE_RESULTS)/3_3_place_gp.odb
	$(LANE) DONT_USE_CELLS="$(DONT_USE)" do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(LANE) DONT_USE_CELLS="$(DONT_USE)" do-3_6_place_repair_timing
	cp $(LANE_RESULTS)/3_6_place_repair_timing.odb $(LANE_RESULTS)/3_place.odb

cts-lane: $(LANE_RESULTS)/3_place.odb
	$(LANE) DONT_USE_CELLS="$(DONT_USE)" do-cts

# Global route with repair and antenna diodes, judged before detailed routing
grt-lane: $(LANE_RESULTS)/4_cts.odb
	$(LANE) DONT_USE_CELLS="$(DONT_USE)" do-5_1_grt

# Detailed route, then threshold voltage swaps on the extracted wires
# (flow/scripts/eco_vt_swap.tcl), which move no cell and keep every wire,
# and a hold ECO (flow/scripts/eco_hold.tcl, apply_hold.tcl) that puts
# buffers in front of the pins that miss hold on the extracted wires, with
# a margin of 10 ps for flat timing, and routes their nets again (run 018:
# 372 buffers, no violation). LANE_HOLD_ECO=0 leaves it out. The clock
# slew limit of 60 ps at TT is met at SS: a register clock pin over 60 ps at
# SS gets its leaf driver swapped to SLVT (run 018 had a leaf at 60.7 ps at
# TT with this limit at 70 ps).
ECO_SETUP_MARGIN ?= 10
ECO_DATA_SLEW    ?= 300
ECO_CLOCK_SLEW   ?= 60
ECO_ROUNDS       ?= 14

# The resizing ECO (flow/scripts/eco_timing.tcl) repairs slew, setup and hold
# on the extracted wires and routes the lane again. Run 011 found its result
# worse than the plain route, so it runs only on request (LANE_ECO=1).
LANE_ECO         ?= 0
LANE_HOLD_ECO    ?= 1
ECO_HOLD_MARGIN  ?= 10
ECO_SRAM_HOLD_MARGIN ?= 20

# Slew repair on the routed wires: $(1) the level's flow command, $(2) its
# results folder
define slew_eco
$(1) DONT_USE_CELLS="$(DONT_USE)" RUN_SCRIPT=flow/scripts/eco_slew.tcl RUN_LOG_NAME_STEM=5_6_eco_slew \
  ECO_INPUT=5_route.odb ECO_DATA_SLEW=$(ECO_DATA_SLEW) ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) run || exit 1; \
if [ -s $(2)/5_6_slew.txt ]; then \
  $(1) DONT_USE_CELLS="$(DONT_USE)" RUN_SCRIPT=flow/scripts/apply_slew.tcl RUN_LOG_NAME_STEM=5_6_apply_slew \
    ECO_INPUT=5_route.odb run || exit 1; \
  cp $(2)/5_6_slew.odb $(2)/5_route.odb; \
fi
endef

# Clock nets with a register clock pin still over ECO_CLOCK_SLEW after the
# slew ECO (flow/scripts/eco_clock_list.tcl) are routed again among the held
# wires (flow/eco/lane_route.tcl), and corner faults of their new wires
# against held ones get the A1 ECO's repair passes. $(1) the level's flow
# command, $(2) its results folder.
clock_nets = $(2)/5_7_clock_nets.txt
clock_corner = $(ECO_PYTHON) flow/eco/corner_check.py --odb $(2)/5_7_clock.odb --nets $(clock_nets) \
  --start $(2)/5_7_clock_input.odb --faults $(3)_$(4).txt --ends $(3)_ends_$(4).txt --layers $(5) --spacing-nm $(6) \
  2>&1 | grep -v 'memory leak'; test $${PIPESTATUS[0]} -eq 0
define clock_route
$(1) DONT_USE_CELLS="$(DONT_USE)" RUN_SCRIPT=flow/scripts/eco_clock_list.tcl RUN_LOG_NAME_STEM=5_7_eco_clock \
  ECO_INPUT=5_route.odb ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) run || exit 1; \
if [ -s $(clock_nets) ]; then \
  cp $(2)/5_route.odb $(2)/5_7_clock_input.odb; \
  $(call eco_route,$(2)/5_7_clock_input.odb,$(2)/5_7_clock.odb,$(clock_nets),1,,5_7_clock_route,$(1)) || exit 1; \
  for pass in $$(seq 1 $(ECO_CORNER_PASSES)) last; do \
    status=0; \
    $(call clock_corner,$(1),$(2),$(2)/5_7_clock_corner,$$pass,M2 M3,20) || status=1; \
    $(call clock_corner,$(1),$(2),$(2)/5_7_clock_corner_high,$$pass,M4 M5 M6,40) || status=1; \
    [ $$status -eq 0 ] && break; \
    [ $$pass = last ] && { echo "clock route: corner faults after $(ECO_CORNER_PASSES) passes"; exit 1; }; \
    cat $(2)/5_7_clock_corner_$$pass.txt $(2)/5_7_clock_corner_high_$$pass.txt > $(2)/5_7_clock_faults_$$pass.txt; \
    awk '{ print "net", $$1 }' $(2)/5_7_clock_faults_$$pass.txt | sort -u > $(2)/5_7_clock_fault_nets_$$pass.txt; \
    cat $(2)/5_7_clock_faults_$$pass.txt $(2)/5_7_clock_corner_ends_$$pass.txt $(2)/5_7_clock_corner_high_ends_$$pass.txt \
      > $(2)/5_7_clock_blocks_$$pass.txt; \
    $(call eco_route,$(2)/5_7_clock.odb,$(2)/5_7_clock.odb,$(2)/5_7_clock_fault_nets_$$pass.txt,0,$(2)/5_7_clock_blocks_$$pass.txt,5_7_clock_corner_$$pass,$(1)) || exit 1; \
  done; \
  cp $(2)/5_7_clock.odb $(2)/5_route.odb; \
fi
endef

# The routed ECOs of a level: $(1) its flow command, $(2) its results
# folder, $(3) 1 for the hold ECO, $(4) 1 for the slew ECO, which the clock
# route follows. An empty listing skips its apply step, which would route
# the whole level again.
define routed_ecos
	$(1) DONT_USE_CELLS="$(DONT_USE)" RUN_SCRIPT=flow/scripts/eco_vt_swap.tcl RUN_LOG_NAME_STEM=5_4_vt_swap \
	  ECO_INPUT=5_route.odb ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_DATA_SLEW=$(ECO_DATA_SLEW) \
	  ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) ECO_ROUNDS=$(ECO_ROUNDS) run
	$(1) RUN_SCRIPT=flow/scripts/apply_swaps.tcl RUN_LOG_NAME_STEM=5_4_apply_swaps ECO_INPUT=5_route.odb run
	cp $(2)/5_4_vt_swap.odb $(2)/5_route.odb
	if [ "$(3)" = 1 ]; then \
	  $(1) DONT_USE_CELLS="$(DONT_USE)" RUN_SCRIPT=flow/scripts/eco_hold.tcl RUN_LOG_NAME_STEM=5_5_eco_hold \
	    ECO_INPUT=5_route.odb ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SRAM_HOLD_MARGIN=$(ECO_SRAM_HOLD_MARGIN) run || exit 1; \
	  if [ -s $(2)/5_5_hold.txt ]; then \
	    $(1) DONT_USE_CELLS="$(DONT_USE)" RUN_SCRIPT=flow/scripts/apply_hold.tcl RUN_LOG_NAME_STEM=5_5_apply_hold \
	      ECO_INPUT=5_route.odb run || exit 1; \
	    cp $(2)/5_5_hold.odb $(2)/5_route.odb; \
	  fi; \
	fi
	if [ "$(4)" = 1 ]; then $(call slew_eco,$(1),$(2)); fi
	if [ "$(4)" = 1 ]; then $(call clock_route,$(1),$(2)); fi
endef

# Repeaters on data nets and stronger clock leaf drivers where the routed
# wires miss the slew limits (run 019: the scan enable of the row register's
# clock gate at 434 ps over 274 um of wire, one code limit leaf at 65 ps at
# TT), routed again in the same way as the hold buffers.
LANE_SLEW_ECO ?= 1

route-lane: SHELL = /bin/bash
route-lane: $(LANE_RESULTS)/5_1_grt.odb
	$(LANE) DONT_USE_CELLS="$(DONT_USE)" do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
ifeq ($(LANE_ECO),1)
	$(LANE) DONT_USE_CELLS="$(DONT_USE)" RUN_SCRIPT=flow/scripts/eco_timing.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_INPUT=5_3_fillcell.odb ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) run
	cp $(LANE_RESULTS)/5_4_eco.odb $(LANE_RESULTS)/5_route.odb
endif
	$(call routed_ecos,$(LANE),$(LANE_RESULTS),$(LANE_HOLD_ECO),$(LANE_SLEW_ECO))

.PHONY: slew-eco-lane clock-route-lane

slew-eco-lane:
	$(call slew_eco,$(LANE),$(LANE_RESULTS))

clock-route-lane: SHELL = /bin/bash
clock-route-lane:
	$(call clock_route,$(LANE),$(LANE_RESULTS))

final-lane: $(LANE_RESULTS)/5_route.odb
	$(LANE) DONT_USE_CELLS="$(DONT_USE)" do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(LANE) do-gds

report-lane: $(LANE_RESULTS)/3_place.odb
	$(LANE) DONT_USE_CELLS="$(DONT_USE)" RUN_SCRIPT=flow/scripts/figures.tcl RUN_LOG_NAME_STEM=figures \
	  FIGURES_ODB=3_place.odb FIGURES_SDC=constraints/wde_lane_func.sdc FIGURES_TREE=0 run

report-cts-lane: $(LANE_RESULTS)/4_cts.odb
	$(LANE) DONT_USE_CELLS="$(DONT_USE)" RUN_SCRIPT=flow/scripts/figures.tcl RUN_LOG_NAME_STEM=figures_cts \
	  FIGURES_ODB=4_cts.odb FIGURES_SDC=constraints/wde_lane_func.sdc FIGURES_TREE=1 run

# Clock arrival, skew and slew of a stage, one corner a session
TREE_ODB ?= 4_cts.odb

tree-report-lane: $(LANE_RESULTS)/$(TREE_ODB)
	for corner in slow typ fast; do \
	  $(LANE) RUN_SCRIPT=flow/scripts/tree_report.tcl RUN_LOG_NAME_STEM=tree_$$corner \
	    TREE_CORNER=$$corner TREE_ODB=$(TREE_ODB) TREE_SDC=constraints/wde_lane_func.sdc run || exit 1; \
	done

# Global route of the placed lane, without writing a database
route-probe-lane: $(LANE_RESULTS)/3_place.odb
	$(LANE) RUN_SCRIPT=flow/scripts/route_probe.tcl RUN_LOG_NAME_STEM=route_probe \
	  PROBE_ODB=3_place.odb PROBE_SDC=constraints/wde_lane_func.sdc run

$(LANE_RESULTS)/1_synth.odb:
	$(MAKE) synth-lane

$(LANE_RESULTS)/2_floorplan.odb: $(LANE_RESULTS)/1_synth.odb
	$(MAKE) floorplan-lane

$(LANE_RESULTS)/3_3_place_gp.odb: $(LANE_RESULTS)/2_floorplan.odb
	$(MAKE) gpl-lane

$(LANE_RESULTS)/3_place.odb: $(LANE_RESULTS)/3_3_place_gp.odb
	$(MAKE) place-lane

$(LANE_RESULTS)/4_cts.odb: $(LANE_RESULTS)/3_place.odb
	$(MAKE) cts-lane

$(LANE_RESULTS)/5_1_grt.odb: $(LANE_RESULTS)/4_cts.odb
	$(MAKE) grt-lane

# The routed ECOs write 5_route.odb in steps, so a stage that fails midway
# moves it aside, and the next run starts the stage again (a lane whose hold
# ECO was ended for memory went on to its final step without it). A stage
# that the machine's stop ends, make with it, leaves its NAME.busy file,
# which makes the next run start the stage again too.
set_aside = { for file in $(1); do test ! -f $$file || mv -f $$file $$file.incomplete; done; exit 1; }
busy      = $(if $(wildcard $(1).busy),FORCE)

.PHONY: FORCE
FORCE:

$(LANE_RESULTS)/5_route.odb: $(LANE_RESULTS)/5_1_grt.odb $(call busy,$(LANE_RESULTS)/5_route.odb)
	touch $@.busy
	$(MAKE) route-lane || $(call set_aside,$@)
	rm -f $@.busy

# ---- Top ---------------------------------------------------------------------

-include flow/wde_top/top.mk

# ---- Lane abstract for the top -----------------------------------------------

# The views come from the final lane and its extracted parasitics. An earlier
# stage (ABSTRACT_STAGE=5_1_grt) gives views from estimated parasitics, for a
# top that starts before the lane is routed.
ABSTRACT_STAGE ?= 6_final
LANE_VIEWS_DIR ?= $(LANE_RESULTS)
ABSTRACT_SPEF   = $(if $(filter 6_final,$(ABSTRACT_STAGE)),$(LANE_RESULTS)/6_final.spef)
ABSTRACT_TREE   = $(if $(filter 1_% 2_% 3_%,$(ABSTRACT_STAGE)),0,1)

.PHONY: abstract-lane

# $(1) flow variant, $(2) database, $(3) parasitics, $(4) views folder
lane_abstract = for corner in slow fast typ; do \
	  $(LANE) FLOW_VARIANT=$(1) RUN_SCRIPT=flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    ABSTRACT_CORNER=$$corner ABSTRACT_ODB=$(2) ABSTRACT_SPEF="$(3)" ABSTRACT_TREE=$(ABSTRACT_TREE) \
	    ABSTRACT_SDC=constraints/wde_lane_abstract.sdc ABSTRACT_DIR=$(4) run || exit 1; \
	done

abstract-lane: $(LANE_RESULTS)/$(ABSTRACT_STAGE).odb
	$(call lane_abstract,base,$(LANE_RESULTS)/$(ABSTRACT_STAGE).odb,$(ABSTRACT_SPEF),$(LANE_VIEWS_DIR))

# ---- Lane floorplan and scan checks ------------------------------------------

# $(1) database, $(2) 1 where the placement is legal, $(3) log name
check_lane = $(LANE) RUN_SCRIPT=flow/checks/check_lane.tcl RUN_LOG_NAME_STEM=$(3) \
  CHECK_ODB=$(1) CHECK_LEGAL=$(2) run

# The check must fail on a copy with a turned SRAM and a cut chain.
# $(1) database, $(2) broken copy, $(3) 1 where the placement is legal
define check_lane_fails
	$(LANE) RUN_SCRIPT=flow/checks/break_lane.tcl RUN_LOG_NAME_STEM=break_lane \
	  CHECK_ODB=$(1) BROKEN_ODB=$(2) run
	if $(call check_lane,$(2),$(3),check_broken); then \
	  echo "check_lane passed a faulty lane"; exit 1; \
	else \
	  echo "check_lane failed on the faulty lane, as it must"; \
	fi
endef

.PHONY: check-lane check-lane-fails

check-lane: $(LANE_RESULTS)/3_place.odb
	$(call check_lane,$(LANE_RESULTS)/3_place.odb,1,check_lane)

check-lane-fails: $(LANE_RESULTS)/3_place.odb
	$(call check_lane_fails,$(LANE_RESULTS)/3_place.odb,$(LANE_RESULTS)/check_broken.odb,1)

# ---- Continuous integration --------------------------------------------------

# The lane through global placement in its own variant. The gate stops on an
# unconstrained endpoint, a query in the SDC that matches nothing, an illegal
# macro or an unconnected supply.
CI_LANE         = $(LANE) FLOW_VARIANT=ci
CI_LANE_RESULTS = build/flow_lane/results/asap7/wde_lane/ci
CI_LANE_GPL     = $(CI_LANE_RESULTS)/3_3_place_gp.odb

.PHONY: ci-lane-gpl ci-check-lane ci-check-lane-fails ci-gate-fails early-lane

ci-lane-gpl:
	$(CI_LANE) -j1 DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth
	$(CI_LANE) DONT_USE_CELLS="$(DONT_USE)" do-floorplan
	$(CI_LANE) DONT_USE_CELLS="$(DONT_USE)" do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(CI_LANE) RUN_SCRIPT=flow/checks/gpl_gate.tcl RUN_LOG_NAME_STEM=gpl_gate_func \
	  GATE_ODB=3_3_place_gp.odb GATE_SDC=constraints/wde_lane_func.sdc GATE_ENDPOINTS=1 run
	$(CI_LANE) RUN_SCRIPT=flow/checks/gpl_gate.tcl RUN_LOG_NAME_STEM=gpl_gate_shift \
	  GATE_ODB=3_3_place_gp.odb GATE_SDC=constraints/wde_lane_shift.sdc GATE_ENDPOINTS=0 run

# The gate must fail on constraints with a query that matches nothing.
ci-gate-fails: $(CI_LANE_GPL)
	printf 'source constraints/wde_lane_func.sdc\nset_load 5 [get_ports no_such_port]\n' \
	  > build/flow_lane/gate_broken.sdc
	if $(CI_LANE) RUN_SCRIPT=flow/checks/gpl_gate.tcl RUN_LOG_NAME_STEM=gpl_gate_broken \
	  GATE_ODB=3_3_place_gp.odb GATE_SDC=build/flow_lane/gate_broken.sdc GATE_ENDPOINTS=1 run; then \
	  echo "gpl_gate passed faulty constraints"; exit 1; \
	else \
	  echo "gpl_gate failed on the faulty constraints, as it must"; \
	fi

ci-check-lane: $(CI_LANE_GPL)
	$(call check_lane,$(CI_LANE_GPL),0,check_lane)

ci-check-lane-fails: $(CI_LANE_GPL)
	$(call check_lane_fails,$(CI_LANE_GPL),$(CI_LANE_RESULTS)/check_broken.odb,0)

$(CI_LANE_GPL):
	$(MAKE) ci-lane-gpl

# Sign-off's early checks of the constraints and taps on the CI placement
early-lane: $(CI_LANE_GPL)
	signoff run signoff/wde_lane.toml --early $(CI_LANE_GPL) \
	  --out build/flow_lane/signoff_early -j $(NUM_CORES)

# ---- Protocol models ---------------------------------------------------------

include model/murphi/model.mk

# ---- Pictures and continuous integration ------------------------------------

include flow/pictures.mk
include ci.mk

# ---- Four-state reset simulation ---------------------------------------------

include tests/fourstate/fourstate.mk

# ---- Scan shift simulation ---------------------------------------------------

include tests/scan/scan.mk
include tests/scan/top_scan.mk

# ---- Utilization, Vt share, spares and flat timing ---------------------------

include flow/checks/checks.mk
-include flow/checks/flat.mk

# ---- Stepping A1 -------------------------------------------------------------

include eco/eco.mk
include tests/a1/a1.mk
include flow/eco/eco.mk
include flow/handoff/handoff.mk

# ---- Sign-off ----------------------------------------------------------------

include signoff.mk
