# ==============================================================================
# checks.mk
# Utilization, Vt share and spare checks of both levels
# ==============================================================================

# Any stage can be checked, for example LANE_CHECK_ODB=$(LANE_RESULTS)/5_1_grt.odb.
LANE_CHECK_ODB ?= $(LANE_RESULTS)/6_final.odb
TOP_CHECK_ODB  ?= $(TOP_RESULTS)/6_final.odb

OWN_CHECKS     = build/own_checks
CHECK_THREADS  = 2
CHECK_TIMEOUT  = 180

# ---- Limits ------------------------------------------------------------------

LANE_UTILIZATION = UTILIZATION_TARGET=53.0 UTILIZATION_TOLERANCE=0.5
TOP_UTILIZATION  = UTILIZATION_TARGET=
VT_LIMIT         = SLVT_LIMIT=32.0

# The tree exists from stage 4 on, so spare flops are held to tree leaves
# there and only to the clock before. CHECK_TREE=0 or 1 overrides it.
tree_built = $(or $(CHECK_TREE),$(if $(filter 1_% 2_% 3_%,$(notdir $(1))),0,1))
spare_limits = CHECK_TREE=$(call tree_built,$(1)) CHECK_CLOCK=clk SPARE_AREA_LIMIT=2.0 \
  SPARE_REACH=20 SPARE_SAMPLE_PITCH=2
clock_figure = $(if $(filter 1,$(call tree_built,$(1))),spare.flops.off.tree.leaves,spare.flops.off.the.clock)

# ---- Check runs --------------------------------------------------------------

# The databases are only read. A missing database, a crash or a time-out
# fails the check.
# $(1) script, $(2) database, $(3) settings, $(4) log name
own_check = ( mkdir -p $(OWN_CHECKS) && test -f $(2) || { echo "no database $(2)"; exit 1; }; \
  env CHECK_ODB=$(2) $(3) timeout $(CHECK_TIMEOUT) openroad -no_splash -threads $(CHECK_THREADS) \
    -exit flow/checks/$(1) > $(OWN_CHECKS)/$(4).log 2>&1; \
  status=$$?; grep -v -e '^OpenROAD' -e '^Features' -e '^This program' -e '^license' \
    $(OWN_CHECKS)/$(4).log; exit $$status )

# Each check must fail on a faulty copy, on every figure that the copy breaks.
# $(1) break script, $(2) check script, $(3) database, $(4) settings, $(5) name,
# $(6) figures that must fail, with dots for spaces
define own_check_fails
	mkdir -p $(OWN_CHECKS)
	test -f $(3) || { echo "no database $(3)"; exit 1; }
	env CHECK_ODB=$(3) BROKEN_ODB=$(OWN_CHECKS)/$(5)_broken.odb $(4) timeout $(CHECK_TIMEOUT) \
	  openroad -no_splash -threads $(CHECK_THREADS) -exit flow/checks/$(1) \
	  > $(OWN_CHECKS)/$(5)_break.log 2>&1 || { cat $(OWN_CHECKS)/$(5)_break.log; exit 1; }
	grep '^break' $(OWN_CHECKS)/$(5)_break.log
	if $(call own_check,$(2),$(OWN_CHECKS)/$(5)_broken.odb,$(4),$(5)_broken); then \
	  echo "$(2) passed a faulty copy"; exit 1; \
	fi
	for figure in $(6); do \
	  grep -q -E "^RESULT +[^ ]+ +$$figure +.* FAIL$$" $(OWN_CHECKS)/$(5)_broken.log || \
	    { echo "$(2) did not fail on $$figure"; exit 1; }; \
	done
	rm -f $(OWN_CHECKS)/$(5)_broken.odb
	echo "$(2) failed on the faulty copy, as it must"
endef

.PHONY: check-utilization-lane check-utilization-lane-fails check-utilization-top \
        check-vt-lane check-vt-lane-fails check-vt-top check-vt-top-fails \
        check-spares-lane check-spares-lane-fails check-spares-top check-spares-top-fails \
        check-scan-paths-lane check-scan-paths-lane-fails check-scan-paths-top check-scan-paths-top-fails \
        check-targets-lane check-targets-top check-ir-top check-ir-top-fails

