# ==============================================================================
# signoff.mk
# Both levels to GDS, sign-off and own checks
# ==============================================================================

SIGNOFF_JOBS ?= 8
SIGNOFF_OUT   = build/signoff
# --record writes the run's figures to runs/signoff.csv, which the record
# check of later runs compares with.
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-lane signoff-top own-checks

# ---- Layout ------------------------------------------------------------------

# The lane is routed and its views written before the top is synthesized
# against them.
$(LANE_RESULTS)/6_final.odb $(LANE_RESULTS)/6_final.gds: $(LANE_RESULTS)/5_route.odb $(call busy,$(LANE_RESULTS)/6_final)
	touch $(LANE_RESULTS)/6_final.busy
	$(MAKE) final-lane || $(call set_aside,$(LANE_RESULTS)/6_final.odb $(LANE_RESULTS)/6_final.gds)
	rm -f $(LANE_RESULTS)/6_final.busy

# The top's final step is followed by the hold round at the lane inputs that
# flat timing lists (flow/wde_top/top.mk). The rule names only the final
# lane, so on an empty build it makes the top's results folder itself.
TOP_FLAT_HOLD_ECO ?= 1

$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds: $(LANE_RESULTS)/6_final.gds $(call busy,$(TOP_RESULTS)/6_final)
	mkdir -p $(TOP_RESULTS) && touch $(TOP_RESULTS)/6_final.busy
	$(MAKE) final-top || $(call set_aside,$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds)
ifeq ($(TOP_FLAT_HOLD_ECO),1)
	$(MAKE) flat-hold-top || $(call set_aside,$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds)
endif
	rm -f $(TOP_RESULTS)/6_final.busy

# ---- Sign-off ----------------------------------------------------------------

signoff-lane: $(LANE_RESULTS)/6_final.gds
	signoff run signoff/wde_lane.toml --out $(SIGNOFF_OUT)/wde_lane -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top: $(TOP_RESULTS)/6_final.gds
	signoff run signoff/wde_top.toml --out $(SIGNOFF_OUT)/wde_top -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# ---- Own checks --------------------------------------------------------------

# Each check and its failing twin run on the final databases, and every one
# runs even when an earlier one failed. check-ir-top reads the power table of
# the top's sign-off run, so it follows signoff-top.
OWN_CHECK_TARGETS = fourstate fourstate-fails scan-lane scan-lane-fails scan-top scan-top-fails \
                    flat-timing flat-timing-fails check-targets-lane check-targets-top \
                    check-utilization-lane-fails check-vt-lane-fails check-vt-top-fails \
                    check-spares-lane-fails check-spares-top-fails \
                    check-scan-paths-lane-fails check-scan-paths-top-fails \
                    check-ir-top check-ir-top-fails
OWN_CHECK_INPUTS  = SCAN_ODB=$(LANE_RESULTS)/6_final.odb SCAN_TOP_ODB=$(TOP_RESULTS)/6_final.odb \
                    SCAN_TOP_LANE_ODB=$(LANE_RESULTS)/6_final.odb

