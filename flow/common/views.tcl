# Abstract and timing view of the tile for the top, one corner a run
source [file join [file dirname [info script]] setup.tcl]

# With several corners loaded the fast view would get the slow clock to
# output, which hides hold at the top, so each corner runs alone. The view
# constraints drop set_driving_cell, which write_timing_model would count into
# every arc.
set corner $::env(VIEW_CORNER)
set ::env(NPU_SDC_USE) view
read_db $build_dir/$::env(VIEW_SOURCE).odb
read_liberty_corners $corner
read_constraints

if { $::env(VIEW_SOURCE) ni {floorplan pdn global placed} } {
  set_propagated_clock [all_clocks]
}
if { [file exists $build_dir/$::env(VIEW_SOURCE).spef] } {
  read_spef $build_dir/$::env(VIEW_SOURCE).spef
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name npu_tile_$corner -cell_name npu_tile $build_dir/npu_tile_$corner.lib

# The Liberty view gives only the earliest and latest clock sink, memories
# included. The tile's port budgets count from its registers' mean arrival,
# so that goes beside the view, and the top's trunk balances to it.
set stream [open $build_dir/npu_tile_$corner.clock w]
puts $stream [format "clk %.1f" [mean_clock_arrival clk]]
close $stream

# The abstract's obstructions reach the tile edges, so that the top routes
# nothing but M7 over a tile.
# The raw abstract stays out of the tile's folder, whose LEF files the GDS
# step reads, since a second npu_tile macro there stops it.
if { $corner eq "slow" } {
  file mkdir $build_dir/abstract
  write_abstract_lef -bloat_occupied_layers $build_dir/abstract/npu_tile_core.lef
  exec python3 $flow_dir/common/abstract_edges.py $build_dir/abstract/npu_tile_core.lef \
    $build_dir/npu_tile.lef >@ stdout
}
