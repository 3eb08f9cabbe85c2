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

# The input ports' hold is repaired at the ECO stage, on routed parasitics,
# and not here. Their minimum delay is referenced to the register nearest
# the mean clock arrival, and with the placement estimate that register sat
# 46 ps under the mean at the top. The tree stage padded these paths for
# it, and after routing they held 49.7 ps of hold slack on average at the
# top and 37.9 ps at the tile, against an 8 ps margin, on 2,592 and 1,821
# buffers (runs/cluster_hold_census.rst, runs/tile_hold_census.rst). This
# exception is the flow's, for this stage's repair only. Every later stage
# and sign-off read the SDC without it.
set_false_path -hold -from [all_inputs -no_clocks]
repair_hold -hold_margin $hold_margin -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# supplies of the cells added here
global_connect

report_stage_timing cts
report_worst_slack -min -digits 1
report_flavour_share
save_stage cts
