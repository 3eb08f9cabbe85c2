# Abstract and timing view of a routed level, one corner a session
source [file join [file dirname [info script]] .. common setup.tcl]

set corner $::env(VIEW_CORNER)
set handoff_dir $::env(HANDOFF_DIR)

source $flow_dir/handoff/blocks.tcl

read_db $build_dir/final.odb
read_liberty_corners $corner

# write_timing_model counts a port's driving cell into every arc, and with
# several corners loaded the fast view would get the slow clock to output.
# The view use of the constraints has no port drivers.
set ::env(NPU_SDC_USE) view
read_constraints

# Clocks are propagated only after the constraints, so that the port
# budgets carry no reference pin, which write_timing_model would have to
# replace and OpenSTA can't.
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner -cell_name $level $handoff_dir/${level}_$corner.lib

# The Liberty view gives only the earliest and latest clock sink, blocks
# and memories included. The port budgets count from the mean arrival at
# the level's own registers, so that goes beside the view in the form the
# top's trunk reads (NAME.clock), and a chip's tree can balance to it.
set mean [mean_clock_arrival clk]
if { $mean <= 0 } {
  puts "FAIL: no propagated clock arrival at the registers of $level"
  exit 1
}
set stream [open $handoff_dir/${level}_$corner.clock w]
puts $stream [format "clk %.1f" $mean]
close $stream

# The raw abstract stays in the work folder. The tile's keeps the flow's
# obstructions, which the top was routed against. The top's wires reach its
# edges, so its raw obstructions cover its pins and are drawn anew.
if { $corner eq "slow" } {
  set raw_dir $::env(HANDOFF_RAW_DIR)
  file mkdir $raw_dir
  write_abstract_lef -bloat_occupied_layers $raw_dir/${level}_core.lef
  if { $level eq "npu_tile" } {
    exec python3 $flow_dir/common/abstract_edges.py $raw_dir/${level}_core.lef \
      $handoff_dir/$level.lef >@ stdout
  } else {
    exec $::env(PYTHON_EXE) $flow_dir/handoff/abstract_obs.py $raw_dir/${level}_core.lef \
      $handoff_dir/$level.lef >@ stdout
  }
}
