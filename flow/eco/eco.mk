# ==============================================================================
# eco.mk
# Stepping A1 checks: GDS XOR and gate count
# ==============================================================================

ECO_OUT         = build/eco
ECO_THREADS     = 2
ECO_TIMEOUT     = 1800
# A1_VARIANT names another variant, for a trial on another start.
A1_VARIANT      = a1
LANE_A1_RESULTS = build/flow_lane/results/asap7/wde_lane/$(A1_VARIANT)
TOP_A1_RESULTS  = build/flow_top/results/asap7/wde_top/a1

.PHONY: xor-lane xor-top xor-lane-fails xor-top-fails gate-count-lane gate-count-top gate-count-lane-fails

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
# file, must each fail, and the report must name the frozen layer and list
# the moved polygon. The top's copy moves an M1 polygon alone.
# $(1) A0 GDS, $(2) layer, $(3) shift in um, $(4) name
define xor_must_fail
	$(PYTHON_EXE) flow/eco/break_gds.py --gds $(1) --out $(ECO_OUT)/xor_broken_$(4).gds \
	  --layer $(2) --shift-um $(3)
	if $(call gds_xor,$(1),$(ECO_OUT)/xor_broken_$(4).gds,$(ECO_OUT)/xor_broken_$(4).txt) > /dev/null; then \
	  echo "gds_xor passed a moved $(2) polygon"; exit 1; \
	fi
	grep -q "^FAIL $(2) " $(ECO_OUT)/xor_broken_$(4).txt || { echo "gds_xor did not name $(2)"; exit 1; }
	grep -q "^ *$(2) *[AB] only " $(ECO_OUT)/xor_broken_$(4).txt || { echo "gds_xor did not list the $(2) polygon"; exit 1; }
	grep "^FAIL" $(ECO_OUT)/xor_broken_$(4).txt
	rm -f $(ECO_OUT)/xor_broken_$(4).gds
endef

xor-lane-fails:
	mkdir -p $(ECO_OUT)
	$(call xor_must_fail,$(XOR_LANE_A0),19/0,0.036,m1)
	$(call xor_must_fail,$(XOR_LANE_A0),7/0,0.054,gate)
	if $(call gds_xor,$(XOR_LANE_A0),$(ECO_OUT)/no_such.gds,$(ECO_OUT)/xor_broken_missing.txt) > /dev/null; then \
	  echo "gds_xor passed a missing file"; exit 1; \
	fi
	grep "^FAIL" $(ECO_OUT)/xor_broken_missing.txt
	echo "gds_xor failed on every faulty copy, as it must"

xor-top-fails:
	mkdir -p $(ECO_OUT)
	$(call xor_must_fail,$(XOR_TOP_A0),19/0,0.036,top_m1)
	echo "gds_xor failed on the top's faulty copy, as it must"

# ---- Gate count --------------------------------------------------------------

# Databases or the flow's netlists, both of one kind (GATE_A0, GATE_A1).
# Nets are matched by name, which an ECO on the database keeps.
GATE_LIMIT      = 30
GATE_LANE_A0    = $(or $(GATE_A0),$(LANE_RESULTS)/6_final.odb)
GATE_LANE_A1    = $(or $(GATE_A1),$(LANE_A1_RESULTS)/6_final.odb)
GATE_TOP_A0     = $(or $(GATE_A0),build/flow_top/results/asap7/wde_top/base/6_final.odb)
GATE_TOP_A1     = $(or $(GATE_A1),$(TOP_A1_RESULTS)/6_final.odb)

# $(1) level's flow command, $(2) database or netlist, $(3) dump name
netlist_dump = mkdir -p $(ECO_OUT)/dumps && rm -f $(ECO_OUT)/dumps/$(3).txt && timeout $(ECO_TIMEOUT) $(1) NUM_CORES=$(ECO_THREADS) \
  RUN_SCRIPT=flow/eco/netlist_dump.tcl RUN_LOG_NAME_STEM=dump_$(3) \
  DUMP_INPUT=$(abspath $(2)) DUMP_OUTPUT=$(abspath $(ECO_OUT)/dumps/$(3).txt) run > /dev/null && \
  test -s $(ECO_OUT)/dumps/$(3).txt

# $(1) A0 dump name, $(2) A1 dump name, $(3) report
gate_count = tclsh flow/eco/gate_count.tcl $(ECO_OUT)/dumps/$(1).txt $(ECO_OUT)/dumps/$(2).txt $(3) \
  $(GATE_LIMIT) 'spare_*'

gate-count-lane:
	$(call netlist_dump,$(LANE),$(GATE_LANE_A0),lane_a0)
	$(call netlist_dump,$(LANE),$(GATE_LANE_A1),lane_a1)
	$(call gate_count,lane_a0,lane_a1,$(ECO_OUT)/gate_count_lane.txt)

