kind = "block"
kit = "asap7"
# A ceiling on the synthesized count, twice the specification's estimate of
# 24,000 cells a slice, not a planned count.
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeregfile_64x64 = 1.5

# The 1.125 GHz grade: clk at 888 ps, with the same uncertainty.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# The slice outline frozen at RTL freeze: 125.766 x 163.616 um, a 1.3:1
# rectangle at 54% utilization.
[[goal]]
figure = "die_area_um2"
max = 20578
