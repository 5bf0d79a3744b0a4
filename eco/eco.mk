# ==============================================================================
# eco.mk
# Stepping A1 RTL from the frozen RTL and its patches
# ==============================================================================

A1_DIR     = build/a1
A1_BROKEN  = build/a1_broken
A1_PATCHES = eco/a1_change1_ready.patch eco/a1_change2_invalid_flag.patch
A1_LIBS    = $(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: a1-rtl a1-rtl-fails a1-lint a1-lint-fails a1-gates a1-gates-fails

# $(1) folder that receives the copy as $(1)/rtl
define a1_copy
	rm -rf $(1)
	mkdir -p $(1)
	cp -r rtl $(1)/rtl
endef

# ---- Patched copy ------------------------------------------------------------

# designs/wde_lane_a1.json and designs/wde_top_a1.json name the files of
# this copy.
a1-rtl:
	$(call a1_copy,$(A1_DIR))
	sh eco/apply_patches.sh $(A1_DIR) $(A1_PATCHES)

# The patches must fail on a frozen file with a changed context line, and on
# one whose lines have moved.
a1-rtl-fails:
	$(call a1_copy,$(A1_BROKEN))
	sed -i 's/one_or_more\[7:0\];/one_or_more[7:0] ;/' $(A1_BROKEN)/rtl/wde_ready.sv
	if sh eco/apply_patches.sh $(A1_BROKEN) $(A1_PATCHES); then \
	  echo "a patch applied over a changed context line"; exit 1; \
	else \
	  echo "the patches failed on a changed context line, as they must"; \
	fi
	$(call a1_copy,$(A1_BROKEN))
	sed -i '6i\\' $(A1_BROKEN)/rtl/wde_status.sv
	if sh eco/apply_patches.sh $(A1_BROKEN) $(A1_PATCHES); then \
	  echo "a patch applied at an offset"; exit 1; \
	else \
	  echo "the patches failed at an offset, as they must"; \
	fi

# ---- Lint and elaboration ----------------------------------------------------

# Verilator's default lint, no warning of -Wall beyond the frozen RTL's, and
# elaboration in yosys, for the lane and the top.
a1-lint: a1-rtl
	sh eco/lint.sh rtl $(A1_DIR)/rtl $(A1_DIR)/lint

# The lint must fail on a copy whose flag input is left unread, and on one
# with an undeclared name.
a1-lint-fails:
	$(call a1_copy,$(A1_BROKEN))
	sh eco/apply_patches.sh $(A1_BROKEN) $(A1_PATCHES)
	sed -i 's/(|invalid_code)/(1'"'"'b0)/' $(A1_BROKEN)/rtl/wde_lane.sv
	if sh eco/lint.sh rtl $(A1_BROKEN)/rtl $(A1_BROKEN)/lint; then \
	  echo "lint passed an unread flag input"; exit 1; \
	else \
	  echo "lint failed on the unread flag input, as it must"; \
	fi
	$(call a1_copy,$(A1_BROKEN))
	sh eco/apply_patches.sh $(A1_BROKEN) $(A1_PATCHES)
	sed -i 's/invalid_flag <= 1'"'"'b1;/invalid_flags <= 1'"'"'b1;/' $(A1_BROKEN)/rtl/wde_status.sv
	if sh eco/lint.sh rtl $(A1_BROKEN)/rtl $(A1_BROKEN)/lint; then \
	  echo "lint passed an undeclared name"; exit 1; \
	else \
	  echo "lint failed on the undeclared name, as it must"; \
	fi

# ---- Gate estimate -----------------------------------------------------------

# Each change synthesized alone, A0 against A1, in three mappings. The check
# fails over 30 cells or where change 1 adds a flop or change 2 adds other
# than one.
a1-gates: a1-rtl
	rm -rf $(A1_DIR)/gates
	GATES_LIB_DIR=$(A1_LIBS) python3 eco/gate_estimate.py --a0 rtl --a1 $(A1_DIR)/rtl \
	  --work $(A1_DIR)/gates --script eco/gate_count.tcl --report $(A1_DIR)/gates/report.txt

# The check must fail on a flag that takes the parity of 42 decoder bits.
a1-gates-fails:
	$(call a1_copy,$(A1_BROKEN))
	sh eco/apply_patches.sh $(A1_BROKEN) $(A1_PATCHES)
	sed -i 's/assign invalid_code = take_late & no_match_late;/assign invalid_code = ^{take_late, no_match_late, window_late, length_late, index};/' \
	  $(A1_BROKEN)/rtl/wde_decoder.sv
	if GATES_LIB_DIR=$(A1_LIBS) python3 eco/gate_estimate.py --a0 rtl --a1 $(A1_BROKEN)/rtl \
	  --work $(A1_BROKEN)/gates --script eco/gate_count.tcl --report $(A1_BROKEN)/gates/report.txt; then \
	  echo "the gate check passed a change of more than 30 cells"; exit 1; \
	else \
	  echo "the gate check failed on the larger change, as it must"; \
	fi