gate-count-top:
	$(call netlist_dump,$(TOP),$(GATE_TOP_A0),top_a0)
	$(call netlist_dump,$(TOP),$(GATE_TOP_A1),top_a1)
	$(call gate_count,top_a0,top_a1,$(ECO_OUT)/gate_count_top.txt)

# A0 against itself counts nothing. Copies with 31 spare gates connected, a
# moved cell and a swapped master must each fail with their reason, the
# first as a database and as a netlist.
# $(1) fault, $(2) text that the report must hold
define gate_count_must_fail
	rm -f $(ECO_OUT)/gate_broken_$(1).odb
	timeout $(ECO_TIMEOUT) $(LANE) NUM_CORES=$(ECO_THREADS) RUN_SCRIPT=flow/eco/break_netlist.tcl \
	  RUN_LOG_NAME_STEM=break_netlist_$(1) BREAK_KIND=$(1) BREAK_INPUT=$(abspath $(GATE_LANE_A0)) \
	  BREAK_OUTPUT=$(abspath $(ECO_OUT)/gate_broken_$(1).odb) run | grep '^break'
	test -f $(ECO_OUT)/gate_broken_$(1).odb
	$(call netlist_dump,$(LANE),$(ECO_OUT)/gate_broken_$(1).odb,broken_$(1))
	if $(call gate_count,lane_a0,broken_$(1),$(ECO_OUT)/gate_broken_$(1).txt) > /dev/null; then \
	  echo "gate_count passed the $(1) fault"; exit 1; \
	fi
	grep -q "$(2)" $(ECO_OUT)/gate_broken_$(1).txt || { echo "gate_count did not report: $(2)"; exit 1; }
	grep -m 3 "^FAIL" $(ECO_OUT)/gate_broken_$(1).txt
endef

gate-count-lane-fails:
	$(call netlist_dump,$(LANE),$(GATE_LANE_A0),lane_a0)
	$(call gate_count,lane_a0,lane_a0,$(ECO_OUT)/gate_self.txt) | tail -n 2
	$(call gate_count_must_fail,count,^FAIL 31 gates changed)
	$(call gate_count_must_fail,moved,^FAIL cell .* moved)
	$(call gate_count_must_fail,master,^FAIL cell spare_0_nand changed master)
	$(call netlist_dump,$(LANE),$(basename $(GATE_LANE_A0)).v,lane_a0_netlist)
	$(call netlist_dump,$(LANE),$(ECO_OUT)/gate_broken_count.v,broken_count_netlist)
	if $(call gate_count,lane_a0_netlist,broken_count_netlist,$(ECO_OUT)/gate_broken_netlist.txt) > /dev/null; then \
	  echo "gate_count passed the netlist with 31 gates changed"; exit 1; \
	fi
	grep "^FAIL 31 gates changed" $(ECO_OUT)/gate_broken_netlist.txt
	rm -f $(ECO_OUT)/gate_broken_*.odb
	echo "gate_count failed on every faulty copy, as it must"

# ---- A1 netlist ---------------------------------------------------------------

# The patched RTL synthesized with the lane's own settings, for the
# equivalence proof of the A1 layout.
LANE_A1_SYNTH         = $(LANE) FLOW_VARIANT=a1_synth NUM_CORES=$(ECO_THREADS) \
                        VERILOG_FILES="$(shell $(PYTHON_EXE) flow/scripts/design_files.py designs/wde_lane_a1.json)"
LANE_A1_SYNTH_RESULTS = build/flow_lane/results/asap7/wde_lane/a1_synth

.PHONY: synth-lane-a1

synth-lane-a1: a1-rtl
	$(LANE_A1_SYNTH) DONT_USE_CELLS="$(SYNTH_DONT_USE)" clean_synth
	$(LANE_A1_SYNTH) -j1 DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth
	grep -q invalid_flag $(LANE_A1_SYNTH_RESULTS)/1_2_yosys.v

# ---- Lane change 2 -----------------------------------------------------------

