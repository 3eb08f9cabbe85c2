# The end of both levels' clock tree stage, sourced once the tree is built
# and the clock nets are repaired: the tree is saved and reported, setup
# and then hold are repaired at both corners, with margin for flat timing,
# and the stage is saved.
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
