# Detailed route
source [file join [file dirname [info script]] setup.tcl]

load_stage groute slow
set_routing_layers -signal $min_signal_layer-$max_signal_layer \
  -clock $min_clock_layer-$max_signal_layer

file mkdir $build_dir/reports
detailed_route -output_drc $build_dir/reports/droute_drc.rpt \
  -or_seed 1 -drc_report_iter_step 10 -verbose 1
check_antennas -report_file $build_dir/reports/droute_antenna.rpt
save_stage droute
