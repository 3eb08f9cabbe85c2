# Timing ECO on the routed database, judged on extracted parasitics
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/reports.tcl
source $flow_dir/common/reroute.tcl

# A level may route each ECO round in an OpenROAD session of its own
# (eco_round_sessions in its settings): such a session starts from the
# saved eco.odb and the state that the round before it wrote.
set resume [info exists ::env(ECO_RESUME)]
load_stage [expr { $resume ? "eco" : "droute" }] {slow fast}
set ::clock_tree_built 1
read_constraints
if { [file exists $flow_dir/$level/route_rules.tcl] } {
  source $flow_dir/$level/route_rules.tcl
}
apply_platform_dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer \
  -clock $min_clock_layer-$max_signal_layer

# Slack on extracted parasitics of the database as saved
proc routed_slack { } {
  global build_dir flow_dir
  set spef $build_dir/eco.spef
  exec env EXTRACT_DB=$build_dir/eco.odb EXTRACT_SPEF=$spef \
    openroad -no_init -exit -threads 4 $flow_dir/common/extract.tcl \
    > $build_dir/logs/eco_extract.log 2>@1
  read_extracted $spef
  return [list [sta::worst_slack -max] [sta::worst_slack -min]]
}

# Hold misses on routed parasitics, instance pins only: pin -> slack (ps)
proc hold_misses { } {
  set misses [dict create]
  foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 200 \
                      -endpoint_path_count 1] {
    set name [get_full_name [$path_end pin]]
    if { [llength [get_ports -quiet $name]] == 0 } {
      dict set misses $name [sta::time_sta_ui [$path_end slack]]
    }
  }
  return $misses
}

# A miss that the last round's repair left exactly as it was gets buffers
# right at the pin: on the tile's scan_in[3] the repair buffered the
# neighbouring ports' paths instead, round after round. A BUFx2 adds at
# least 9 ps at FF.
proc mend_hold_misses { misses earlier margin } {
  global primary_vt
  set mended 0
  dict for {name slack} $misses {
    if { ![dict exists $earlier $name] || abs([dict get $earlier $name] - $slack) > 0.5 } {
      continue
    }
    set box [[[sta::sta_to_db_pin [get_pins $name]] getInst] getBBox]
    set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    set stages [expr int(ceil((-$slack + $margin) / 9.0))]
    for { set stage 0 } { $stage < $stages } { incr stage } {
      set index 0
      while { [[ord::get_db_block] findInst hold_mend_$index] ne "NULL" } {
        incr index
      }
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_$primary_vt -load_pins [get_pins $name] \
        -location $location -buffer_name hold_mend_$index -net_name hold_mend_${index}_net
    }
    puts [format "Hold mended at %s: %.1f ps, %d buffers" $name $slack $stages]
    incr mended
  }
  return $mended
}

if { !$resume } {
  save_stage eco
  lassign [routed_slack] setup hold
  puts [format "Routed before ECO: setup %.1f ps, hold %.1f ps" $setup $hold]
  report_stage_timing routed
}

# A level can trim its clock on the extracted parasitics (level_clock_trim
# in its route_rules.tcl). The trim runs ahead of the repairs in the first
# two rounds, and a third then repairs on the rerouted clock. In the top's
# fourth pass one trim left taps 45 ps early and 36 ps late at SS, since the
# delay stages ahead of the tile tree moved the tiles' registers by more
# than the trim had assumed. Such a level may take a fourth round, a repair
# only, if the third leaves a miss: in the fourth pass the second trim left
# setup at -13.2 ps and hold at -8.0 ps for the third round to repair.
set max_rounds 2
set trim_pending [expr { [info procs level_clock_trim] ne "" }]
if { $trim_pending } {
  set max_rounds 4
}
set rounds 0
if { $resume } {
  source $build_dir/eco_state.tcl
  read_extracted $build_dir/eco.spef
  puts [format "ECO resumed after round %d: setup %.1f ps, hold %.1f ps" $rounds $setup $hold]
}
while { ($setup < 0 || $hold < 0 || $trim_pending) && $rounds < $max_rounds } {
  incr rounds
  set misses [hold_misses]
  set before [net_signatures]

  set masters [cell_masters]

  global_route -start_incremental
  release_other_vt
  if { $trim_pending } {
    level_clock_trim
    set trim_pending [expr { $rounds < 2 }]
  }
  if { $rounds > 1 } {
    puts "Hold misses left as they were, mended: [mend_hold_misses $misses $earlier_misses 8]"
  }
  set earlier_misses $misses
  if { [info procs level_net_repair] ne "" } {
    level_net_repair
  }
  if { $setup < 0 } {
    repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 5 -skip_buffer_removal
  }
  # The top already carries more hold buffers than the repair's default
  # share of 20%.
  if { ![info exists hold_buffer_percent] } {
    set hold_buffer_percent 40
  }
  repair_hold -hold_margin 8 -max_buffer_percent $hold_buffer_percent

  puts "ECO round $rounds: [reroute_edits $masters $before eco] nets touched"
  save_stage eco

  lassign [routed_slack] setup hold
  puts [format "Routed after ECO round %d: setup %.1f ps, hold %.1f ps" $rounds $setup $hold]

  # The top's router crashed in pin access (Signal 11) in the second
  # detailed route of one session, twice, so there the next round runs in
  # a new session, which eco_rounds.sh starts once this one has ended. A
  # session that waited on the next one held its memory: three nested
  # sessions of the top took 44 GB, and the kernel killed one.
  if { [info exists eco_round_sessions] && ($setup < 0 || $hold < 0 || $trim_pending) && \
         $rounds < $max_rounds } {
    set channel [open $build_dir/eco_state.tcl w]
    foreach name {rounds trim_pending setup hold earlier_misses} {
      puts $channel [list set $name [set $name]]
    }
    close $channel
    close [open $build_dir/eco_next w]
    exit
  }
}

report_stage_timing eco
report_flavour_share
