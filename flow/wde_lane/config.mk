# ==============================================================================
# config.mk
# ORFS settings for the wde_lane partition
# ==============================================================================

export PLATFORM        = asap7
export DESIGN_NAME     = wde_lane
export DESIGN_NICKNAME = wde_lane
export LANE_FLOW       = flow/wde_lane
export FLOW_SCRIPTS    = flow/scripts

include flow/outline.mk

# ---- Libraries ---------------------------------------------------------------

export ASAP7_USE_VT = LVT SLVT

SRAM_NAMES             = fakeram_256x64 fakeram7_256x32
SRAM_LEFS              = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
SRAM_LIBS              = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export ADDITIONAL_LEFS = $(SRAM_LEFS)
export ADDITIONAL_LIBS = $(SRAM_LIBS)

export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)

# Typical view of the lane, for the top's sign-off only
export TYP_LIB_FILES   = $(TC_NLDM_LIB_FILES) $(SRAM_LIBS)

# ---- Synthesis ---------------------------------------------------------------

export VERILOG_FILES         ?= $(shell $(PYTHON_EXE) flow/scripts/design_files.py designs/wde_lane.json)
export SYNTH_HDL_FRONTEND     = slang
export SDC_FILE               = constraints/wde_lane_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1111
export CORNER                 = WC
export SYNTH_HIERARCHICAL     = 0
export ADDER_MAP_FILE         =

# ---- Floorplan ---------------------------------------------------------------

export DIE_AREA             = 0 0 $(LANE_WIDTH) $(LANE_HEIGHT)
export CORE_AREA            = $(LANE_CORE)
export MACRO_PLACEMENT_TCL  = $(LANE_FLOW)/macros.tcl
export MACRO_PLACE_HALO     = 1.08 0.54
export MACRO_ROWS_HALO_X    = 1.08
export MACRO_ROWS_HALO_Y    = 0.54
export POST_FLOORPLAN_TCL   = $(FLOW_SCRIPTS)/scan_swap.tcl
export PDN_TCL              = $(LANE_FLOW)/pdn.tcl

export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M6

# ---- Placement ---------------------------------------------------------------

export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_IO_PLACEMENT_TCL   = $(LANE_FLOW)/pins.tcl
export POST_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/post_global_place.tcl

# ORFS joins supply pins again only in its final report, so every stage that
# adds cells does it itself.
export POST_RESIZE_TCL                   = $(FLOW_SCRIPTS)/supplies.tcl
export POST_DETAIL_PLACE_TCL             = $(FLOW_SCRIPTS)/supplies.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_SCRIPTS)/supplies.tcl

# ---- Scan and spares ---------------------------------------------------------

export SCAN_CHAINS      = 17
export SCAN_CHAIN_LIMIT = 500

# Placement and repair grow the cell area by about 11% after the spares are
# placed, so 2.6% at global placement leaves 2% at sign-off.
export SPARE_SHARE      = 0.026

# Denser spare clusters beside the status register and each decode loop
export SPARE_HOTSPOTS   = port:lane_status \
                          g_decoder?0?.u_decoder.bits* g_decoder?1?.u_decoder.bits* \
                          g_decoder?2?.u_decoder.bits* g_decoder?3?.u_decoder.bits*

# ---- Clock tree --------------------------------------------------------------

# Repair waits for POST_CTS_TCL, which reads the constraints again on the
# built tree.
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L

# The builder's delay buffers and dummy loads balance gated branches only
# coarsely, so POST_CTS_TCL balances the branches on measured arrivals.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} \
                  -delay_buffer_derate 0 -dont_use_dummy_load
export CLOCK_SLEW_LIMIT        = 45
export CLOCK_GATE_SPAN         = 150
export CLOCK_BALANCE_TOLERANCE = 8
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/pre_cts.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/post_cts.tcl
export FLOW_SDC               = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 10

# ---- Repair margins -----------------------------------------------------------

# Routed nets came out up to 23% slower than their global-route estimate
# (394 ps against the 320 ps limit), so repair aims 20% under the limits.
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20

# ---- Global route ------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_SCRIPTS)/pre_global_route.tcl

# Slew repair once more after the timing repair; its buffers join the
# supplies there too.
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/post_global_route.tcl

# ---- Detailed route ----------------------------------------------------------

export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/supplies.tcl

# ---- Final -------------------------------------------------------------------

# Nets that share an instance's name are renamed before the netlist and the
# parasitics are written.
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/unique_names.tcl

# The kit's SRAM macros come with an abstract but no layout.
export GDS_ALLOW_EMPTY = fakeram.*
