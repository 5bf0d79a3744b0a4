# ==============================================================================
# eco.mk
# Stepping A1 checks: GDS XOR
# ==============================================================================

ECO_OUT         = build/eco
ECO_THREADS     = 2
ECO_TIMEOUT     = 1800
LANE_A1_RESULTS = build/flow_lane/results/asap7/wde_lane/a1
TOP_A1_RESULTS  = build/flow_top/results/asap7/wde_top/a1

.PHONY: xor-lane xor-top xor-lane-fails

# ---- GDS XOR -----------------------------------------------------------------

# XOR_A0 and XOR_A1 name other files, for example a copy under build/.
XOR_LANE_A0 = $(or $(XOR_A0),$(LANE_RESULTS)/6_final.gds)
XOR_LANE_A1 = $(or $(XOR_A1),$(LANE_A1_RESULTS)/6_final.gds)
XOR_TOP_A0  = $(or $(XOR_A0),build/flow_top/results/asap7/wde_top/base/6_final.gds)
XOR_TOP_A1  = $(or $(XOR_A1),$(TOP_A1_RESULTS)/6_final.gds)

# $(1) A0 GDS, $(2) A1 GDS, $(3) report
gds_xor = mkdir -p $(ECO_OUT) && timeout $(ECO_TIMEOUT) $(PYTHON_EXE) flow/eco/gds_xor.py --a $(1) --b $(2) \
  --platform $(FLOW_HOME)/platforms/asap7 --flow-home $(FLOW_HOME) --report $(3) --threads $(ECO_THREADS)

xor-lane:
	$(call gds_xor,$(XOR_LANE_A0),$(XOR_LANE_A1),$(ECO_OUT)/xor_lane.txt)

xor-top:
	$(call gds_xor,$(XOR_TOP_A0),$(XOR_TOP_A1),$(ECO_OUT)/xor_top.txt)

# Copies of A0 with one M1 polygon and one gate polygon moved, and a missing
# file, must each fail, and the report must name the frozen layer.
# $(1) layer, $(2) shift in um, $(3) name
define xor_must_fail
	$(PYTHON_EXE) flow/eco/break_gds.py --gds $(XOR_LANE_A0) --out $(ECO_OUT)/xor_broken_$(3).gds \
	  --layer $(1) --shift-um $(2)
	if $(call gds_xor,$(XOR_LANE_A0),$(ECO_OUT)/xor_broken_$(3).gds,$(ECO_OUT)/xor_broken_$(3).txt) > /dev/null; then \
	  echo "gds_xor passed a moved $(1) polygon"; exit 1; \
	fi
	grep -q "^FAIL $(1) " $(ECO_OUT)/xor_broken_$(3).txt || { echo "gds_xor did not name $(1)"; exit 1; }
	grep "^FAIL" $(ECO_OUT)/xor_broken_$(3).txt
	rm -f $(ECO_OUT)/xor_broken_$(3).gds
endef

xor-lane-fails:
	mkdir -p $(ECO_OUT)
	$(call xor_must_fail,19/0,0.036,m1)
	$(call xor_must_fail,7/0,0.054,gate)
	if $(call gds_xor,$(XOR_LANE_A0),$(ECO_OUT)/no_such.gds,$(ECO_OUT)/xor_broken_missing.txt) > /dev/null; then \
	  echo "gds_xor passed a missing file"; exit 1; \
	fi
	grep "^FAIL" $(ECO_OUT)/xor_broken_missing.txt
	echo "gds_xor failed on every faulty copy, as it must"
