# ==============================================================================
# config.mk
# ORFS settings for the wde_top level
# ==============================================================================

export PLATFORM        = asap7
export DESIGN_NAME     = wde_top
export DESIGN_NICKNAME = wde_top
export TOP_FLOW        = flow/wde_top
export FLOW_SCRIPTS    = flow/scripts

# ---- Libraries ---------------------------------------------------------------

export ASAP7_USE_VT = LVT SLVT

# The lane's abstract and timing views, as make abstract-lane writes them
LANE_VIEWS            ?= build/flow_lane/results/asap7/wde_lane/base
export ADDITIONAL_LEFS = $(LANE_VIEWS)/wde_lane.lef
export ADDITIONAL_LIBS = $(LANE_VIEWS)/wde_lane_slow.lib

export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(LANE_VIEWS)/wde_lane_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(LANE_VIEWS)/wde_lane_fast.lib

# Typical view, for the clock report only
export TYP_LIB_FILES   = $(TC_NLDM_LIB_FILES) $(LANE_VIEWS)/wde_lane_typ.lib

# ---- Synthesis ---------------------------------------------------------------

# The lane's RTL stays out, so that its Liberty view makes wde_lane a black
# box. The package is shared by both levels.
TOP_FILES                    := $(shell $(PYTHON_EXE) flow/scripts/design_files.py designs/wde_top.json)
LANE_FILES                   := $(shell $(PYTHON_EXE) flow/scripts/design_files.py designs/wde_lane.json)
export VERILOG_FILES         ?= $(filter %_pkg.sv,$(LANE_FILES)) $(filter-out $(LANE_FILES),$(TOP_FILES))
export SYNTH_HDL_FRONTEND     = slang
export SDC_FILE               = constraints/wde_top_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1111
export CORNER                 = WC
export SYNTH_HIERARCHICAL     = 0
export ADDER_MAP_FILE         =

# ---- Floorplan ---------------------------------------------------------------

# Width 6 + west column + 4 + lane + 4 + 8 + 6 um, on the site grid. The
# west column holds the input stripe (INPUT_WIDTH) at the pins and, beside
# it, the holders, parser and status.
# Height 6 + 8 lanes + 7 channels + 6 um, on the row grid, with the channel
# chosen so that the die is TOP_RATIO times taller than wide, and the lane
# pitch on the 48 nm grid that macros.tcl keeps.
include flow/outline.mk
export WEST_COLUMN ?= 60
export INPUT_WIDTH ?= 16
export STREAM_PIN_PITCH ?= 0.5
export TOP_RATIO   ?= 1.3
TOP_WIDTH   := $(shell awk 'BEGIN { w = 28 + $(WEST_COLUMN) + $(LANE_WIDTH); print 2.16 + 0.054 * int((w - 2.16) / 0.054 + 0.999) }')
export TOP_CHANNEL := $(shell awk 'BEGIN { c = ($(TOP_RATIO) * $(TOP_WIDTH) - 12 - 8 * $(LANE_HEIGHT)) / 7; \
                                  p = 0.048 * int(($(LANE_HEIGHT) + c) / 0.048 + 0.999); print p - $(LANE_HEIGHT) }')
TOP_HEIGHT  := $(shell awk 'BEGIN { p = 0.048 * int(($(LANE_HEIGHT) + $(TOP_CHANNEL)) / 0.048 + 0.5); \
                                  h = 12 + 7 * p + $(LANE_HEIGHT); print 2.16 + 0.27 * int((h - 2.16) / 0.27 + 0.999) }')

export DIE_AREA            := 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
export CORE_AREA           := 1.08 1.08 $(shell awk 'BEGIN { print $(TOP_WIDTH) - 1.08, $(TOP_HEIGHT) - 1.08 }')
export REMOVE_ABC_BUFFERS   = 1
export POST_FLOORPLAN_TCL   = $(FLOW_SCRIPTS)/scan_swap.tcl

export MACRO_PLACEMENT_TCL  = $(TOP_FLOW)/macros.tcl
export MACRO_PLACE_HALO     = 1.08 0.54
export MACRO_ROWS_HALO_X    = 1.08
export MACRO_ROWS_HALO_Y    = 0.54
export POST_MACRO_PLACE_TCL = $(TOP_FLOW)/regions.tcl
export PDN_TCL              = $(TOP_FLOW)/pdn.tcl

