# ==============================================================================
# top_scan.mk
# Scan shift simulation through every chain of the top
# ==============================================================================

SCAN_TOP_BUILD       ?= build/scan_top
SCAN_TOP_ODB         ?= build/flow_top/results/asap7/wde_top/base/3_place.odb
SCAN_TOP_REPORT      ?= build/flow_top/reports/asap7/wde_top/base/scan_chains.txt
SCAN_TOP_LANE_ODB    ?= build/flow_lane/results/asap7/wde_lane/base/3_place.odb
SCAN_TOP_LANE_REPORT ?= build/flow_lane/reports/asap7/wde_lane/base/scan_chains.txt
SCAN_TOP_TIMEOUT     ?= 900
SCAN_TOP_MODELS       = $(SCAN_TOP_BUILD)/cells.v tests/scan/scan_models.sv \
                        tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv

# scan_top_netlist(database or netlist, name)
define scan_top_netlist
	case $(1) in \
	  *.v) cp $(1) $(SCAN_TOP_BUILD)/$(2)_written.v ;; \
	  *)   SCAN_ODB=$(1) SCAN_NETLIST=$(SCAN_TOP_BUILD)/$(2)_written.v \
	         openroad -no_splash -exit tests/scan/logic_netlist.tcl > $(SCAN_TOP_BUILD)/$(2)_netlist.log 2>&1 ;; \
	esac
	python3 tests/scan/instance_names.py $(SCAN_TOP_BUILD)/$(2)_written.v $(SCAN_TOP_BUILD)/$(2).v
endef

# scan_top_run(netlists, name)
define scan_top_run
	timeout $(SCAN_TOP_TIMEOUT) iverilog -g2012 -o $(SCAN_TOP_BUILD)/$(2) -s wde_top_scan_tb \
	  $(SCAN_TOP_MODELS) $(1) tests/scan/wde_top_scan_tb.sv > $(SCAN_TOP_BUILD)/$(2).build.log 2>&1
	timeout $(SCAN_TOP_TIMEOUT) vvp -n $(SCAN_TOP_BUILD)/$(2) +lengths=$(SCAN_TOP_BUILD)/lengths.hex > $(SCAN_TOP_BUILD)/$(2).log
	tail -n 2 $(SCAN_TOP_BUILD)/$(2).log
endef

.PHONY: scan-top scan-top-fails scan-top-inputs

# Top chains take pins 0 to 23, and chain k of lane j takes pin 24 + 17j + k.
scan-top-inputs: $(SCAN_TOP_ODB) $(SCAN_TOP_LANE_ODB) $(SCAN_TOP_REPORT) $(SCAN_TOP_LANE_REPORT)
	mkdir -p $(SCAN_TOP_BUILD)
	$(call scan_top_netlist,$(SCAN_TOP_ODB),top)
	$(call scan_top_netlist,$(SCAN_TOP_LANE_ODB),lane)
	awk '{ count[$$1]++ } END { for (k = 0; k < 24; k++) printf "%x\n", count[k] }' $(SCAN_TOP_REPORT) \
	  > $(SCAN_TOP_BUILD)/lengths.hex
	for lane in 0 1 2 3 4 5 6 7; do \
	  awk '{ count[$$1]++ } END { for (k = 0; k < 17; k++) printf "%x\n", count[k] }' $(SCAN_TOP_LANE_REPORT) \
	    || exit 1; \
	done >> $(SCAN_TOP_BUILD)/lengths.hex
	python3 tests/scan/cell_models.py $(SCAN_TOP_BUILD)/cells.v

scan-top: scan-top-inputs
	$(call scan_top_run,$(SCAN_TOP_BUILD)/lane.v $(SCAN_TOP_BUILD)/top.v,sim)
	grep -q '^SCAN PASS' $(SCAN_TOP_BUILD)/sim.log

# Top chain 5 is cut, and chain 5 of u_lane_3 alone in a renamed copy of the
# lane, so exactly pins 5 and 80 must fail.
scan-top-fails: scan-top-inputs
	python3 tests/scan/break_chain.py $(SCAN_TOP_BUILD)/top.v $(SCAN_TOP_REPORT) $(SCAN_TOP_BUILD)/top_cut.v
	python3 tests/scan/break_chain.py $(SCAN_TOP_BUILD)/lane.v $(SCAN_TOP_LANE_REPORT) $(SCAN_TOP_BUILD)/lane_cut.v
	sed -i 's/^module wde_lane (/module wde_lane_cut (/' $(SCAN_TOP_BUILD)/lane_cut.v
	sed -i 's/^ wde_lane u_lane_3 (/ wde_lane_cut u_lane_3 (/' $(SCAN_TOP_BUILD)/top_cut.v
	$(call scan_top_run,$(SCAN_TOP_BUILD)/lane.v $(SCAN_TOP_BUILD)/lane_cut.v $(SCAN_TOP_BUILD)/top_cut.v,broken_sim)
	grep -q '^SCAN FAIL: 2 chains wrong' $(SCAN_TOP_BUILD)/broken_sim.log
	grep -q '^chain 5:' $(SCAN_TOP_BUILD)/broken_sim.log
	grep -q '^chain 80:' $(SCAN_TOP_BUILD)/broken_sim.log
