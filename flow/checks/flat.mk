# ==============================================================================
# flat.mk
# Flat timing of the top with its eight lanes
# ==============================================================================

FLAT_MK := $(lastword $(MAKEFILE_LIST))

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

FLAT_TOP_NETLIST  ?= build/flow_top/results/asap7/wde_top/base/6_final.v
FLAT_TOP_SPEF     ?= build/flow_top/results/asap7/wde_top/base/6_final.spef
FLAT_LANE_NETLIST ?= build/flow_lane/results/asap7/wde_lane/base/6_final.v
FLAT_LANE_SPEF    ?= build/flow_lane/results/asap7/wde_lane/base/6_final.spef
FLAT_LANES        ?= u_lane_0 u_lane_1 u_lane_2 u_lane_3 u_lane_4 u_lane_5 u_lane_6 u_lane_7
FLAT_OUT          ?= build/flat/timing
FLAT_RUNS         ?= func-slow func-fast shift-slow shift-fast
# Lane input pins with less hold slack than this are listed for the top's
# electrical ECO (lane_input_hold.txt in each session's reports)
FLAT_HOLD_MARGIN  ?= 10

# One mode and one corner a session. OpenSTA's path group searches crashed
# (signal 11) on two threads, and the sessions were only seen to pass on one.
# $(1) mode, $(2) corner, $(3) top netlist, $(4) lanes, $(5) output folder,
# $(6) constraints in place of the mode's own
flat_sta = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_REPORTS=$(5)/$(1)_$(2) FLAT_SDC=$(6) FLAT_HOLD_MARGIN=$(FLAT_HOLD_MARGIN) \
  FLAT_TOP_NETLIST=$(3) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
  FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) FLAT_LANE_SPEF=$(FLAT_LANE_SPEF) FLAT_LANES="$(4)" \
  sta -threads 1 -no_init -no_splash -exit flow/checks/flat_timing.tcl > $(5)/$(1)_$(2).log 2>&1

FLAT_SESSIONS = $(addprefix flat-session-,$(FLAT_RUNS))

.PHONY: flat-timing flat-timing-fails $(FLAT_SESSIONS)

# ---- Sign-off figures --------------------------------------------------------

# Two sessions at a time, and every session runs even when another fails.
# The sessions come from this file alone, so that make reads no more.
flat-timing:
	@mkdir -p $(FLAT_OUT)
	@status=0; $(MAKE) --no-print-directory -f $(FLAT_MK) -j 2 -k $(FLAT_SESSIONS) || status=1; \
	  for run in $(subst -,_,$(FLAT_RUNS)); do \
	    grep -h '^\(PASS\|FAIL\)' $(FLAT_OUT)/$$run.log; grep -h '^flat timing' $(FLAT_OUT)/$$run.log; \
	  done; \
	  exit $$status

$(FLAT_SESSIONS): flat-session-%:
	@mkdir -p $(FLAT_OUT)
	$(call flat_sta,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(FLAT_TOP_NETLIST),$(FLAT_LANES),$(FLAT_OUT))

# ---- The check on broken inputs ----------------------------------------------

# Each broken input must stop the session as one that cannot run (status 1),
# not as a slack failure: a lane path that matches no instance, a top netlist
# whose lane 3 has lost its clock, and constraints without the port budgets,
# whose unconstrained ports the accepted scan chain heads must not cover.
FLAT_BROKEN = $(FLAT_OUT)/broken

# $(1) top netlist, $(2) lanes, $(3) description, $(4) causes that may be named,
# $(5) constraints in place of the mode's own
define flat_expect_stop
	if $(call flat_sta,func,slow,$(1),$(2),$(FLAT_BROKEN),$(5)); then \
	  echo "flat timing passed $(3)"; exit 1; \
	else \
	  status=$$?; grep -h '^FAIL.*cannot run' $(FLAT_BROKEN)/func_slow.log; \
	  if [ $$status -ne 1 ]; then echo "flat timing ended with status $$status on $(3), not 1"; exit 1; fi; \
	  if ! grep -q '^FAIL.*cannot run.*\($(4)\)' $(FLAT_BROKEN)/func_slow.log; then \
	    echo "flat timing stopped on $(3) for another cause"; exit 1; \
	  fi; \
	  echo "flat timing stopped on $(3), as it must"; \
	fi
endef

flat-timing-fails:
	@mkdir -p $(FLAT_BROKEN)
	@$(call flat_expect_stop,$(FLAT_TOP_NETLIST),$(filter-out u_lane_7,$(FLAT_LANES)) u_lane_9,a lane path that matches nothing,u_lane_9)
	@sed '/^ *wde_lane u_lane_3 (/s/\.clk([^)]*)/.clk()/' $(FLAT_TOP_NETLIST) > $(FLAT_BROKEN)/top_cut_clock.v
	@grep -q 'wde_lane u_lane_3 (\.clk()' $(FLAT_BROKEN)/top_cut_clock.v || \
	  { echo "the clock of u_lane_3 was not found in $(FLAT_TOP_NETLIST)"; exit 1; }
	@$(call flat_expect_stop,$(FLAT_BROKEN)/top_cut_clock.v,$(FLAT_LANES),a top netlist with a cut lane clock,u_lane_3\|check_setup)
	@sed '/^source constraints\/wde_top_ports.tcl/d' constraints/wde_top_func.sdc > $(FLAT_BROKEN)/no_ports.sdc
	@! cmp -s constraints/wde_top_func.sdc $(FLAT_BROKEN)/no_ports.sdc || \
	  { echo "the port constraints were not found in constraints/wde_top_func.sdc"; exit 1; }
	@$(call flat_expect_stop,$(FLAT_TOP_NETLIST),$(FLAT_LANES),constraints without the port budgets,check_setup,$(FLAT_BROKEN)/no_ports.sdc)
