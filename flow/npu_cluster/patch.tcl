# Last fixes on the top's routed database after the ECO stage, judged on
# the ECO stage's extraction (eco.spef). The final stage fills the result.
#
# What it fixes, each from the fourth pass's sign-off (runs/cluster_fourth_pass.rst),
# and tried on that pass's routed top (runs/cluster_patch_trial.rst):
# - data pins over 90% of the 320 ps slew limit at SS: their nets are
#   repaired, every other net held (one pin, 329 ps, a tile's scan input);
# - clock leaves over 55 ps of slew at SS are split in two (two pins of
#   mouth station 3 at 94.5 ps at TT against 60 ps);
# - a local clock leaf whose earliest port register is more than 36 ps
#   ahead of the mean of the top's registers at SS gets BUFx4 stages ahead
#   of its buffer, as long as its latest stays 36 ps short of the mean
#   (three port registers 53.4 ps from the mean against 47.2 ps in the
#   fourth pass, 260 at up to 72.2 ps once the tile-launch registers ran
#   late);
# - a leaf of tile-launch registers whose earliest tile pin changes less
#   than 24 ps after the tile's register mean at FF gets stages too;
# - a scan chain's last flop that is a tile-launch register and more than
#   36 ps after the mean moves above its leaf buffer;
# - hold into the tiles is repaired with 4 ps more clock uncertainty at the
#   tiles' clock pins (flat timing read those paths 8.2 ps worse than the
#   tile views, and the ECO left them at 6.9 ps; with 2 ps the trial left
#   one endpoint at -0.1 ps in flat timing), with the ECO's 8 ps margin
#   everywhere;
# - register pins whose hold from an input port is short once the inputs
#   count from the tiles' registers, as in flat timing, get BUFx2 stages at
#   the pin (runs/flat_input_hold.rst).
source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/common/reports.tcl
source $flow_dir/common/reroute.tcl
source $flow_dir/npu_cluster/route_rules.tcl

load_stage eco {slow fast}
set ::clock_tree_built 1
read_extracted $build_dir/eco.spef
apply_platform_dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer \
  -clock $min_clock_layer-$max_signal_layer
set block [ord::get_db_block]
sta::worst_slack_cmd max
puts [format "Patch, before: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

remove_fillers
set masters [cell_masters]
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}
set before [net_signatures]
global_route -start_incremental
release_other_vt

# 1. clock leaves over 55 ps at SS; the leaf buffer stays where it was routed
puts "Patch: clock leaves split [split_slow_leaves 55]"
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $places $name] && [dict get $places $name] ne [$inst getLocation] } {
    $inst setLocation {*}[dict get $places $name]
  }
}

# 2. early port register leaves: arrivals at SS of the top's register
# clock pins. The mean counts every register of the top, as sign-off's port
# budgets and its port register skew do, so it includes the registers that
# the tree runs late on purpose (tile_launch_lag and port_register_lag).
# Only leaves that clock port registers are judged, since only those count
# in the port skew, and the launch registers' leaves are never delayed. A
# leaf whose earliest port register is more than 36 ps ahead of the mean
# gets as many BUFx4 stages as bring it within 36 ps, while its latest
# register stays 36 ps short of the mean.
sta::worst_slack_cmd max
set block_masters {}
foreach {name lef libs} $block_views {
  lappend block_masters $name
}
set launch_registers [tile_launch_registers $block_masters]
set port_registers [port_registers]

