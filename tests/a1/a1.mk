# ==============================================================================
# a1.mk
# Stepping A1 testbench runs and their failing twins
# ==============================================================================

# The patched RTL lies in build/a1 (eco/eco.mk), which a1-rtl empties first,
# so the bench and its builds stay in folders of their own.
A1_TB_DIR     = build/a1_tb
A1_BENCH_DIR  = build/a1_bench
A1_FAULTS_DIR = build/a1_faults

# The runs of designs/wde_top_a1.json, then those that its limit of twelve
# runs leaves out. Cases whose results do not change in A1 keep their A0
# folders.
A1_RUNS = '+test=workload' \
          '+test=order +seed=3' \
          '+test=a1_config +seed=4' \
          '+test=a1_jobs +seed=5' \
          '+test=reset +seed=6' \
          '+test=reset_random +seed=7 +verilator+rand+reset+2 +verilator+seed+99' \
          '+test=a1_random +seed=8 +dma=late' \
          '+test=a1_limits +seed=10' \
          '+test=a1_credit +seed=11' \
          '+test=a1_flag +seed=12' \
          '+test=late_padding' \
          '+test=sustained +dma=late'
A1_MORE_RUNS = '+test=smoke' \
               '+test=a1_random +seed=9' \
               '+test=sustained'

.PHONY: a1-tb a1-bench a1-bench-fails

# ---- Patched testbench -------------------------------------------------------

a1-tb:
	rm -rf $(A1_TB_DIR)
	mkdir -p $(A1_TB_DIR)/tb
	cp tb/wde_tb.sv $(A1_TB_DIR)/tb/
	patch -p1 -s --fuzz=0 -d $(A1_TB_DIR) < eco/wde_tb.patch

# $(1) RTL folder, $(2) output folder
a1_build = rm -rf $(2) && mkdir -p $(2) && \
  verilator --binary --timing -j 3 -Wno-fatal --top-module wde_tb -Mdir $(2)/obj \
    $(1)/wde_pkg.sv $$(ls $(1)/wde_*.sv | grep -v wde_pkg.sv) \
    tb/models/*.sv $(A1_TB_DIR)/tb/wde_tb.sv > $(2)/build.log 2>&1

# $(1) bench folder, $(2) runs. Every run goes ahead even when an earlier
# one failed, and the summary counts them. Verilator prints its own report
# after the bench's last line.
define a1_run
	@passed=0; failed=0; \
	for run in $(2); do \
	  log=$(1)/$$(echo "$$run" | tr -c 'a-z0-9_\n' '_').log; \
	  start=$$(date +%s%N); \
	  $(1)/obj/Vwde_tb $$run +period_ns=1.111 > $$log 2>&1; \
	  tenths=$$((($$(date +%s%N) - start) / 100000000)); \
	  if grep -q '^BENCH PASS$$' $$log && ! grep -q -E '^BENCH FAIL|%Error|Assertion failed' $$log; then \
	    passed=$$((passed + 1)); \
	    printf 'PASS  %-72s %3d.%d s  %s\n' "$$run" $$((tenths / 10)) $$((tenths % 10)) "$$(grep '^cycles' $$log)"; \
	  else \
	    failed=$$((failed + 1)); \
	    printf 'FAIL  %-72s %3d.%d s  (log in %s)\n' "$$run" $$((tenths / 10)) $$((tenths % 10)) $$log; \
	    grep -E '^ERROR' $$log | head -n 5; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0
endef

# ---- A1 bench on the patched RTL ---------------------------------------------

a1-bench: a1-rtl a1-tb
	$(call a1_build,build/a1/rtl,$(A1_BENCH_DIR))
	$(call a1_run,$(A1_BENCH_DIR),$(A1_RUNS) $(A1_MORE_RUNS))

# ---- Failing twins -----------------------------------------------------------

# The A1 runs must fail on the A0 RTL, which keeps no credit in reserve and
# ties status bit 3 low, and on the patched RTL with each fault of
# tests/a1/faults. Each entry is bench folder, run and a line the failure
# must print.
A1_EXPECTED_FAILS = \
  'a0|+test=a1_credit +seed=11|lane 0 probe: beat 7 taken' \
  'a0|+test=a1_flag +seed=12|status word 0: got 01210111, expected 01290119' \
  'a0|+test=a1_jobs +seed=5|status word 0: got 034104e1, expected 034104e9' \
  'a0|+test=a1_limits +seed=10|status word 0: got 03150305, expected 031d030d' \
  'lane_threshold|+test=a1_credit +seed=11|lane 5 probe: beat 7 taken' \
  'flag_on_step|+test=a1_flag +seed=12|status word' \
  'flag_stop_clears|+test=a1_flag +seed=12|invalid-code flag cleared without a reset' \
  'flag_decoder_missing|+test=a1_flag +seed=12|status word'

A1_FAULTS = lane_threshold flag_on_step flag_stop_clears flag_decoder_missing

a1-bench-fails: a1-rtl a1-tb
	$(call a1_build,rtl,$(A1_FAULTS_DIR)/a0)
	for fault in $(A1_FAULTS); do \
	  rm -rf $(A1_FAULTS_DIR)/$$fault && mkdir -p $(A1_FAULTS_DIR)/$$fault && \
	  cp -r build/a1/rtl $(A1_FAULTS_DIR)/$$fault/rtl && \
	  patch -p1 -s --fuzz=0 -d $(A1_FAULTS_DIR)/$$fault < tests/a1/faults/$$fault.patch && \
	  $(call a1_build,$(A1_FAULTS_DIR)/$$fault/rtl,$(A1_FAULTS_DIR)/$$fault/bench) || exit 1; \
	done
	@caught=0; missed=0; \
	for entry in $(A1_EXPECTED_FAILS); do \
	  name=$${entry%%|*}; rest=$${entry#*|}; run=$${rest%%|*}; says=$${rest#*|}; \
	  bench=$(A1_FAULTS_DIR)/$$name; [ $$name = a0 ] || bench=$$bench/bench; \
	  log=$$bench/$$(echo "$$run" | tr -c 'a-z0-9_\n' '_').log; \
	  $$bench/obj/Vwde_tb $$run +period_ns=1.111 > $$log 2>&1; \
	  if grep -q '^BENCH FAIL' $$log && grep -q -F "$$says" $$log; then \
	    caught=$$((caught + 1)); printf 'PASS  %-21s %-26s failed with: %s\n' $$name "$$run" "$$says"; \
	  else \
	    missed=$$((missed + 1)); printf 'FAIL  %-21s %-26s did not fail with: %s (log in %s)\n' $$name "$$run" "$$says" $$log; \
	  fi; \
	done; \
	echo "$$caught caught, $$missed missed"; test $$missed -eq 0
