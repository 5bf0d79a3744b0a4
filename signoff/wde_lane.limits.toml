# Lane partition wde_lane, placed eight times in wde_top
kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_256x32 = 1.2

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Outline at 53% utilization with spares, within half a point: cells, taps and SRAMs over the core
[[goal]]
figure = "utilisation_pct"
min = 52.5
max = 53.5