own-checks: $(LANE_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.gds
	@mkdir -p build/own
	@failed=0; for check in $(OWN_CHECK_TARGETS); do \
	  if $(MAKE) --no-print-directory $$check $(OWN_CHECK_INPUTS) > build/own/$$check.log 2>&1; then \
	    echo "PASS  $$check"; else echo "FAIL  $$check (log in build/own/$$check.log)"; failed=$$((failed + 1)); fi; \
	done; echo "own checks: $$failed failed"; test $$failed -eq 0

# ---- Stepping A1 -------------------------------------------------------------

# The A1 lane is change 2 on a copy of the final A0 lane, and the A1 top is
# change 1 on the final A0 top, placed against the A1 lane's views.
.PHONY: signoff-lane-a1 signoff-top-a1 abstract-lane-a1

$(LANE_A1_RESULTS)/6_final.odb $(LANE_A1_RESULTS)/6_final.gds: $(LANE_RESULTS)/6_final.gds $(call busy,$(LANE_A1_RESULTS)/6_final)
	mkdir -p $(LANE_A1_RESULTS) && touch $(LANE_A1_RESULTS)/6_final.busy
	$(MAKE) eco-lane-start
	$(MAKE) eco-lane || $(call set_aside,$(LANE_A1_RESULTS)/6_final.odb $(LANE_A1_RESULTS)/6_final.gds)
	rm -f $(LANE_A1_RESULTS)/6_final.busy

abstract-lane-a1: $(LANE_A1_RESULTS)/6_final.odb
	$(call lane_abstract,$(A1_VARIANT),$(LANE_A1_RESULTS)/6_final.odb,$(LANE_A1_RESULTS)/6_final.spef,$(LANE_A1_RESULTS))

$(LANE_A1_RESULTS)/wde_lane_slow.lib: $(LANE_A1_RESULTS)/6_final.odb
	$(MAKE) abstract-lane-a1

$(LANE_A1_SYNTH_RESULTS)/1_2_yosys.v:
	$(MAKE) synth-lane-a1

$(TOP_A1_RESULTS)/6_final.odb $(TOP_A1_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.gds $(LANE_A1_RESULTS)/wde_lane_slow.lib \
                                                       $(call busy,$(TOP_A1_RESULTS)/6_final)
	mkdir -p $(TOP_A1_RESULTS) && touch $(TOP_A1_RESULTS)/6_final.busy
	$(MAKE) synth-top-a1
	$(MAKE) eco-top || $(call set_aside,$(TOP_A1_RESULTS)/6_final.odb $(TOP_A1_RESULTS)/6_final.gds)
	rm -f $(TOP_A1_RESULTS)/6_final.busy

signoff-lane-a1: $(LANE_A1_RESULTS)/6_final.gds $(LANE_A1_SYNTH_RESULTS)/1_2_yosys.v
	$(MAKE) a1-tb
	signoff run signoff/wde_lane_a1.toml --out $(SIGNOFF_OUT)/wde_lane_a1 -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top-a1: $(TOP_A1_RESULTS)/6_final.gds
	$(MAKE) a1-tb
	signoff run signoff/wde_top_a1.toml --out $(SIGNOFF_OUT)/wde_top_a1 -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# ---- Whole sign-off ----------------------------------------------------------

# Every run goes ahead even when an earlier one failed. The hand-off views
# of both levels and steppings come last.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-lane    || status=1; \
	$(MAKE) --no-print-directory signoff-top     || status=1; \
	$(MAKE) --no-print-directory signoff-lane-a1 || status=1; \
	$(MAKE) --no-print-directory signoff-top-a1  || status=1; \
	$(MAKE) --no-print-directory own-checks      || status=1; \
	for level in lane top; do \
	  for stepping in A0 A1; do \
	    $(MAKE) --no-print-directory handoff HANDOFF_LEVEL=$$level HANDOFF_STEPPING=$$stepping || status=1; \
	  done; \
	done; \
	exit $$status

# The release bars on the four configurations, after make signoff. The
# reports lie outside build/signoff, whose runs the levels check reads.
RELEASE_OUT = build/release
RELEASE_CONFIGURATIONS = wde_lane wde_top wde_lane_a1 wde_top_a1

.PHONY: release

release:
	@status=0; \
	for name in $(RELEASE_CONFIGURATIONS); do \
	  signoff run signoff/$$name.toml --release --out $(RELEASE_OUT)/$$name -j $(SIGNOFF_JOBS) || status=1; \
	done; \
	exit $$status

# ---- Supply points -----------------------------------------------------------

# The committed supply points follow the top's floorplan.
.PHONY: supply-points-top

supply-points-top: $(TOP_RESULTS)/2_floorplan.odb
	SUPPLY_ODB=$< SUPPLY_TOML=signoff/wde_top_supply.toml openroad -no_splash -exit flow/wde_top/supply_points.tcl
