kind = "block"
kit = "asap7"
cells = 54000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"

[power.macro_mw]
fakeram_256x128 = 2.5
fakeram7_64x256 = 2.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Outline at the starting utilization of 53% (within two points): the macros, their keep-outs and
# four 10 um pin channels, and the standard cells of the first placement
[[goal]]
figure = "die_area_um2"
max = 22400