# The ECO reads a copy of the routed A0 lane (make eco-lane-start), so that
# a rebuilt A0 lane does not move its start, and writes the fill stage of the
# variant a1, from which the flow's final step writes the A1 views. The
# edits (lane_invalid_flag.tcl) name the nets to route, access_points.py
# gives their pins landings that keep M1, keep_pads.py keeps the A0 pad of
# the released tie cell, and lane_route.tcl routes the nets around the held
# wires. Corner faults against held wires are routed again, with blockages
# over the held line ends near them, at most ECO_CORNER_PASSES times. Where
# a pass leaves router markers beside its blockages (run A1-14: three shorts
# of 1,559 blockages in a dense spot), the markers' signal nets get their
# landings and are routed once more without blockages before the next
# corner check. Each pass keeps the blockages of the passes before it, as
# the top's electrical ECO does: without them the faults of run A1-14 moved
# between passes (12, then 4, then 8).
LANE_A1              = $(LANE) FLOW_VARIANT=$(A1_VARIANT) NUM_CORES=$(ECO_THREADS)
LANE_A1_REPORTS      = build/flow_lane/reports/asap7/wde_lane/$(A1_VARIANT)
LANE_A1_LOGS         = build/flow_lane/logs/asap7/wde_lane/$(A1_VARIANT)
ECO_NETS             = $(LANE_A1_REPORTS)/eco_nets.txt
ECO_ROUTED           = $(LANE_A1_REPORTS)/eco_nets_routed.txt
ECO_PYTHON           = timeout $(ECO_TIMEOUT) openroad -no_splash -python -exit
ECO_ROUTE_ITERATIONS = 10
ECO_CORNER_PASSES    = 6
# A resumed eco-lane-repair may name the faults of the pass before it.
ECO_CORNER_PREVIOUS ?=
ECO_CORNER_BLOCK_NM  = 2

.PHONY: eco-lane-start eco-lane eco-lane-corner eco-lane-corner-fails

eco-lane-start:
	test -f $(LANE_RESULTS)/6_final.odb -a -f $(LANE_RESULTS)/6_final.sdc
	mkdir -p $(LANE_A1_RESULTS)
	cp $(LANE_RESULTS)/6_final.odb $(LANE_A1_RESULTS)/a0_6_final.odb
	cp $(LANE_RESULTS)/6_final.sdc $(LANE_A1_RESULTS)/a0_6_final.sdc

$(LANE_A1_RESULTS)/a0_6_final.odb:
	$(MAKE) eco-lane-start

# $(1) input, $(2) output, $(3) nets, $(4) 1 for a new global route, $(5) faults, $(6) log stem,
# $(7) the level's flow command, the lane's if empty, $(8) a file for the nets of router markers
# that a pass with faults leaves beside its blockages, else such markers stop it
eco_route = timeout $(ECO_TIMEOUT) $(or $(7),$(LANE_A1)) RUN_SCRIPT=flow/eco/lane_route.tcl RUN_LOG_NAME_STEM=$(6) \
  ECO_INPUT=$(abspath $(1)) ECO_OUTPUT=$(abspath $(2)) ECO_NETS=$(abspath $(3)) ECO_GLOBAL_ROUTE=$(4) \
  ECO_FAULTS=$(if $(5),$(abspath $(5))) ECO_STEM=$(6) ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) \
  ECO_CORNER_BLOCK_NM=$(ECO_CORNER_BLOCK_NM) ECO_MARKER_NETS=$(if $(8),$(abspath $(8))) run

# $(1) database, $(2) nets, $(3) faults, $(4) held line ends near the nets
# of the faults, for the next pass, $(5) the option that names the previous
# pass's faults, whose repeats route both nets again. Nets whose wires differ from the A0 copy
# are checked as well as the listed ones.
corner_check = $(ECO_PYTHON) flow/eco/corner_check.py --odb $(1) --nets $(2) --faults $(3) \
  --start $(LANE_A1_RESULTS)/a0_6_final.odb $(if $(4),--ends $(4)) $(5) 2>&1 | grep -v 'memory leak'; \
  test $${PIPESTATUS[0]} -eq 0