# ---- Utilization -------------------------------------------------------------

check-utilization-lane:
	$(call own_check,utilization.tcl,$(LANE_CHECK_ODB),$(LANE_UTILIZATION),utilization_lane)

# One faulty copy over the target and one under it
check-utilization-lane-fails:
	$(call own_check_fails,break_utilization.tcl,utilization.tcl,$(LANE_CHECK_ODB),$(LANE_UTILIZATION) BREAK_SIDE=over,utilization_lane_over,utilization)
	$(call own_check_fails,break_utilization.tcl,utilization.tcl,$(LANE_CHECK_ODB),$(LANE_UTILIZATION) BREAK_SIDE=under,utilization_lane_under,utilization)

# The top has no utilization target, so its figures are only reported.
check-utilization-top:
	$(call own_check,utilization.tcl,$(TOP_CHECK_ODB),$(TOP_UTILIZATION),utilization_top)

# ---- Vt share ----------------------------------------------------------------

check-vt-lane:
	$(call own_check,vt_share.tcl,$(LANE_CHECK_ODB),$(VT_LIMIT),vt_lane)

check-vt-lane-fails:
	$(call own_check_fails,break_vt.tcl,vt_share.tcl,$(LANE_CHECK_ODB),$(VT_LIMIT),vt_lane,SLVT.share)

check-vt-top:
	$(call own_check,vt_share.tcl,$(TOP_CHECK_ODB),$(VT_LIMIT),vt_top)

check-vt-top-fails:
	$(call own_check_fails,break_vt.tcl,vt_share.tcl,$(TOP_CHECK_ODB),$(VT_LIMIT),vt_top,SLVT.share)

# ---- Spares ------------------------------------------------------------------

LANE_SPARES = $(call spare_limits,$(LANE_CHECK_ODB))
TOP_SPARES  = $(call spare_limits,$(TOP_CHECK_ODB))

# The faulty copy breaks the area, the XOR2 reach, a clock pin and a chain.
SPARE_FIGURES      = spare.share.of.cell.area reach.to.spare.XOR2 spare.flops.off.scan.chains
LANE_SPARE_FIGURES = $(SPARE_FIGURES) $(call clock_figure,$(LANE_CHECK_ODB))
TOP_SPARE_FIGURES  = $(SPARE_FIGURES) $(call clock_figure,$(TOP_CHECK_ODB))

check-spares-lane:
	$(call own_check,spares_check.tcl,$(LANE_CHECK_ODB),$(LANE_SPARES),spares_lane)

check-spares-lane-fails:
	$(call own_check_fails,break_spares.tcl,spares_check.tcl,$(LANE_CHECK_ODB),$(LANE_SPARES),spares_lane,$(LANE_SPARE_FIGURES))

check-spares-top:
	$(call own_check,spares_check.tcl,$(TOP_CHECK_ODB),$(TOP_SPARES),spares_top)

check-spares-top-fails:
	$(call own_check_fails,break_spares.tcl,spares_check.tcl,$(TOP_CHECK_ODB),$(TOP_SPARES),spares_top,$(TOP_SPARE_FIGURES))

# ---- Scan paths --------------------------------------------------------------

# Mode func holds scan_en low and takes the scan ports out of timing. This
# shows that the scan inputs reach nothing but scan data pins, that each scan
# output ends a chain, and that scan_en reaches every scan flop.
check-scan-paths-lane:
	$(call own_check,scan_paths.tcl,$(LANE_CHECK_ODB),,scan_paths_lane)

check-scan-paths-lane-fails:
	$(call own_check_fails,break_scan_paths.tcl,scan_paths.tcl,$(LANE_CHECK_ODB),,scan_paths_lane,other.ends.of.scan.inputs scan.outputs.behind.logic)

check-scan-paths-top:
	$(call own_check,scan_paths.tcl,$(TOP_CHECK_ODB),,scan_paths_top)

check-scan-paths-top-fails:
	$(call own_check_fails,break_scan_paths.tcl,scan_paths.tcl,$(TOP_CHECK_ODB),,scan_paths_top,other.ends.of.scan.inputs scan.outputs.behind.logic)

# ---- All figures of a level --------------------------------------------------

check-targets-lane: check-utilization-lane check-vt-lane check-spares-lane check-scan-paths-lane

check-targets-top: check-utilization-top check-vt-top check-spares-top check-scan-paths-top

# ---- Static drop of the top --------------------------------------------------

# Sign-off's analysis puts each lane's current at the centres of its supply
# pin shapes. This one spreads it along the lane's straps, with the top's
# cells at the sign-off run's power and the pads of the supply table as the
# only sources. Both rails run side by side.
IR_TOP_WORK = $(OWN_CHECKS)/ir_top
IR_TOP_ARGS = IR_LANE_LEF=$(LANE_RESULTS)/wde_lane.lef \
  IR_POWER=build/signoff/wde_top/power/instances.tsv \
  IR_LANE_REPORT=build/signoff/wde_lane/report.json \
  IR_LIMIT=2.5 IR_SEGMENT=2.7
IR_TIMEOUT  = 1200

# $(1) work folder, $(2) supply table, $(3) net
ir_spread = env IR_WORK=$(1) IR_SUPPLY=$(2) IR_NET=$(3) $(IR_TOP_ARGS) timeout $(IR_TIMEOUT) \
  openroad -no_splash -threads $(CHECK_THREADS) -exit flow/checks/ir_spread.tcl > $(1)/$(3).log 2>&1

ir_export = mkdir -p $(1) && test -f $(TOP_CHECK_ODB) && \
  env CHECK_ODB=$(TOP_CHECK_ODB) IR_WORK=$(1) timeout $(CHECK_TIMEOUT) \
  openroad -no_splash -exit flow/checks/ir_export.tcl > $(1)/export.log 2>&1

check-ir-top:
	@$(call ir_export,$(IR_TOP_WORK)) || { echo "no layout of $(TOP_CHECK_ODB)"; exit 1; }
	@status=0; \
	  ( $(call ir_spread,$(IR_TOP_WORK),signoff/wde_top_supply.toml,VDD) ) & vdd=$$!; \
	  ( $(call ir_spread,$(IR_TOP_WORK),signoff/wde_top_supply.toml,VSS) ) & vss=$$!; \
	  wait $$vdd || status=1; wait $$vss || status=1; \
	  grep -h '^RESULT\|^ir_spread' $(IR_TOP_WORK)/VDD.log $(IR_TOP_WORK)/VSS.log; \
	  n=$$(grep -c '^RESULT.* PASS$$' $(IR_TOP_WORK)/VDD.log $(IR_TOP_WORK)/VSS.log | awk -F: '{s+=$$2} END{print s}'); \
	  test $$status -eq 0 -a "$$n" -eq 2

# A supply table that keeps only the first pad of each rail must fail VDD.
check-ir-top-fails:
	@$(call ir_export,$(IR_TOP_WORK)_broken) || { echo "no layout of $(TOP_CHECK_ODB)"; exit 1; }
	@awk '/^sources\./ { print; kept = 0; next } /^ *\["M/ { if (kept++ < 5) print; next } { print }' \
	  signoff/wde_top_supply.toml > $(IR_TOP_WORK)_broken/one_pad.toml
	@if $(call ir_spread,$(IR_TOP_WORK)_broken,$(IR_TOP_WORK)_broken/one_pad.toml,VDD); then \
	  echo "ir_spread passed a supply table of one pad"; exit 1; fi; \
	  grep -h '^RESULT' $(IR_TOP_WORK)_broken/VDD.log; \
	  grep -q '^RESULT.*[0-9] %.* FAIL$$' $(IR_TOP_WORK)_broken/VDD.log || \
	    { echo "ir_spread stopped on the table of one pad for another cause"; exit 1; }; \
	  echo "ir_spread failed on a supply table of one pad, as it must"
