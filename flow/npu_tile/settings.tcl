# tile memories and layers
set macro_masters {fakeram_256x64 fakeregfile_64x64}
set block_views {}

set min_signal_layer M2
set max_signal_layer M6
set min_clock_layer M4
set place_density 0.60

# clock tree and hold
# The tree's buffers and gates are SLVT, which takes a fifth off each stage.
# Every clock gate is split into copies that drive at most 24 registers.
set clock_vt SL
set clock_gate_size 24
set cts_arguments {}
# The tree stage repairs hold to 12 ps: the ECO stage's 8 ps, which flat
# timing takes inside the tile, and 4 ps that routing takes. From the tree
# stage to detailed route the tile's endpoints near the margin lost 0.1 ps
# of hold slack at the median and 4.4 ps at the 99th percentile; each
# picosecond of margin cost the tile's tree stage 25 delay cells
# (runs/tile_hold_census.rst).
set hold_margin 12
set memory_clock_lead 100
set route_adjustment 0.25
