# Electrical repair, setup repair and detailed placement
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/reports.tcl

load_stage global slow
apply_platform_dont_use
restrict_to_primary_vt
set_routing_layers -signal $min_signal_layer-$max_signal_layer \
  -clock $min_clock_layer-$max_signal_layer

# The half-density strips beside the memories served global placement. The
# detailed placer takes any blockage as full, so they go now.
foreach blockage [[ord::get_db_block] getBlockages] {
  if { [$blockage getMaxDensity] < 100 } {
    odb::dbBlockage_destroy $blockage
  }
}

# slew, capacitance and fanout, in the first flavour only
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
estimate_parasitics -placement
report_stage_timing resized

# setup repair, SLVT allowed
release_other_vt
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 10
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# supplies of the cells added here
global_connect

report_stage_timing placed
report_flavour_share
save_stage placed
