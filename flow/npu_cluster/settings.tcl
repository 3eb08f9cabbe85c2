# top memories, tile views and layers
set macro_masters {fakeram_256x128}
set block_views [list npu_tile build/npu_tile/npu_tile.lef \
  [dict create slow build/npu_tile/npu_tile_slow.lib fast build/npu_tile/npu_tile_fast.lib]]

set min_signal_layer M2
set max_signal_layer M7
set min_clock_layer M4
set place_density 0.60

# clock tree and hold
set cts_arguments {}
set hold_margin 15
set memory_clock_lead 100
set route_adjustment 0.25