eco-lane: SHELL = /bin/bash
eco-lane: $(LANE_A1_RESULTS)/a0_6_final.odb
	mkdir -p $(LANE_A1_REPORTS) $(LANE_A1_LOGS)
	rm -f $(LANE_A1_RESULTS)/6_0_eco_*.odb $(LANE_A1_RESULTS)/6_1_fill.odb $(LANE_A1_REPORTS)/eco_*
	timeout $(ECO_TIMEOUT) $(LANE_A1) RUN_SCRIPT=flow/eco/lane_invalid_flag.tcl RUN_LOG_NAME_STEM=6_0_eco_invalid_flag \
	  ECO_INPUT=$(abspath $(LANE_A1_RESULTS)/a0_6_final.odb) ECO_OUTPUT=$(abspath $(LANE_A1_RESULTS)/6_0_eco_edit.odb) \
	  ECO_NETS=$(abspath $(ECO_NETS)) run
	$(ECO_PYTHON) flow/eco/access_points.py --input $(LANE_A1_RESULTS)/6_0_eco_edit.odb \
	  --output $(LANE_A1_RESULTS)/6_0_eco_access.odb --nets $(ECO_NETS) --nets-out $(ECO_ROUTED) \
	  --report $(LANE_A1_REPORTS)/eco_access.txt --pads-out $(LANE_A1_REPORTS)/eco_pads.txt \
	  > $(LANE_A1_LOGS)/6_0_eco_access.log 2>&1 || { tail -n 5 $(LANE_A1_LOGS)/6_0_eco_access.log; exit 1; }
	grep '^access:' $(LANE_A1_LOGS)/6_0_eco_access.log
	$(ECO_PYTHON) flow/eco/keep_pads.py --input $(LANE_A1_RESULTS)/6_0_eco_access.odb \
	  --output $(LANE_A1_RESULTS)/6_0_eco_pads.odb --pads $(LANE_A1_REPORTS)/eco_pads.txt --nets $(ECO_ROUTED) \
	  > $(LANE_A1_LOGS)/6_0_eco_pads.log 2>&1 || { tail -n 5 $(LANE_A1_LOGS)/6_0_eco_pads.log; exit 1; }
	grep '^pads:' $(LANE_A1_LOGS)/6_0_eco_pads.log
	$(call eco_route,$(LANE_A1_RESULTS)/6_0_eco_pads.odb,$(LANE_A1_RESULTS)/6_0_eco_route.odb,$(ECO_ROUTED),1,,6_0_eco_route)
	$(MAKE) eco-lane-repair

# The corner repair passes on the first route, and the final steps. The nets
# of each pass get their landings from access_points.py, since a pass may
# route a held net again with the ECO's net, where a fault repeats the
# previous pass's (corner_check.py).
.PHONY: eco-lane-repair

eco-lane-repair: SHELL = /bin/bash
eco-lane-repair:
	test -f $(LANE_A1_RESULTS)/6_0_eco_route.odb -a -s $(ECO_ROUTED)
	rm -f $(LANE_A1_RESULTS)/6_1_fill.odb $(LANE_A1_REPORTS)/eco_corner*
	previous="$(ECO_CORNER_PREVIOUS)"; \
	for pass in $$(seq 1 $(ECO_CORNER_PASSES)); do \
	  if $(call corner_check,$(LANE_A1_RESULTS)/6_0_eco_route.odb,$(ECO_ROUTED),$(LANE_A1_REPORTS)/eco_corner_$$pass.txt,$(LANE_A1_REPORTS)/eco_corner_ends_$$pass.txt,$${previous:+--previous $$previous}); then \
	    break; \
	  fi; \
	  awk '{ print "net", $$1 }' $(LANE_A1_REPORTS)/eco_corner_$$pass.txt | sort -u > $(LANE_A1_REPORTS)/eco_corner_nets_$$pass.txt; \
	  for done_pass in $$(seq 1 $$pass); do \
	    cat $(LANE_A1_REPORTS)/eco_corner_$$done_pass.txt $(LANE_A1_REPORTS)/eco_corner_ends_$$done_pass.txt; \
	  done > $(LANE_A1_REPORTS)/eco_corner_blocks_$$pass.txt; \
	  $(ECO_PYTHON) flow/eco/access_points.py --input $(LANE_A1_RESULTS)/6_0_eco_route.odb \
	    --output $(LANE_A1_RESULTS)/6_0_eco_corner_access.odb --nets $(LANE_A1_REPORTS)/eco_corner_nets_$$pass.txt \
	    --nets-out $(LANE_A1_REPORTS)/eco_corner_nets_routed_$$pass.txt --report $(LANE_A1_REPORTS)/eco_corner_access_$$pass.txt \
	    --pads-out $(LANE_A1_REPORTS)/eco_corner_pads_$$pass.txt > $(LANE_A1_LOGS)/6_0_eco_corner_access_$$pass.log 2>&1 || \
	    { tail -n 5 $(LANE_A1_LOGS)/6_0_eco_corner_access_$$pass.log; exit 1; }; \
	  grep '^access:' $(LANE_A1_LOGS)/6_0_eco_corner_access_$$pass.log; \
	  $(call eco_route,$(LANE_A1_RESULTS)/6_0_eco_corner_access.odb,$(LANE_A1_RESULTS)/6_0_eco_route.odb,$(LANE_A1_REPORTS)/eco_corner_nets_routed_$$pass.txt,0,$(LANE_A1_REPORTS)/eco_corner_blocks_$$pass.txt,6_0_eco_corner_$$pass,,$(LANE_A1_REPORTS)/eco_corner_markers_$$pass.txt) || exit 1; \
	  previous=$(LANE_A1_REPORTS)/eco_corner_$$pass.txt; \
	  cat $(ECO_ROUTED) $(LANE_A1_REPORTS)/eco_corner_nets_routed_$$pass.txt | sort -u > $(ECO_ROUTED).all; \
	  mv $(ECO_ROUTED).all $(ECO_ROUTED); \
	  if [ -s $(LANE_A1_REPORTS)/eco_corner_markers_$$pass.txt ]; then \
	    $(ECO_PYTHON) flow/eco/access_points.py --input $(LANE_A1_RESULTS)/6_0_eco_route.odb \
	      --output $(LANE_A1_RESULTS)/6_0_eco_marker_access.odb --nets $(LANE_A1_REPORTS)/eco_corner_markers_$$pass.txt \
	      --nets-out $(LANE_A1_REPORTS)/eco_corner_markers_routed_$$pass.txt --report $(LANE_A1_REPORTS)/eco_marker_access_$$pass.txt \
	      --pads-out $(LANE_A1_REPORTS)/eco_marker_pads_$$pass.txt > $(LANE_A1_LOGS)/6_0_eco_marker_access_$$pass.log 2>&1 || \
	      { tail -n 5 $(LANE_A1_LOGS)/6_0_eco_marker_access_$$pass.log; exit 1; }; \
	    grep '^access:' $(LANE_A1_LOGS)/6_0_eco_marker_access_$$pass.log; \
	    $(call eco_route,$(LANE_A1_RESULTS)/6_0_eco_marker_access.odb,$(LANE_A1_RESULTS)/6_0_eco_route.odb,$(LANE_A1_REPORTS)/eco_corner_markers_routed_$$pass.txt,0,,6_0_eco_corner_$${pass}_markers) || exit 1; \
	    cat $(ECO_ROUTED) $(LANE_A1_REPORTS)/eco_corner_markers_routed_$$pass.txt | sort -u > $(ECO_ROUTED).all; \
	    mv $(ECO_ROUTED).all $(ECO_ROUTED); \
	  fi; \
	done
	$(call corner_check,$(LANE_A1_RESULTS)/6_0_eco_route.odb,$(ECO_ROUTED),$(LANE_A1_REPORTS)/eco_corner.txt)
	cp $(LANE_A1_RESULTS)/6_0_eco_route.odb $(LANE_A1_RESULTS)/6_1_fill.odb
	cp $(LANE_A1_RESULTS)/a0_6_final.sdc $(LANE_A1_RESULTS)/6_1_fill.sdc
	$(LANE_A1) do-6_report
	$(LANE_A1) do-gds

