# ==============================================================================
# scan.mk
# Scan shift simulation through every chain of the placed lane
# ==============================================================================

SCAN_BUILD   = build/scan
SCAN_REPORT ?= build/flow_lane/reports/asap7/wde_lane/base/scan_chains.txt
SCAN_ODB    ?= $(LANE_RESULTS)/3_place.odb
SCAN_MODELS  = $(SCAN_BUILD)/cells.v tests/scan/scan_models.sv tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv

# scan_run(netlist, name)
define scan_run
	iverilog -g2012 -o $(SCAN_BUILD)/$(2) -s wde_scan_tb $(SCAN_MODELS) $(1) tests/scan/wde_scan_tb.sv \
	  > $(SCAN_BUILD)/$(2).build.log 2>&1
	vvp -n $(SCAN_BUILD)/$(2) > $(SCAN_BUILD)/$(2).log
	tail -n 2 $(SCAN_BUILD)/$(2).log
endef

.PHONY: scan-lane scan-lane-fails scan-lane-inputs

# The chain lengths come from the stitching report; the simulation shows
# that each chain shifts with exactly that length and its inversion.
scan-lane-inputs: $(SCAN_ODB)
	mkdir -p $(SCAN_BUILD)
	SCAN_ODB=$(SCAN_ODB) SCAN_NETLIST=$(SCAN_BUILD)/lane.v \
	  openroad -no_splash -exit tests/scan/logic_netlist.tcl > $(SCAN_BUILD)/netlist.log 2>&1
	awk '{ count[$$1]++ } END { for (k = 0; k < 17; k++) printf "%x\n", count[k] }' $(SCAN_REPORT) \
	  > $(SCAN_BUILD)/lengths.hex
	python3 tests/scan/cell_models.py $(SCAN_BUILD)/cells.v

scan-lane: scan-lane-inputs
	$(call scan_run,$(SCAN_BUILD)/lane.v,sim)
	grep -q '^SCAN PASS' $(SCAN_BUILD)/sim.log

# A copy with chain 5 cut must fail.
scan-lane-fails: scan-lane-inputs
	python3 tests/scan/break_chain.py $(SCAN_BUILD)/lane.v $(SCAN_REPORT) $(SCAN_BUILD)/lane_broken.v
	$(call scan_run,$(SCAN_BUILD)/lane_broken.v,broken_sim)
	grep -q '^SCAN FAIL' $(SCAN_BUILD)/broken_sim.log
