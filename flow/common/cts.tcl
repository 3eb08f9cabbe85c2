# Tile clock tree, then setup and hold repair at both corners
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/clock.tcl
source $flow_dir/common/reports.tcl

load_stage placed {slow fast}
apply_platform_dont_use
restrict_to_primary_vt
set_routing_layers -signal $min_signal_layer-$max_signal_layer \
  -clock $min_clock_layer-$max_signal_layer

# Clock wires are estimated on M5 (19 ohm/um) until the constraints are
# read again, which set the platform's 51 ohm/um for the rest of the stage.
set_wire_rc -clock -layer M5

# tree
# The builder balanced the gated branches by delaying the free ones and put
# the tile's registers at 290 to 400 ps. Our own tree has leaves of at most
# 20 registers and six loads a branch.
set memory_clocks [detach_memory_clocks]
split_clock_gates $clock_gate_size $clock_vt
build_clock_tree [[ord::get_db_block] findNet clk] 20 6 $clock_vt
detailed_placement

# Port budgets now count from the registers' mean arrival, so the
# constraints are read again on the built tree.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
reattach_memory_clocks $memory_clocks $memory_clock_lead
estimate_parasitics -placement
repair_clock_nets
detailed_placement
read_constraints
repair_clock_nets
detailed_placement
read_constraints
estimate_parasitics -placement

# The chains run through their leaves from the latest clock to the earliest
# (restitch.tcl gives the reason).
source $flow_dir/common/scan.tcl
source $flow_dir/common/restitch.tcl
restitch_by_clock
estimate_parasitics -placement
source $flow_dir/common/cts_repair.tcl
