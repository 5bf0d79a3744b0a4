# ==============================================================================
# wde_top.toml
# Sign-off configuration of the top level
# ==============================================================================

include  = ["signoff/wde_top.limits.toml", "signoff/wde_top_supply.toml"]
design   = "designs/wde_top.json"
patience = 4

# The lane views come from the lane's own build, or from the CI placement.
[vars]
lane_views = "build/flow_lane/results/asap7/wde_lane/base"

[files]
synth = "build/flow_top/results/asap7/wde_top/base/1_2_yosys.v"
odb   = "build/flow_top/results/asap7/wde_top/base/6_final.odb"
gds   = "build/flow_top/results/asap7/wde_top/base/6_final.gds"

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

# ---- Scan --------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the flops and the chains are stitched by the flow after synthesis"

# ---- Power -------------------------------------------------------------------

[power]
workload = "test=workload"