# ---- Top change 1 ------------------------------------------------------------

# The top is synthesized from the A1 RTL for the equivalence proof of the top
# after its ECO. Its netlist goes to the variant a1 beside the ECO's layout.
TOP_A1_VIEWS ?= $(LANE_A1_RESULTS)
TOP_A1        = $(TOP) FLOW_VARIANT=a1 LANE_VIEWS=$(TOP_A1_VIEWS) NUM_CORES=$(ECO_THREADS)
TOP_A1_FILES  = $(shell $(PYTHON_EXE) flow/scripts/design_files.py designs/wde_top_a1.json)
LANE_A1_FILES = $(shell $(PYTHON_EXE) flow/scripts/design_files.py designs/wde_lane_a1.json)
TOP_A1_RTL    = $(filter %_pkg.sv,$(LANE_A1_FILES)) $(filter-out $(LANE_A1_FILES),$(TOP_A1_FILES))

.PHONY: synth-top-a1 eco-top

synth-top-a1: a1-rtl
	$(TOP_A1) VERILOG_FILES="$(TOP_A1_RTL)" DONT_USE_CELLS="$(SYNTH_DONT_USE)" clean_synth
	$(TOP_A1) -j1 VERILOG_FILES="$(TOP_A1_RTL)" DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth

# The ECO reads the routed A0 top and writes the fill stage of the variant a1,
# from which the flow's final step writes the A1 views. The edits
# (top_ready_credit.tcl) name the nets to route, access_points.py gives their
# pins landings that keep M1, as on the lane, and top_route.tcl routes them
# among the held wires. The nets of any router marker, held ones included,
# get their landings and are routed again, at most ECO_TOP_PASSES times.
# Corner faults against held wires are then mended by the lane's repair
# passes, each of which keeps the blockages of the passes before it. On a
# database with global routes alone (ECO_DETAILED_ROUTE=0) the
# edits write the global route stage of the variant a1 instead, and the ECO
# stops there.
ECO_TOP_INPUT      ?= $(TOP_RESULTS)/6_final.odb
ECO_DETAILED_ROUTE ?= 1
ECO_TOP_STAGE       = $(if $(filter 1,$(ECO_DETAILED_ROUTE)),6_0_eco_edit,5_1_grt)
ECO_TOP_PASSES      = 2
# A lane's status bit 3 net whose farthest top load lies further than this
# from the lane's pin gets a spare repeater (top_ready_credit.tcl).
ECO_STATUS_REPEAT_UM ?= 180
TOP_A1_REPORTS      = build/flow_top/reports/asap7/wde_top/a1
TOP_A1_LOGS         = build/flow_top/logs/asap7/wde_top/a1
TOP_ECO_NETS        = $(TOP_A1_REPORTS)/eco_nets.txt
TOP_ECO_MARKERS     = $(TOP_A1_REPORTS)/eco_marker_nets.txt
TOP_ECO_ROUTED      = $(TOP_A1_REPORTS)/eco_nets_all.txt

