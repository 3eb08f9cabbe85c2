# npu_cluster: the four-tile cluster top, with the weight store, long buses and control
kind = "block"
kit = "asap7"
cells = 28000                  # twice the planned 14,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.4              # the top's share of the 3% static drop

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 3.0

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

# west link: beats in, credits out
[[timing.port]]
name = ["lnk_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# east result bus
[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [0.0, 0.425]

# AXI4-Lite slave, at 530 MHz
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]

# every port during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# drivers and loads of the chip around the cluster
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# sustained pair rate on the 3x3, 64-channel layer with 55% zero activations:
# 27 of 32 offered pairs per cycle per tile at 16 lanes, in proportion to the lane count
[[goal]]
figure = "pairs_per_lane_per_kcycle"
value = "bench_tile_pairs_per_kcycle / bench_lanes"
min = 1687.5

# outline at RTL freeze: west bay, north bus strip and four tiles at 48% utilization
# with channels of at most 12 um, near 3:1 (about 608 x 204.4 um)
[[goal]]
figure = "die_area_um2"
max = 124300
