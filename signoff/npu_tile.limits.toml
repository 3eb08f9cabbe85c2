# npu_tile: the convolution tile, one hardened partition placed four times
kind = "block"
kit = "asap7"
cells = 50000                  # twice the planned 25,000 cells

[limits]
ir_drop_pct = 0.6              # the tile's share of the 3% static drop

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeregfile_64x64 = 1.5

# core clock, functional mode: 1.06 GHz at SS, 5% OCV
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.9434
uncertainty_ns = [0.008, 0.028]

# scan shift at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.028]

# outline at RTL freeze: the tile's cells and memories at 48% utilization over a
# 159.84 um core height, plus the 1.08 um margin on each side
[[goal]]
figure = "die_area_um2"
max = 20100