# $(1) input, $(2) output, $(3) nets, $(4) nets with the held nets that
# access_points.py adds, $(5) stem
top_access = $(ECO_PYTHON) flow/eco/access_points.py --input $(1) --output $(2) --nets $(3) --nets-out $(4) \
  --report $(TOP_A1_REPORTS)/$(5).txt --pads-out $(TOP_A1_REPORTS)/$(5)_pads.txt \
  > $(TOP_A1_LOGS)/$(5).log 2>&1 || { tail -n 5 $(TOP_A1_LOGS)/$(5).log; exit 1; }; \
  grep '^access:' $(TOP_A1_LOGS)/$(5).log

# $(1) input, $(2) output, $(3) nets, $(4) stem
top_route = timeout $(ECO_TIMEOUT) $(TOP_A1) RUN_SCRIPT=flow/eco/top_route.tcl RUN_LOG_NAME_STEM=$(4) \
  ECO_INPUT=$(abspath $(1)) ECO_OUTPUT=$(abspath $(2)) ECO_NETS=$(abspath $(3)) ECO_STEM=$(4) \
  ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) ECO_MARKER_NETS=$(abspath $(TOP_ECO_MARKERS)) run > /dev/null && \
  grep '^eco: .* \(V1 landings\|router markers\)' $(TOP_A1_LOGS)/$(4).log

# $(1) database, $(2) nets, $(3) faults, $(4) held line ends near the nets
# of the faults. The held wires are not compared with A0, because the route
# puts back each one it holds and reports any that differs. Corners are read
# at 20 nm on M2 and M3 and at 40 nm on M4 to M6 (the technology LEF's
# CORNERSPACING rules), as the top's electrical ECO reads them since the one
# M4 fault of run 028; the faults and line ends of both go to one file each.
# $(5) layers, $(6) spacing in nm, $(7) suffix of the files of one check
top_corner_one = $(ECO_PYTHON) flow/eco/corner_check.py --odb $(1) --nets $(2) --faults $(basename $(3))_$(7).txt \
  $(if $(4),--ends $(basename $(4))_$(7).txt) --layers $(5) --spacing-nm $(6) 2>&1 | grep -v 'memory leak'; \
  test $${PIPESTATUS[0]} -eq 0
top_corner_check = { $(call top_corner_one,$(1),$(2),$(3),$(4),M2 M3,20,low); status=$$?; \
  $(call top_corner_one,$(1),$(2),$(3),$(4),M4 M5 M6,40,high) || status=1; \
  cat $(basename $(3))_low.txt $(basename $(3))_high.txt > $(3); \
  $(if $(4),cat $(basename $(4))_low.txt $(basename $(4))_high.txt > $(4);) test $$status -eq 0; }

eco-top: SHELL = /bin/bash
eco-top:
	test -f $(ECO_TOP_INPUT) -a -f $(basename $(ECO_TOP_INPUT)).sdc
	mkdir -p $(TOP_A1_RESULTS) $(TOP_A1_REPORTS) $(TOP_A1_LOGS)
	rm -f $(TOP_A1_RESULTS)/$(ECO_TOP_STAGE).odb $(TOP_A1_RESULTS)/6_0_eco_*.odb $(TOP_A1_REPORTS)/eco_*
	timeout $(ECO_TIMEOUT) $(TOP_A1) RUN_SCRIPT=flow/eco/top_ready_credit.tcl RUN_LOG_NAME_STEM=eco_ready_credit \
	  ECO_INPUT=$(abspath $(ECO_TOP_INPUT)) ECO_OUTPUT=$(abspath $(TOP_A1_RESULTS)/$(ECO_TOP_STAGE).odb) \
	  ECO_NETS=$(abspath $(TOP_ECO_NETS)) ECO_DETAILED_ROUTE=$(ECO_DETAILED_ROUTE) \
	  ECO_STATUS_REPEAT_UM=$(ECO_STATUS_REPEAT_UM) run
	test -f $(TOP_A1_RESULTS)/$(ECO_TOP_STAGE).odb