# The scan chains' last flops, which port_registers counts as well
set chain_ends [dict create]
foreach cell [get_fanin -to [get_ports scan_out*] -startpoints_only -only_cells -trace_arcs timing] {
  if { [regexp {^(DFF|SDF)} [get_property $cell ref_name]] } {
    dict set chain_ends [[sta::sta_to_db_inst $cell] getName] 1
  }
}
set arrivals [dict create]
set port_leaves [dict create]
set total 0.0
set count 0
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
  set iterm [sta::sta_to_db_pin $pin]
  if { [[[$iterm getInst] getMaster] isBlock] } {
    continue
  }
  set slow [dict get [clock_arrivals $iterm] slow]
  set total [expr $total + $slow]
  incr count
  set name [[$iterm getInst] getName]
  if { ![dict exists $launch_registers $name] } {
    dict lappend arrivals [[$iterm getNet] getName] $slow
    if { [dict exists $port_registers $name] } {
      dict lappend port_leaves [[$iterm getNet] getName] $slow
    }
  }
}
set mean [expr $total / $count]
set stage [dict get $delay_step slow]
set delayed 0
dict for {name ports} $port_leaves {
  set values [dict get $arrivals $name]
  set early [tcl::mathfunc::min {*}$ports]
  set late [tcl::mathfunc::max {*}$values]
  set stages 0
  while { $early + $stages * $stage < $mean - 36 && $late + ($stages + 1) * 1.2 * $stage < $mean + 36 } {
    incr stages
  }
  if { $stages > 0 } {
    set net [$block findNet $name]
    set leaf [[clock_net_driver $net] getInst]
    add_delay [$leaf findITerm A] $stages {} [$leaf getName]
    puts [format "Patch: leaf %s, %d registers at %.1f to %.1f ps against a mean of %.1f ps, %d stages" \
      [$leaf getName] [llength $values] $early $late $mean $stages]
    incr delayed
  }
}
puts "Patch: $delayed early leaves delayed"

