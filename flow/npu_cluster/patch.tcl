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
#   everywhere.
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
