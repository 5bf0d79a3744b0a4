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

# ---- Clock offsets -----------------------------------------------------------

# The stream input and skid registers take their clock 40 ps ahead of the
# tree (CLOCK_INPUT_ADVANCE), so that stream input hold, counted from the
# mean register arrival with no shared clock path, is met by the clock and
# not by delay cells in the input stripe.
[[timing.offset]]
name   = ["u_input.*"]
reason = "stream input and skid registers clocked 40 ps early for stream input hold (plan, clock distribution)"

# ---- Structure and crossings -------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["s_axis_tuser[27]", "s_axis_tuser[28]", "s_axis_tuser[29]", "s_axis_tuser[30]", "s_axis_tuser[31]"]
reason = "reserved bits of the beat sideband, zero by the interface specification (s_axis_tuser fields)"

[[crossing]]
scheme = "static"
from   = ["u_lane_0.lane_status[3]", "u_lane_1.lane_status[3]", "u_lane_2.lane_status[3]", "u_lane_3.lane_status[3]",
          "u_lane_4.lane_status[3]", "u_lane_5.lane_status[3]", "u_lane_6.lane_status[3]", "u_lane_7.lane_status[3]"]
reason = "reserved lane status bit, tied low inside the lane in stepping A0, so the lane's timing view gives it no clock"

# In mode func scan_en is held at 0, so the lanes' scan inputs feed only
# scan data pins that no register selects (make check-scan-paths-top).
[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_lane_*.scan_in"]
modes  = ["func"]
reason = "scan chain inputs, not captured in mode func with scan_en held at 0"

# ---- Scan --------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the flops and the chains are stitched by the flow after synthesis"

# ---- Power -------------------------------------------------------------------

[power]
workload = "test=workload"
