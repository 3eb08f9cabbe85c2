# Timing-driven global placement
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/netlist.tcl
source $flow_dir/common/scan.tcl

load_stage pdn slow
apply_platform_dont_use
restrict_to_primary_vt

set_routing_layers -signal $min_signal_layer-$max_signal_layer \
  -clock $min_clock_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0.25

# Buffers from synthesis go, and every port gets its own buffer.
remove_buffers
buffer_ports -inputs -outputs

global_placement -timing_driven -routability_driven \
  -density $place_density -pad_left 1 -pad_right 1

# scan chains by location
if { $level eq "npu_tile" } {
  stitch_scan_chains 4
} else {
  stitch_cluster_chains 4
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

# supplies of the cells added here
global_connect

save_stage global
