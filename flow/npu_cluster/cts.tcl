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
source $flow_dir/common/restitch.tcl
restitch_by_clock
estimate_parasitics -placement

source $flow_dir/common/cts_repair.tcl