# 2b. late enough into the tiles: the tile's SDC takes its data inputs to
# change no earlier than 20 ps after its registers' mean (flat timing holds
# every pin to it). At FF, the earliest change at each tile data pin is
# taken at the driver of the pin's net, as flat timing takes it, against
# its tile's clock pin plus the tile view's insertion, and is charged to
# the clock leaf of the register behind it (through buffers and
# inverters). A leaf whose earliest pin changes under 24 ps gets BUFx4
# stages ahead of its buffer (about 12 ps each at FF), since the first
# routed build of the lag left tile 1 at 18.9 ps in flat timing
# (u_tile1/wgt_kind[1]). Taken at the register's output instead, the
# measure missed the hold buffers between register and pin and read 73
# leaves short where flat timing found one.
set tile_means [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] in $block_masters } {
    dict set tile_means [$inst getName] [expr [dict get [clock_arrivals [$inst findITerm clk]] fast] + \
      [block_view_insertion [[$inst getMaster] getName] fast]]
  }
}
set launch_leaves [dict create]
foreach inst [$block getInsts] {
  if { ![dict exists $tile_means [$inst getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || ![regexp {^(act|wgt|cfg)_} [[$iterm getMTerm] getName]] } {
      continue
    }
    set driver [clock_net_driver [$iterm getNet]]
    if { $driver eq "" } {
      error "tile pin [$inst getName]/[[$iterm getMTerm] getName] has no driver"
    }
    set earliest ""
    foreach vertex [[get_pins [driver_pin_name $driver]] vertices] {
      foreach edge {rise fall} {
        set paths [$vertex path_iterator $edge min]
        while { [$paths has_next] } {
          set arrival [sta::time_sta_ui [[$paths next] arrival]]
          if { $earliest eq "" || $arrival < $earliest } {
            set earliest $arrival
          }
        }
        $paths finish
      }
    }
    if { $earliest eq "" } {
      continue
    }
    set register [$driver getInst]
    for { set depth 0 } { $depth < 8 && ![dict exists $launch_registers [$register getName]] } { incr depth } {
      set input [$register findITerm A]
      if { ![regexp {^(BUF|INV|HB)} [[$register getMaster] getName]] || $input eq "NULL" || \
             [$input getNet] eq "NULL" } {
        break
      }
      set upstream [clock_net_driver [$input getNet]]
      if { $upstream eq "" } {
        break
      }
      set register [$upstream getInst]
    }
    if { ![dict exists $launch_registers [$register getName]] } {
      continue
    }
    set launch [expr $earliest - [dict get $tile_means [$inst getName]]]
    set net [[[$register findITerm CLK] getNet] getName]
    set pin [$inst getName]/[[$iterm getMTerm] getName]
    if { ![dict exists $launch_leaves $net] || $launch < [lindex [dict get $launch_leaves $net] 0] } {
      dict set launch_leaves $net [list $launch $pin]
    }
  }
}
set fast_stage [dict get $delay_step fast]
set delayed 0
dict for {name entry} $launch_leaves {
  lassign $entry launch pin
  if { $launch < 24 } {
    set stages [expr int(ceil((24 - $launch) / $fast_stage))]
    set leaf [[clock_net_driver [$block findNet $name]] getInst]
    add_delay [$leaf findITerm A] $stages {} [$leaf getName]
    puts [format "Patch: launch leaf %s, %s at %.1f ps after its tile's mean at FF, %d stages" \
      [$leaf getName] $pin $launch $stages]
    incr delayed
  }
}
puts "Patch: $delayed launch leaves delayed"

# 2c. late scan chain ends. Where a chain's last flop is also a tile-launch
# register, its lag can take it past the port skew limit: in the tree's
# first build with the port register lag, two such flops of mouth station 3
# were 51.5 and 53.4 ps after the mean at SS against 47.2 ps, while the
# earliest tile input change at FF was 35.0 ps at tile 3 in flat timing. A
# chain end more than 36 ps after the mean moves to the input net of its
# leaf buffer, which takes that buffer's delay (about 20 ps at SS) off its
# clock; flat timing then holds its launch into the tile.
sta::worst_slack_cmd max
set moved 0
dict for {name flag} $chain_ends {
  if { ![dict exists $launch_registers $name] } {
    continue
  }
  set clock [[$block findInst $name] findITerm CLK]
  set slow [dict get [clock_arrivals $clock] slow]
  if { $slow <= $mean + 36 } {
    continue
  }
  set leaf [[clock_net_driver [$clock getNet]] getInst]
  set parent [[$leaf findITerm A] getNet]
  $clock disconnect
  $clock connect $parent
  puts [format "Patch: chain end %s at %.1f ps against a mean of %.1f ps, moved above %s" \
    $name $slow $mean [$leaf getName]]
  incr moved
}
puts "Patch: $moved late chain ends moved"

# 3. data slew over 90% of the limit at SS
set nets {}
foreach pin [get_pins -hierarchical *] {
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  if { ![string is double -strict $rise] || ![string is double -strict $fall] || max($rise, $fall) <= 288 } {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL" } {
    continue
  }
  if { [[$iterm getNet] getName] ni [lmap net $nets { $net getName }] } {
    lappend nets [$iterm getNet]
    puts [format "Patch: slew %.1f ps at %s" [expr max($rise, $fall)] [get_full_name $pin]]
  }
}
puts "Patch: [llength $nets] nets over 288 ps of slew"
if { [llength $nets] > 0 } {
  set held {}
  foreach net [$block getNets] {
    if { $net ni $nets && ![$net isDoNotTouch] && ![$net isSpecial] } {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  repair_design -slew_margin 10 -cap_margin 10
  foreach net $held {
    $net setDoNotTouch 0
  }
}

# 4. setup, then hold with 2 ps more at the tiles' clock pins
set tile_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "npu_tile" } {
    lappend tile_pins [$inst getName]/clk
  }
}
set_clock_uncertainty -hold 12 [get_pins $tile_pins]
if { [sta::worst_slack -max] < 0 } {
  repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 5 -skip_buffer_removal
}
repair_hold -hold_margin 8 -max_buffer_percent 60

# 5. input hold against the tiles' registers. Sign-off's port delays count
# from the mean clock arrival of the top's registers, which the tile-launch
# and port register lags put after the tiles' registers (548.2 against
# 509.1 ps at SS and 376.3 against 352.4 ps at FF on a trial ECO stage,
# runs/flat_input_hold.rst). In the flat netlist the same SDC counts from
# the mean of every register, the tiles' 19,888 included, which lies between
# the two, about 32 ps before the top's at SS. Repaired against the top's
# mean alone, the second 1.1 build's inputs read -14.3 ps of hold at SS and
# -7.0 ps at FF in flat timing. Here the flat mean is computed from the
# top's registers as sign-off counts them and each tile's registers (flops
# and latches of the tile's netlist) at its clock pin plus the view's
# insertion, and the inputs' minimum delay counts from the top register
# nearest that mean that is not later than it at either corner. Each
# register pin whose hold from an input is then under the margin at either
# corner (9 ps against the flat mean, at least 4 ps against the reference)
# gets BUFx2 stages right at the pin, at least 9 ps each at FF and 20 ps at
# SS, as many as its setup at SS takes at 25 ps a stage with 15 ps to
# spare; a pin without that room is listed. In the first two release
# candidates the room was read in ps where the timer gives seconds, so it
# never bound: u_store/pending_address[4] took two stages of 23.9 and
# 21.7 ps at SS on +47 ps of setup, and sign-off read -2.8 ps on it from
# lnk_valid (+1.4 ps in the flow).
# - At the pin, each new cell drives a short net, and the input's own wire
#   keeps its extraction. repair_timing put its cells at the ports' ends of
#   the long nets instead: on the extraction its new nets had no wire, and
#   setup fell from +15.5 to -113.5 ps (lnk_dest[0] to
#   u_ingress/act_valid[0]); with placement estimates, which read these
#   paths up to 51 ps faster than the extraction, it padded them to -24.7 ps
#   of setup (lnk_data[120] to u_ingress/beat_data[120]).
# - The margin: with 4 ps against the tiles' registers, flat timing read
#   +4.2 ps at FF in func mode and +0.2 ps in shift mode (lnk_valid to
#   u_ingress/beat_stage[0]), whose reference came 4.8 ps earlier; 9 ps
#   against the flat mean leaves about 4 ps in both modes.
# - The constraints are read again before the cells go in.
lassign [::clock_arrival::measure clk] clock_name register_pins top_means
set tile_means [dict create]
set tile_count 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ni $block_masters } {
    continue
  }
  incr tile_count
  set at [::clock_arrival::at_vertex [lindex [[get_pins [$inst getName]/clk] vertices] 0] rise 1]
  if { ![dict exists $at clk] } {
    error "clock pin of [$inst getName] is not timed"
  }
  dict for {corner time} [dict get $at clk] {
    set total [expr { [dict exists $tile_means $corner] ? [dict get $tile_means $corner] : 0.0 }]
    dict set tile_means $corner [expr { $total + $time + [block_view_insertion [[$inst getMaster] getName] $corner] * 1e-12 }]
  }
}
set tile_means [dict map {corner total} $tile_means { expr { $total / $tile_count } }]
# the tile's registers, from its routed netlist beside its views
set tile_netlist [file join [file dirname [lindex $block_views 1]] final.v]
if { ![file readable $tile_netlist] } {
  error "tile netlist $tile_netlist not found"
}
set channel [open $tile_netlist]
set tile_registers 0
while { [gets $channel line] >= 0 } {
  if { [regexp {^\s*(DFF|SDF|DLL|DHL)\S*_ASAP7_75t_\S+\s} $line] } {
    incr tile_registers
  }
}
close $channel
if { $tile_registers == 0 } {
  error "no register in $tile_netlist"
}
set top_registers [dict size $register_pins]
set flat_means [dict map {corner time} $top_means {
  expr { ($top_registers * $time + $tile_count * $tile_registers * [dict get $tile_means $corner]) /
         ($top_registers + $tile_count * $tile_registers) }
}]
puts "Patch: $top_registers registers at the top, $tile_registers in each of $tile_count tiles"
# The reference is the register nearest the flat mean among those that are
# not later than it at either corner: the nearest at both corners without
# that bound was 4.8 ps later than the flat mean at FF, which the margin
# for shift mode does not cover.
set input_reference ""
dict for {pin corners} $register_pins {
  set offset 0.0
  set late 0
  dict for {corner time} $corners {
    set offset [expr { max($offset, [dict get $flat_means $corner] - $time) }]
    if { $time > [dict get $flat_means $corner] } {
      set late 1
    }
  }
  if { $late } {
    continue
  }
  if { $input_reference eq "" || $offset < $reference_offset } {
    set input_reference $pin
    set reference_offset $offset
  }
}
if { $input_reference eq "" } {
  error "no register of the top is clocked before the flat mean at both corners"
}
dict for {corner time} $top_means {
  puts [format "Patch: %s: top's registers %.1f ps, tiles' registers %.1f ps, flat mean %.1f ps, input reference %.1f ps" \
    $corner [expr { $time * 1e12 }] [expr { [dict get $tile_means $corner] * 1e12 }] \
    [expr { [dict get $flat_means $corner] * 1e12 }] [expr { [dict get $register_pins $input_reference $corner] * 1e12 }]]
}
puts "Patch: input reference [get_full_name $input_reference]"
set data_inputs [dict create]
foreach port [all_inputs] {
  if { [get_full_name $port] ni {clk rst_n axi_rst_n} } {
    dict set data_inputs [get_full_name $port] 1
  }
}
set_input_delay -min 0 -clock clk -reference_pin $input_reference \
  [get_ports [dict keys $data_inputs]]