export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7

# ---- Placement ---------------------------------------------------------------

export PRE_IO_PLACEMENT_TCL   = $(TOP_FLOW)/pins.tcl
export IO_PLACER_H            = M4 M6
export IO_PLACER_V            = M5 M7

# Fences start at 60% fill and take repair buffers up to 75%, so the
# placer's target density sits between.
# The timing-driven pass stops in its rebuffering on the scan_en port buffer
# (RSZ-2008, wire step options empty), so placement is driven by wire length
# and routability, and synthesis buffers go at the floorplan instead.
export PLACE_DENSITY          = 0.66
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/post_global_place.tcl
export SCAN_CHAINS            = 24
export SCAN_CHAIN_LIMIT       = 500
# Spares cover the rows by the reach rule alone, then cluster beside the
# input stripe, the ready cone, the parser and the east strip.
export SPARE_GRID             = 0
export SPARE_HOTSPOTS         = u_input.* u_ready.* u_parser.* g_east?0?.* g_east?7?.*
export SPARE_SHARE            = 0.022

export PRE_RESIZE_TCL         = $(TOP_FLOW)/reset_tree.tcl
export POST_RESIZE_TCL        = $(FLOW_SCRIPTS)/supplies.tcl
export PRE_DETAIL_PLACE_TCL   = $(TOP_FLOW)/fence_members.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_SCRIPTS)/supplies.tcl
export SKIP_REPORT_METRICS    = 0

# ---- Clock tree --------------------------------------------------------------

# PRE_CTS_TCL builds the trunk and its taps and hands the tree builder only
# the branch nets. POST_CTS_TCL balances the leaves and taps to the lane's
# latency and repairs with the constraints read again on the built tree.
export CTS_BUF_LIST            = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ARGS                = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} \
                                 -dont_use_dummy_load -distance_between_buffers 50
export CLOCK_BALANCE_TOLERANCE = 8
export CLOCK_INPUT_ADVANCE     ?= 40
export PRE_CTS_TCL             = $(TOP_FLOW)/clock_trunk.tcl
export POST_CTS_TCL            = $(TOP_FLOW)/post_cts.tcl
export SHIFT_SDC               = constraints/wde_top_shift.sdc
export FUNC_SDC                = constraints/wde_top_func.sdc
export SKIP_CTS_REPAIR_TIMING  = 1
export HOLD_SLACK_MARGIN       = 10
export HOLD_SETUP_GUARD        = 100

# ---- Global route ------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL    = $(TOP_FLOW)/pre_global_route.tcl
export GLOBAL_ROUTE_ARGS       = -congestion_iterations 5 -congestion_report_iter_step 5 \
                                 -allow_congestion -verbose

# Timing is repaired on the global route again, now that the input corner
# no longer overflows (in run 018 its incremental route ran for over 20
# minutes without an end). Antenna repair stays off: the kit has no antenna
# rules and no diode, and on run 023's congested route the antenna step left
# the block without global routes (EST-0005 at the next parasitic estimate).
export SKIP_INCREMENTAL_REPAIR ?= 0
export SKIP_ANTENNA_REPAIR     ?= 1
export POST_GLOBAL_ROUTE_TCL   = $(FLOW_SCRIPTS)/supplies.tcl

# ---- Detailed route ----------------------------------------------------------

# The router is bounded, so that a run that does not converge ends with a
# count of violations (run 018 routed two iterations and left 35,953).
export DETAILED_ROUTE_END_ITERATION ?= 20

# A marker report after every iteration, so that a route stopped early still
# leaves a map of its markers (the flow's default writes one every five).
export DETAILED_ROUTE_ARGS = -droute_end_iter $(DETAILED_ROUTE_END_ITERATION) -verbose 1 -drc_report_iter_step 1
export SKIP_ANTENNA_REPAIR_POST_DRT ?= 0
export POST_DETAIL_ROUTE_TCL        = $(FLOW_SCRIPTS)/supplies.tcl

# ---- Final -------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_layers.tcl

# The lane's layout is merged once the lane is routed. Its SRAMs come with an
# abstract but no layout, and so does the lane itself until then.
export ADDITIONAL_GDS  = $(wildcard $(LANE_VIEWS)/6_final.gds)
export GDS_ALLOW_EMPTY = $(if $(ADDITIONAL_GDS),fakeram.*,fakeram.*|wde_lane)
