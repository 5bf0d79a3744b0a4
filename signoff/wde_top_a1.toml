# ==============================================================================
# wde_top_a1.toml
# Sign-off configuration of the top level, stepping A1
# ==============================================================================

include  = ["signoff/wde_top.limits.toml", "signoff/wde_top_supply.toml"]
design   = "designs/wde_top_a1.json"
patience = 4

# The design's RTL is the patched copy of make a1-rtl and its bench the
# patched copy of make a1-tb, both under build/.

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

# ---- Structure ---------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["s_axis_tuser[27]", "s_axis_tuser[28]", "s_axis_tuser[29]", "s_axis_tuser[30]", "s_axis_tuser[31]"]
reason = "reserved bits of the beat sideband, zero by the interface specification (s_axis_tuser fields)"

# ---- Scan --------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the flops and the chains are stitched by the flow after synthesis"

# ---- Power -------------------------------------------------------------------

[power]
workload = "test=workload"