ifeq ($(ECO_DETAILED_ROUTE),1)
	rm -f $(TOP_A1_RESULTS)/6_1_fill.odb
	$(call top_access,$(TOP_A1_RESULTS)/6_0_eco_edit.odb,$(TOP_A1_RESULTS)/6_0_eco_access.odb,$(TOP_ECO_NETS),$(TOP_A1_REPORTS)/eco_nets_routed.txt,eco_access)
	$(call top_route,$(TOP_A1_RESULTS)/6_0_eco_access.odb,$(TOP_A1_RESULTS)/6_0_eco_route.odb,$(TOP_A1_REPORTS)/eco_nets_routed.txt,eco_route)
	for pass in $$(seq 1 $(ECO_TOP_PASSES)); do \
	  test -s $(TOP_ECO_MARKERS) || break; \
	  cp $(TOP_ECO_MARKERS) $(TOP_A1_REPORTS)/eco_nets_$$pass.txt; \
	  $(call top_access,$(TOP_A1_RESULTS)/6_0_eco_route.odb,$(TOP_A1_RESULTS)/6_0_eco_access.odb,$(TOP_A1_REPORTS)/eco_nets_$$pass.txt,$(TOP_A1_REPORTS)/eco_nets_routed_$$pass.txt,eco_access_$$pass); \
	  $(call top_route,$(TOP_A1_RESULTS)/6_0_eco_access.odb,$(TOP_A1_RESULTS)/6_0_eco_route.odb,$(TOP_A1_REPORTS)/eco_nets_routed_$$pass.txt,eco_route_$$pass) || exit 1; \
	done
	test ! -s $(TOP_ECO_MARKERS) || { echo "the router left markers after $(ECO_TOP_PASSES) passes"; exit 1; }
	cat $(TOP_A1_REPORTS)/eco_nets_routed*.txt | sort -u > $(TOP_ECO_ROUTED)
	for pass in $$(seq 1 $(ECO_CORNER_PASSES)); do \
	  if $(call top_corner_check,$(TOP_A1_RESULTS)/6_0_eco_route.odb,$(TOP_ECO_ROUTED),$(TOP_A1_REPORTS)/eco_corner_$${pass}.txt,$(TOP_A1_REPORTS)/eco_corner_ends_$${pass}.txt); then \
	    break; \
	  fi; \
	  awk '{ print "net", $$1 }' $(TOP_A1_REPORTS)/eco_corner_$$pass.txt | sort -u > $(TOP_A1_REPORTS)/eco_corner_nets_$$pass.txt; \
	  for done_pass in $$(seq 1 $$pass); do \
	    cat $(TOP_A1_REPORTS)/eco_corner_$$done_pass.txt $(TOP_A1_REPORTS)/eco_corner_ends_$$done_pass.txt; \
	  done > $(TOP_A1_REPORTS)/eco_corner_blocks_$$pass.txt; \
	  $(call eco_route,$(TOP_A1_RESULTS)/6_0_eco_route.odb,$(TOP_A1_RESULTS)/6_0_eco_route.odb,$(TOP_A1_REPORTS)/eco_corner_nets_$$pass.txt,0,$(TOP_A1_REPORTS)/eco_corner_blocks_$$pass.txt,eco_corner_$$pass,$(TOP_A1)) > /dev/null || exit 1; \
	  grep '^eco: .*\(V1 landings\|corner blockages\|differ from A0\)' $(TOP_A1_LOGS)/eco_corner_$$pass.log; \
	done
	$(call top_corner_check,$(TOP_A1_RESULTS)/6_0_eco_route.odb,$(TOP_ECO_ROUTED),$(TOP_A1_REPORTS)/eco_corner.txt)
	cp $(TOP_A1_RESULTS)/6_0_eco_route.odb $(TOP_A1_RESULTS)/6_1_fill.odb
	cp $(basename $(ECO_TOP_INPUT)).sdc $(TOP_A1_RESULTS)/6_1_fill.sdc
	$(TOP_A1) do-6_report
	$(TOP_A1) do-gds
else
	cp $(basename $(ECO_TOP_INPUT)).sdc $(TOP_A1_RESULTS)/$(ECO_TOP_STAGE).sdc
endif

# ---- Ready cone timing -------------------------------------------------------

# Setup at SS and hold at FF of the ready register, one corner a session, on
# the database before the ECO and after it. A database without extracted
# parasitics beside it is timed on its global routes.
READY_A0_ODB   ?= $(ECO_TOP_INPUT)
READY_A1_ODB   ?= $(TOP_A1_RESULTS)/$(if $(filter 1,$(ECO_DETAILED_ROUTE)),6_final,5_1_grt).odb
READY_A0_VIEWS ?= $(TOP_LANE_VIEWS)
READY_A1_VIEWS ?= $(TOP_A1_VIEWS)

