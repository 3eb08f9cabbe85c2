# Global route, and repair on its parasitics
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/reports.tcl

load_stage cts {slow fast}
set ::clock_tree_built 1
read_constraints
apply_platform_dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer \
  -clock $min_clock_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $route_adjustment
set_wire_rc -clock -layer M5

# The level's own rules and repairs of chosen nets (the top's long buses)
# are procs of route_rules.tcl, called where the level defines them.
if { [file exists $flow_dir/$level/route_rules.tcl] } {
  source $flow_dir/$level/route_rules.tcl
}
if { [info procs level_route_rules] ne "" } {
  level_route_rules
}

pin_access
global_route -congestion_report_file [report_path groute].congestion.rpt \
  -congestion_iterations 100 -verbose
estimate_parasitics -global_routing
report_stage_timing routed_globally

# repair on global-route parasitics, then the moved nets routed again
# Hold is left to the tree stage before and the ECO stage after, on
# extracted parasitics. Here the top's hold repair ran for over an hour
# without finishing its first pass.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
if { [info procs level_net_repair] ne "" } {
  level_net_repair
}
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 10 -skip_buffer_removal
detailed_placement
# The incremental route keeps the routes of the nets that repair left
# alone. Where it ends congested (GRT-0116, as in the top's build with the
# scan order by clock arrival), every net is routed again from scratch, and
# that route must end with no overflow.
if { [catch { global_route -end_incremental \
                -congestion_report_file [report_path groute].congestion_repair.rpt } message] } {
  if { ![string match *GRT-0116* $message] } {
    error $message
  }
  puts "Global route: the incremental route ended congested, every net routed again"
  global_route -congestion_report_file [report_path groute].congestion_repair.rpt \
    -congestion_iterations 100 -verbose
}
estimate_parasitics -global_routing

# antenna diodes where the rules ask for them
repair_antennas -ratio_margin 30

global_connect
report_stage_timing groute
report_worst_slack -min -digits 1
report_flavour_share
save_stage groute
