# Top clock tree: our own trunk to the tiles and the top's register groups,
# then setup and hold repair at both corners
source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/common/clock.tcl
source $flow_dir/common/reports.tcl

load_stage placed {slow fast}
apply_platform_dont_use
restrict_to_primary_vt
set_routing_layers -signal $min_signal_layer-$max_signal_layer \
  -clock $min_clock_layer-$max_signal_layer
set_wire_rc -clock -layer M5

# trunk, taps, their local trees and balance
source $flow_dir/npu_cluster/trunk.tcl
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# read_constraints sets the platform's clock wire values again.
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# The scan segments run through their leaves from the latest clock to the
# earliest (restitch.tcl gives the reason).
source $flow_dir/common/scan.tcl
source $flow_dir/npu_cluster/restitch.tcl
restitch_by_clock
estimate_parasitics -placement

# The input ports' hold is repaired at the ECO stage, on routed parasitics,
# and not here. Their minimum delay is referenced to the register nearest
# the mean clock arrival, which the placement estimate put 46 ps under the
# mean, and the tree stage padded these paths for it: after routing they
# held 49.7 ps of hold slack on average against an 8 ps margin, on 2,592
# buffers (runs/cluster_hold_census.rst). This exception is the flow's,
# for this stage's repair only; every later stage and sign-off read the
# SDC without it.
set_false_path -hold -from [all_inputs -no_clocks]
source $flow_dir/common/cts_repair.tcl