.PHONY: timing-ready-top timing-ready-top-fails

# $(1) database, $(2) lane views, $(3) corner, $(4) report name
ready_timing = mkdir -p $(ECO_OUT) && rm -f $(ECO_OUT)/ready_$(4).txt && \
  timeout $(ECO_TIMEOUT) $(TOP) FLOW_VARIANT=a1 LANE_VIEWS=$(2) NUM_CORES=1 RUN_SCRIPT=flow/eco/ready_timing.tcl \
  RUN_LOG_NAME_STEM=ready_$(4) READY_ODB=$(abspath $(1)) READY_CORNER=$(3) \
  READY_REPORT=$(abspath $(ECO_OUT)/ready_$(4).txt) run > /dev/null; \
  grep -q '^READY TIMING PASS' $(ECO_OUT)/ready_$(4).txt

timing-ready-top:
	@status=0; \
	for corner in slow fast; do \
	  $(call ready_timing,$(READY_A0_ODB),$(READY_A0_VIEWS),$$corner,a0_$$corner) || status=1; \
	  $(call ready_timing,$(READY_A1_ODB),$(READY_A1_VIEWS),$$corner,a1_$$corner) || status=1; \
	done; \
	for run in a0_slow a1_slow a0_fast a1_fast; do \
	  echo "== $$run"; grep -v '^endpoint' $(ECO_OUT)/ready_$$run.txt || status=1; \
	done; \
	exit $$status

# A copy of the input whose ready register has lost its D net must fail.
timing-ready-top-fails:
	mkdir -p $(ECO_OUT)
	rm -f $(ECO_OUT)/ready_broken.odb
	timeout $(ECO_TIMEOUT) $(TOP) NUM_CORES=$(ECO_THREADS) RUN_SCRIPT=flow/eco/break_netlist.tcl \
	  RUN_LOG_NAME_STEM=break_ready BREAK_KIND=ready_open BREAK_INPUT=$(abspath $(READY_A0_ODB)) \
	  BREAK_OUTPUT=$(abspath $(ECO_OUT)/ready_broken.odb) run | grep '^break'
	test -f $(ECO_OUT)/ready_broken.odb
	if $(call ready_timing,$(ECO_OUT)/ready_broken.odb,$(READY_A0_VIEWS),slow,broken); then \
	  echo "ready timing passed a register without its D net"; exit 1; \
	fi
	grep '^FAIL no constrained path' $(ECO_OUT)/ready_broken.txt
	rm -f $(ECO_OUT)/ready_broken.odb $(ECO_OUT)/ready_broken.v
	echo "ready timing failed on the faulty copy, as it must"

# The corner check on the A1 lane, and on a copy with three planted faults,
# where it must fail and name each.
eco-lane-corner: SHELL = /bin/bash
eco-lane-corner:
	mkdir -p $(ECO_OUT)
	$(call corner_check,$(LANE_A1_RESULTS)/6_final.odb,$(ECO_ROUTED),$(ECO_OUT)/corner_faults.txt)

eco-lane-corner-fails: SHELL = /bin/bash
eco-lane-corner-fails:
	mkdir -p $(ECO_OUT)
	$(ECO_PYTHON) flow/eco/plant_corner.py --odb $(LANE_A1_RESULTS)/6_final.odb --out $(ECO_OUT)/corner_broken.odb \
	  --nets $(ECO_ROUTED) --nets-out $(ECO_OUT)/corner_broken_nets.txt 2>&1 | grep '^plant'
	if $(call corner_check,$(ECO_OUT)/corner_broken.odb,$(ECO_OUT)/corner_broken_nets.txt,$(ECO_OUT)/corner_broken_faults.txt); then \
	  echo "corner_check passed two planted faults"; exit 1; \
	fi
	grep -q '^eco_corner_planted_m2 M2 ' $(ECO_OUT)/corner_broken_faults.txt || { echo "corner_check missed the M2 fault"; exit 1; }
	grep -q '^eco_corner_planted_m3 M3 ' $(ECO_OUT)/corner_broken_faults.txt || { echo "corner_check missed the M3 fault"; exit 1; }
	grep -Eq '^eco_corner_(planted|held)_patch M3 ' $(ECO_OUT)/corner_broken_faults.txt || { echo "corner_check missed the patch fault"; exit 1; }
	rm -f $(ECO_OUT)/corner_broken.odb
	echo "corner_check failed on all three planted faults, as it must"
