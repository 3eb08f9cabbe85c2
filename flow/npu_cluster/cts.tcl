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
write_db $build_dir/cts_tree.odb
report_clock_skew > [report_path cts].skew.rpt
report_clock_latency -include_internal_latency > [report_path cts].latency.rpt
report_stage_timing tree

# setup, then hold at both corners with margin for flat timing
release_other_vt
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations \
  -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# supplies of the cells added here
global_connect

report_stage_timing cts
report_worst_slack -min -digits 1
report_flavour_share
save_stage cts
