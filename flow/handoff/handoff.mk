# ==============================================================================
# handoff.mk
# Hand-off views of a level and stepping
# ==============================================================================

HANDOFF_STEPPING ?= A0
HANDOFF_LEVEL    ?= lane
HANDOFF_CORNERS   = slow typ fast
HANDOFF_MODES     = func shift

handoff_variant   = $(if $(filter A0,$(HANDOFF_STEPPING)),base,$(shell echo $(HANDOFF_STEPPING) | tr A-Z a-z))
handoff_design    = wde_$(HANDOFF_LEVEL)
handoff_lane      = build/flow_lane/results/asap7/wde_lane/$(handoff_variant)
handoff_flow      = $(if $(filter lane,$(HANDOFF_LEVEL)),$(LANE),$(TOP) LANE_VIEWS=$(handoff_lane)) FLOW_VARIANT=$(handoff_variant)
HANDOFF_RESULTS  ?= build/flow_$(HANDOFF_LEVEL)/results/asap7/$(handoff_design)/$(handoff_variant)
HANDOFF_DIR       = build/handoff/$(HANDOFF_STEPPING)/$(HANDOFF_LEVEL)

# Views that the flow writes, and those that this file writes from them
HANDOFF_FLOW_VIEWS  = 6_final.odb 6_final.gds 6_final.v 6_final.spef
HANDOFF_VIEWS       = $(handoff_design).gds $(handoff_design).lef $(handoff_design).v \
                      $(foreach corner,$(HANDOFF_CORNERS),$(handoff_design)_$(corner).lib $(handoff_design)_$(corner).spef) \
                      $(foreach mode,$(HANDOFF_MODES),$(handoff_design)_$(mode).sdc)

.PHONY: handoff handoff-views abstract-top handoff-fails

# ---- Lane LEF and timing views -----------------------------------------------

# As make abstract-lane writes them from the final lane, but without its
# prerequisites, which would rebuild a stepping from RTL.
define lane_views
	for corner in slow fast typ; do \
	  $(LANE) FLOW_VARIANT=$(handoff_variant) RUN_SCRIPT=flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    ABSTRACT_CORNER=$$corner ABSTRACT_ODB=$(1)/6_final.odb ABSTRACT_SPEF=$(1)/6_final.spef ABSTRACT_TREE=1 \
	    ABSTRACT_SDC=constraints/wde_lane_abstract.sdc ABSTRACT_DIR=$(1) run || exit 1; \
	  test -s $(1)/wde_lane_$$corner.lib || exit 1; \
	done
endef

# ---- Top LEF and timing views ------------------------------------------------

# One corner a session, from the final SPEF with the clock propagated
TOP_VIEWS_RESULTS   ?= $(TOP_RESULTS)
ABSTRACT_LANE_VIEWS ?= $(LANE_RESULTS)

abstract-top:
	for corner in slow fast typ; do \
	  $(TOP) LANE_VIEWS=$(ABSTRACT_LANE_VIEWS) RUN_SCRIPT=flow/wde_top/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    ABSTRACT_CORNER=$$corner ABSTRACT_ODB=$(TOP_VIEWS_RESULTS)/6_final.odb \
	    ABSTRACT_SPEF=$(TOP_VIEWS_RESULTS)/6_final.spef ABSTRACT_SDC=flow/wde_top/abstract.sdc \
	    ABSTRACT_DIR=$(TOP_VIEWS_RESULTS) run || exit 1; \
	  test -s $(TOP_VIEWS_RESULTS)/wde_top_$$corner.lib || exit 1; \
	done

# ---- Gathering ---------------------------------------------------------------

