# ==============================================================================
# fourstate.mk
# Four-state reset simulation in Icarus
# ==============================================================================

FOURSTATE_BUILD = build/fourstate
FOURSTATE_RTL   = rtl/wde_pkg.sv $(filter-out rtl/wde_pkg.sv,$(wildcard rtl/wde_*.sv))

# fourstate_run(rtl files, name)
define fourstate_run
	mkdir -p $(FOURSTATE_BUILD)
	iverilog -g2012 -o $(FOURSTATE_BUILD)/$(2) -s wde_fourstate_tb $(1) tb/models/*.sv \
	  tests/fourstate/wde_fourstate_tb.sv > $(FOURSTATE_BUILD)/$(2).build.log 2>&1
	vvp -n $(FOURSTATE_BUILD)/$(2) > $(FOURSTATE_BUILD)/$(2).log
	tail -n 3 $(FOURSTATE_BUILD)/$(2).log
endef

.PHONY: fourstate fourstate-fails

fourstate:
	$(call fourstate_run,$(FOURSTATE_RTL),sim)
	grep -q '^FOURSTATE PASS' $(FOURSTATE_BUILD)/sim.log

# A copy whose east valid register never resets must fail the check.
fourstate-fails:
	rm -rf $(FOURSTATE_BUILD)/broken && mkdir -p $(FOURSTATE_BUILD)/broken
	cp rtl/*.sv $(FOURSTATE_BUILD)/broken/
	sed -i 's/east_valid <= load;/east_valid <= east_valid;/' $(FOURSTATE_BUILD)/broken/wde_east_register.sv
	! cmp -s rtl/wde_east_register.sv $(FOURSTATE_BUILD)/broken/wde_east_register.sv
	$(call fourstate_run,$(FOURSTATE_BUILD)/broken/wde_pkg.sv $$(ls $(FOURSTATE_BUILD)/broken/wde_*.sv | grep -v wde_pkg),broken_sim)
	grep -q '^FOURSTATE FAIL' $(FOURSTATE_BUILD)/broken_sim.log