# The margin is 9 ps against the flat mean, less the reference's lead on
# it at that corner, and at least 4 ps against the reference.
set input_margins [dict create]
foreach corner {slow fast} {
  set lead [expr { ([dict get $flat_means $corner] - [dict get $register_pins $input_reference $corner]) * 1e12 }]
  dict set input_margins $corner [expr { max(4.0, 9.0 - $lead) }]
}
puts [format "Patch: input hold margin %.1f ps at SS and %.1f ps at FF" \
  [dict get $input_margins slow] [dict get $input_margins fast]]
set short [dict create]
foreach corner {slow fast} {
  foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max [dict get $input_margins $corner] \
                      -group_path_count 5000 -endpoint_path_count 1] {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [$path_end pin]]
    if { ![dict exists $data_inputs $start] || [llength [get_ports -quiet $end]] > 0 } {
      continue
    }
    dict set short $end $corner [sta::time_sta_ui [$path_end slack]]
  }
}
read_constraints
set_clock_uncertainty -hold 12 [get_pins $tile_pins]
set padded 0
set stage_count 0
dict for {name slacks} $short {
  set stages 0
  foreach {corner step} {fast 9.0 slow 20.0} {
    if { [dict exists $slacks $corner] } {
      set stages [expr { max($stages, int(ceil(([dict get $input_margins $corner] - [dict get $slacks $corner]) / $step))) }]
    }
  }
  set setup_end [lindex [find_timing_paths -path_delay max -corner slow -to [get_pins $name]] 0]
  if { $setup_end eq "" } {
    error "input hold at $name: no setup path to judge its room by"
  }
  set setup [sta::time_sta_ui [$setup_end slack]]
  set room [expr { int(floor(($setup - 15) / 25.0)) }]
  if { $room < $stages } {
    puts [format "Patch: input hold at %s: %s, setup %.1f ps, room for %d of %d stages" \
      $name $slacks $setup [expr max($room, 0)] $stages]
    set stages [expr max($room, 0)]
  }
  set box [[[sta::sta_to_db_pin [get_pins $name]] getInst] getBBox]
  set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  for { set stage 0 } { $stage < $stages } { incr stage } {
    set index 0
    while { [$block findInst hold_input_$index] ne "NULL" } {
      incr index
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_$primary_vt -load_pins [get_pins $name] \
      -location $location -buffer_name hold_input_$index -net_name hold_input_${index}_net
  }
  if { $stages > 0 } {
    incr padded
    incr stage_count $stages
  }
}
puts "Patch: input hold against the tiles' registers: [dict size $short] pins under the margin, $padded padded with $stage_count stages"

puts "Patch: [reroute_edits $masters $before patch] nets touched"
save_stage patch

# slack on the extraction of the saved database, in a session of its own,
# since extraction drops the router's patches from the database it reads
exec env EXTRACT_DB=$build_dir/patch.odb EXTRACT_SPEF=$build_dir/patch.spef \
  openroad -no_init -exit -threads 4 $flow_dir/common/extract.tcl \
  > $build_dir/logs/patch_extract.log 2>@1
read_extracted $build_dir/patch.spef
set_clock_uncertainty -hold 8 [get_pins $tile_pins]
puts [format "Patch, after: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
report_stage_timing patch
report_flavour_share
