# Hold slack of every endpoint under 60 ps, at SS and FF together, on a
# stage's database: with the placement estimate (STAGE=cts, as the tree
# stage's repair saw it) or with a SPEF (STAGE=droute SPEF=file, the routed
# database before the ECO stage). Writes "pin slack_ps" lines to OUT.
source flow/common/setup.tcl

set stage $::env(STAGE)
if { $stage ni {cts droute} } {
  error "STAGE must be cts or droute, not $stage"
}
if { ![file readable $build_dir/$stage.odb] } {
  error "missing $build_dir/$stage.odb"
}
set ::clock_tree_built 1
load_stage $stage {slow fast}
if { $stage eq "droute" } {
  if { ![file readable $::env(SPEF)] } {
    error "missing $::env(SPEF)"
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF)
  }
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set channel [open $::env(OUT) w]
set count 0
foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
                -slack_max 60] {
  puts $channel "[get_full_name [get_property $path endpoint]] [format %.2f [get_property $path slack]]"
  incr count
}
close $channel
if { $count == 0 } {
  error "no hold endpoint under 60 ps at $stage"
}
puts "HOLD SLACKS $stage: $count endpoints"
