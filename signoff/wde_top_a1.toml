# ==============================================================================
# wde_top_a1.toml
# Sign-off configuration of the top level, stepping A1
# ==============================================================================

include  = ["signoff/wde_top.limits.toml", "signoff/wde_top_supply.toml"]
design   = "designs/wde_top_a1.json"
patience = 4

# The design's RTL is the patched copy of make a1-rtl and its bench the
# patched copy of make a1-tb, both under build/. The netlist for the
# equivalence proof is that RTL synthesized (make synth-top-a1), and the
# layout is the ECO of change 1 on the routed A0 top (make eco-top), both in
# the top's variant a1. The lanes are A1 lanes. A trial on a top with global
# routes alone sets a1_stage=5_1_grt and a0_start to that top.
[vars]
lane_views = "build/flow_lane/results/asap7/wde_lane/a1"
a0_start   = "build/flow_top/results/asap7/wde_top/base/6_final.odb"
a1_stage   = "6_final"

[files]
synth = "build/flow_top/results/asap7/wde_top/a1/1_2_yosys.v"
odb   = "build/flow_top/results/asap7/wde_top/a1/$a1_stage.odb"
gds   = "build/flow_top/results/asap7/wde_top/a1/6_final.gds"

# ---- Frozen layout -----------------------------------------------------------

# Stepping A1 changes metal and vias from V1 up. Cells, their places and
# masters, the clock tree, the pins and M1 stay those of the routed A0 top.
[frozen]
start  = "$a0_start"
keep   = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1"]

# ---- Modes -------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/wde_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wde_top_shift.sdc"]

# ---- Memories and lanes ------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "wde_lane"
lef  = "$lane_views/wde_lane.lef"
gds  = "$lane_views/6_final.gds"
[macro.lib]
slow    = "$lane_views/wde_lane_slow.lib"
typical = "$lane_views/wde_lane_typ.lib"
fast    = "$lane_views/wde_lane_fast.lib"

# ---- Clock offsets -----------------------------------------------------------

[[timing.offset]]
name   = ["u_input.*"]
reason = "stream input and skid registers clocked 40 ps early for stream input hold (plan, clock distribution)"

# ---- Structure ---------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["s_axis_tuser[27]", "s_axis_tuser[28]", "s_axis_tuser[29]", "s_axis_tuser[30]", "s_axis_tuser[31]"]
reason = "reserved bits of the beat sideband, zero by the interface specification (s_axis_tuser fields)"

# ---- Scan --------------------------------------------------------------------

# In mode func scan_en is held at 0, so the lanes' scan inputs feed only
# scan data pins that no register selects (make check-scan-paths-top).
[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_lane_*.scan_in"]
modes  = ["func"]
reason = "scan chain inputs, not captured in mode func with scan_en held at 0"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the flops and the chains are stitched by the flow after synthesis"

# ---- Power -------------------------------------------------------------------

[power]
workload = "test=workload"
