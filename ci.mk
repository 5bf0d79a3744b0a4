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
	step signoff_lane_function signoff run signoff/wde_lane.toml --only lock,design,bench,mutants \
	  --out $(CI_OUT)/signoff_lane_function -j $(CI_CORES); \
	step signoff_top_function signoff run signoff/wde_top.toml --only lock,design,bench,mutants \
	  --out $(CI_OUT)/signoff_top_function -j $(CI_CORES)

# ---- Lane flow through global placement, checks and early sign-off -----------

ci-flow:
	@$(CI_STEP); \
	step lane_gpl          $(MAKE) --no-print-directory ci-lane-gpl NUM_CORES=$(CI_CORES); \
	step lane_check        $(MAKE) --no-print-directory ci-check-lane NUM_CORES=$(CI_CORES); \
	step lane_check_fails  $(MAKE) --no-print-directory ci-check-lane-fails NUM_CORES=$(CI_CORES); \
	step lane_gate_fails   $(MAKE) --no-print-directory ci-gate-fails NUM_CORES=$(CI_CORES); \
	step lane_early        signoff run signoff/wde_lane.toml --early $(CI_LANE_GPL) \
	  --out $(CI_OUT)/signoff_lane_early -j $(CI_CORES); \
	step top_synth         $(MAKE) --no-print-directory ci-top-synth NUM_CORES=$(CI_CORES); \
	step top_early         signoff run signoff/wde_top.toml --early $(CI_TOP_SYNTH) \
	  --out $(CI_OUT)/signoff_top_early -j $(CI_CORES)
