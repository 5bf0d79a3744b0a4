# ==============================================================================
# ci.mk
# The test command of every landing
# ==============================================================================

CI_OUT   = build/ci
CI_CORES = 4

# Each step runs even when an earlier one failed, and the summary line
# counts the steps. A step that cannot run fails. The function and flow
# halves run side by side on four cores each.
CI_STEP = step() { name=$$1; shift; \
  if "$$@" > $(CI_OUT)/$$name.log 2>&1; then echo "PASS  $$name"; echo pass >> $(CI_OUT)/steps.txt; \
  else echo "FAIL  $$name (log in $(CI_OUT)/$$name.log)"; tail -n 20 $(CI_OUT)/$$name.log; echo fail >> $(CI_OUT)/steps.txt; fi; }

.PHONY: ci ci-function ci-flow ci-cases

ci:
	@rm -rf $(CI_OUT) && mkdir -p $(CI_OUT)
	@$(MAKE) --no-print-directory -j 2 ci-function ci-flow
	@passed=$$(grep -c pass $(CI_OUT)/steps.txt || true); failed=$$(grep -c fail $(CI_OUT)/steps.txt || true); \
	  echo "$$passed passed, $$failed failed"; test "$$failed" -eq 0

# ---- Model, cases, bench and mutants -----------------------------------------

ci-cases:
	rm -rf $(CI_OUT)/cases
	python3 -m model.cases --out $(CI_OUT)/cases
	diff -r -x README.rst $(CI_OUT)/cases tests/cases

ci-function:
	@$(CI_STEP); \
	step model       python3 -m model.selftest; \
	step model_fails sh -c '! python3 -m model.selftest --inject'; \
	step cases       $(MAKE) --no-print-directory ci-cases; \
	step fourstate   $(MAKE) --no-print-directory fourstate; \
	step fourstate_fails $(MAKE) --no-print-directory fourstate-fails; \
	step signoff_lane_function signoff run signoff/wde_lane.toml --only lock,design,bench,mutants \
	  --out $(CI_OUT)/signoff_lane_function -j $(CI_CORES); \
	step signoff_top_function signoff run signoff/wde_top.toml --only lock,design,bench,mutants \
	  --out $(CI_OUT)/signoff_top_function -j $(CI_CORES)

# ---- Lane flow through global placement, checks and early sign-off -----------

CI_SCAN = SCAN_ODB=$(CI_LANE_GPL) SCAN_REPORT=build/flow_lane/reports/asap7/wde_lane/ci/scan_chains.txt

ci-flow:
	@$(CI_STEP); \
	step lane_gpl          $(MAKE) --no-print-directory ci-lane-gpl NUM_CORES=$(CI_CORES); \
	step lane_check        $(MAKE) --no-print-directory ci-check-lane NUM_CORES=$(CI_CORES); \
	step lane_check_fails  $(MAKE) --no-print-directory ci-check-lane-fails NUM_CORES=$(CI_CORES); \
	step lane_gate_fails   $(MAKE) --no-print-directory ci-gate-fails NUM_CORES=$(CI_CORES); \
	step lane_scan         $(MAKE) --no-print-directory scan-lane $(CI_SCAN); \
	step lane_scan_fails   $(MAKE) --no-print-directory scan-lane-fails $(CI_SCAN); \
	step lane_early        signoff run signoff/wde_lane.toml --early $(CI_LANE_GPL) \
	  --out $(CI_OUT)/signoff_lane_early -j $(CI_CORES); \
	step top_synth         $(MAKE) --no-print-directory ci-top-synth NUM_CORES=$(CI_CORES); \
	step top_early         signoff run signoff/wde_top.toml --early $(CI_TOP_SYNTH) -D lane_views=$(CI_LANE_VIEWS) \
	  --out $(CI_OUT)/signoff_top_early -j $(CI_CORES)

# ---- Top synthesis for the early sign-off ------------------------------------

# The top is synthesized against views of the lane's CI placement, so that
# the early run reads the top's netlist with the lane's pins and arcs.
CI_LANE_VIEWS = $(CI_LANE_RESULTS)
CI_TOP        = $(ORFS) DESIGN_CONFIG=flow/wde_top/config.mk WORK_HOME=build/flow_top FLOW_VARIANT=ci \
                LANE_VIEWS=$(CI_LANE_VIEWS)
CI_TOP_SYNTH  = build/flow_top/results/asap7/wde_top/ci/1_2_yosys.v

.PHONY: ci-lane-views ci-top-synth

ci-lane-views: $(CI_LANE_GPL)
	for corner in slow fast typ; do \
	  $(CI_LANE) RUN_SCRIPT=flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    ABSTRACT_CORNER=$$corner ABSTRACT_ODB=$(CI_LANE_GPL) ABSTRACT_SPEF= ABSTRACT_TREE=0 \
	    ABSTRACT_SDC=constraints/wde_lane_abstract.sdc ABSTRACT_DIR=$(CI_LANE_VIEWS) run || exit 1; \
	done

ci-top-synth: ci-lane-views
	$(CI_TOP) DONT_USE_CELLS="$(SYNTH_DONT_USE)" clean_synth
	$(CI_TOP) -j1 DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth
