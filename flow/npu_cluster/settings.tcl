# top memories, tile views and layers
set macro_masters {fakeram_256x128}
set block_views [list npu_tile build/npu_tile/npu_tile.lef \
  [dict create slow build/npu_tile/npu_tile_slow.lib fast build/npu_tile/npu_tile_fast.lib]]

set min_signal_layer M2
set max_signal_layer M7
set min_clock_layer M4
set place_density 0.60

# clock tree and hold
# The trunk, its taps and their local trees are SLVT like the tiles' own
# trees, so that the top's branches and the tiles' scale alike from SS to
# FF. A BUFx4 delay stage is about 20 ps at SS and 12 ps at FF. Clock gates
# stay whole: split into copies of 32 registers, or only moved to their
# registers, they put the tiles' registers 65 to 215 ps later at the tree
# stage than whole gates did (575 to 725 ps at SS, against 510 ps).
set clock_vt SL
set delay_step {slow 20 fast 12 typical 15}
set cts_arguments {}
# The tree stage repairs hold to 12 ps: the ECO stage's 8 ps, which flat
# timing takes inside the tile, and 4 ps that routing takes. From the tree
# stage to detailed route the tile's endpoints near the margin lost 0.1 ps
# of hold slack at the median and 4.4 ps at the 99th percentile; each
# picosecond of margin cost the tile's tree stage 25 delay cells
# (runs/tile_hold_census.rst).
set hold_margin 12
set memory_clock_lead 100
# The mouth stations' registers that launch into the tiles' data pins run
# late by this much at SS (scaled with the tiles' register arrival at the
# other corners, about 41 ps at FF). The tile's SDC takes their data to
# change no earlier than 20 ps after its registers' mean clock, and with
# these registers balanced to that mean, flat timing read the change as
# early as -8.6 ps at FF (runs/cluster_patch_trial.rst): the top's early
# derate on their clock path and the tap spread take more than the
# flop's 32.7 ps. Their hold from the strip buses is repaired at the top,
# and their setup into the tiles had 375 ps to spare at SS.
set tile_launch_lag 60
# That moves the mean clock arrival of the top's registers, from which
# sign-off counts the port budgets and the port register skew, about 34 ps
# later at SS, and left 260 of 613 port registers up to 72.2 ps ahead of it
# against 47.2 ps (runs/cluster_launch_lag.rst). The other port registers
# therefore run late by their share of the lag (port_register_lag in
# trunk_procs.tcl, about 40 ps), which their paths into the top's logic
# can take: the least setup slack from or into a port register was 123 ps.
set route_adjustment 0.25

# ECO
set eco_round_sessions 1