# The layout, netlist and parasitics must exist. LEF and Liberty are written
# where they are missing, or where the final database or SPEF differs from
# the one they were written from (a sha256 stamp beside them: run 030 first
# got the views of run 028, written by hand-off beside the same files). ASAP7 has one set of extraction rules, so the SPEF
# of every corner is the flow's one extraction.
handoff:
	@missing=0; for view in $(HANDOFF_FLOW_VIEWS); do \
	  test -s $(HANDOFF_RESULTS)/$$view || { echo "missing view $(HANDOFF_RESULTS)/$$view"; missing=1; }; \
	done; test $$missing -eq 0
	cd $(HANDOFF_RESULTS) && sha256sum 6_final.odb 6_final.spef > $(handoff_design)_views.new
	if ! test -s $(HANDOFF_RESULTS)/$(handoff_design)_typ.lib -a -s $(HANDOFF_RESULTS)/$(handoff_design).lef || \
	   ! cmp -s $(HANDOFF_RESULTS)/$(handoff_design)_views.new $(HANDOFF_RESULTS)/$(handoff_design)_views.sha256; then \
	  rm -f $(HANDOFF_RESULTS)/$(handoff_design)_views.sha256; \
	  $(if $(filter lane,$(HANDOFF_LEVEL)),$(call lane_views,$(HANDOFF_RESULTS)), \
	    $(MAKE) abstract-top TOP_VIEWS_RESULTS=$(HANDOFF_RESULTS) ABSTRACT_LANE_VIEWS=$(handoff_lane)) || exit 1; \
	  mv $(HANDOFF_RESULTS)/$(handoff_design)_views.new $(HANDOFF_RESULTS)/$(handoff_design)_views.sha256; \
	fi
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	for mode in $(HANDOFF_MODES); do \
	  $(handoff_flow) RUN_SCRIPT=flow/handoff/mode_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$$mode \
	    MODE_ODB=$(HANDOFF_RESULTS)/6_final.odb MODE_SPEF=$(HANDOFF_RESULTS)/6_final.spef \
	    MODE_SDC=constraints/$(handoff_design)_$$mode.sdc \
	    MODE_OUTPUT=$(abspath $(HANDOFF_DIR))/$(handoff_design)_$$mode.sdc run > /dev/null || exit 1; \
	done
	cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF_DIR)/$(handoff_design).gds
	cp $(HANDOFF_RESULTS)/6_final.v   $(HANDOFF_DIR)/$(handoff_design).v
	cp $(HANDOFF_RESULTS)/$(handoff_design).lef $(HANDOFF_DIR)/
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(HANDOFF_RESULTS)/$(handoff_design)_$$corner.lib $(HANDOFF_DIR)/ || exit 1; \
	  cp $(HANDOFF_RESULTS)/6_final.spef $(HANDOFF_DIR)/$(handoff_design)_$$corner.spef || exit 1; \
	done
	@missing=0; for view in $(HANDOFF_VIEWS); do \
	  if test -s $(HANDOFF_DIR)/$$view; then printf '%-24s %12d bytes\n' $$view $$(stat -c %s $(HANDOFF_DIR)/$$view); \
	  else echo "missing view $(HANDOFF_DIR)/$$view"; missing=1; fi; \
	done; test $$missing -eq 0
	cd $(HANDOFF_DIR) && sha256sum $(HANDOFF_VIEWS) > SHA256SUMS
	@echo "hand-off views of $(handoff_design) $(HANDOFF_STEPPING) in $(HANDOFF_DIR)"

# A copy of the lane's results without its parasitics must stop the target.
handoff-fails:
	rm -rf build/handoff_broken && mkdir -p build/handoff_broken
	for view in 6_final.odb 6_final.gds 6_final.v wde_lane.lef wde_lane_slow.lib wde_lane_typ.lib wde_lane_fast.lib; do \
	  ln -s $(abspath $(LANE_RESULTS))/$$view build/handoff_broken/$$view || exit 1; \
	done
	if $(MAKE) --no-print-directory handoff HANDOFF_LEVEL=lane HANDOFF_STEPPING=A0 \
	  HANDOFF_RESULTS=build/handoff_broken HANDOFF_DIR=build/handoff_broken/views > build/handoff_broken/handoff.log 2>&1; then \
	  echo "handoff passed without SPEF"; exit 1; \
	fi
	grep "^missing view .*6_final.spef" build/handoff_broken/handoff.log
	echo "handoff failed without SPEF, as it must"
