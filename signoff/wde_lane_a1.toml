# ==============================================================================
# wde_lane_a1.toml
# Sign-off configuration of the lane partition, stepping A1
# ==============================================================================

include = "signoff/wde_lane.limits.toml"
design  = "designs/wde_lane_a1.json"

# The design's RTL is the patched copy of make a1-rtl and its bench the
# patched copy of make a1-tb, both under build/. The netlist to prove
# against is that copy synthesized (make synth-lane-a1), and the layout is
# the ECO's (make eco-lane).
[files]
synth = "build/flow_lane/results/asap7/wde_lane/a1_synth/1_2_yosys.v"
odb   = "build/flow_lane/results/asap7/wde_lane/a1/6_final.odb"
gds   = "build/flow_lane/results/asap7/wde_lane/a1/6_final.gds"

# ---- Metal-only change -------------------------------------------------------

# The ECO starts from its copy of the routed A0 lane (make eco-lane-start).
# Cells, their places and fill, pins and outline stay, and so does M1.
[frozen]
start  = "build/flow_lane/results/asap7/wde_lane/a1/a0_6_final.odb"
keep   = ["placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1"]
reason = "stepping A1 is a metal-only respin, with no change below V1"

# ---- Modes -------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/wde_lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wde_lane_shift.sdc"]

# ---- Port budgets ------------------------------------------------------------

# The lane's ports are budgeted at 45% of the period on both sides.
[[timing.port]]
name       = ["*"]
modes      = ["func"]
input_pct  = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver     = "BUFx2_ASAP7_75t_L"
load_ff    = 5.0

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

# ---- Structure ---------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["lnk_user[8]"]
reason = "the beat's header flag (s_axis_tuser bit 3) also arrives as lnk_kind, which the lane reads instead"

# ---- Memories ----------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# ---- Scan --------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the flops and the chains are stitched by the flow after synthesis"

# ---- Power -------------------------------------------------------------------

[power]
workload = "test=workload"
