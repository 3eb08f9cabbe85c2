# Long buses of the top at global route and in the ECO stage
source [file join [file dirname [info script]] buses.tcl]

proc level_route_rules { } {
  set strip [reserve_strip_layers 0.6]
  puts "Strip [join $strip {, }]: M2 capacity reduced by 0.6"
}

# Extraction reads a bus load's slew up to 1.7 times the global-route
# estimate, so at global route the buses are repaired to 55% of the limit.
# The ECO stage (the one that sets max_rounds) times on extracted
# parasitics and takes the common margin, in its first round only: after a
# round's reroute the global routes of the round's new nets are partial,
# and repair_design stopped on one of them (RSZ-0074).
proc level_net_repair { } {
  if { ![info exists ::max_rounds] } {
    repair_bus_slew 45
  } elseif { $::rounds == 1 } {
    repair_bus_slew 10
  }
}

# Clock trim on extracted parasitics, in the ECO stage's first round. In the
# third pass the routed taps came out 0 to 136 ps later than the tree
# stage's placement estimate, and unevenly (the east strip most), so every
# tap that drives registers or a memory is balanced again here on the same
# measure as at the tree stage: early taps get BUFx4 stages ahead of them,
# late ones shed theirs. Taps of clock gates are left as built.
source [file join [file dirname [info script]] .. common clock.tcl]
source [file join [file dirname [info script]] trunk_procs.tcl]

proc level_clock_trim { } {
  global block_views memory_clock_lead delay_step tile_launch_lag
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  set block_masters {}
  foreach {name lef libs} $block_views {
    lappend block_masters $name
  }
  set launch_registers [tile_launch_registers $block_masters]
  lassign [other_port_registers $launch_registers] port_registers register_count port_lead

  # tiles' registers
  set tiles {}
  foreach {name lef libs} $block_views {
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] getName] ne $name } {
        continue
      }
      set insertions [dict create]
      foreach corner {slow fast} {
        dict set insertions $corner [block_view_insertion $name $corner]
      }
      lappend tiles [list [$inst findITerm clk] $insertions]
    }
  }
  if { [llength $tiles] == 0 } {
    error "clock trim: no block instances"
  }
  set target [tile_register_arrival $tiles]

  # taps and the clock pins below them
  set taps {}
  foreach inst [$block getInsts] {
    if { ![regexp {^clk_tap_[0-9]+$} [$inst getName]] } {
      continue
    }
    set pins {}
    set lead 0
    set gated 0
    foreach net [concat [list [[$inst findITerm Y] getNet]] [clock_tree_nets [[$inst findITerm Y] getNet]]] {
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          continue
        }
        set master [[$iterm getInst] getMaster]
        if { [regexp {^(BUF|CKINV|INV)} [$master getName]] } {
          continue
        }
        if { [string match ICG* [$master getName]] } {
          set gated 1
        } elseif { [$master isBlock] } {
          set lead $memory_clock_lead
        } elseif { [dict exists $launch_registers [[$iterm getInst] getName]] } {
          set lead [expr -$tile_launch_lag]
        } elseif { [dict exists $port_registers [[$iterm getInst] getName]] && $lead == 0 } {
          set lead $port_lead
        }
        lappend pins $iterm
      }
    }
    if { !$gated && [llength $pins] > 0 } {
      lappend taps [list $inst [list $pins] $lead]
    }
  }

  set step 0.0
  foreach scene [dict keys $target] {
    set step [expr $step + [dict get $delay_step $scene]]
  }
  puts [format "Clock trim: target %s, %s" [format_arrivals $target] [report_taps $taps $target]]

  # Every tap is timed before any changes. Where most taps are late or
  # early, the tiles' own branch moves first, by stages ahead of the tile
  # tree, and each tap's offset counts that move.
  set offsets {}
  foreach tap $taps {
    lappend offsets [tap_offset $tap $target]
  }
  set register_offsets {}
  foreach tap $taps offset $offsets {
    if { [lindex $tap 2] == 0 } {
      lappend register_offsets $offset
    }
  }
  set register_offsets [lsort -real $register_offsets]
  set median [lindex $register_offsets [expr [llength $register_offsets] / 2]]
  set tile_root [$block findInst clk_trunk_tile]
  set tile_chain {}
  set driver [clock_net_driver [[$tile_root findITerm A] getNet]]
  while { $driver ne "" && [regexp {^clk_trunk_tile_delay_[0-9]+$} [[$driver getInst] getName]] } {
    set tile_chain [linsert $tile_chain 0 [$driver getInst]]
    set driver [clock_net_driver [[[$driver getInst] findITerm A] getNet]]
  }
  set tile_count [expr int(round(-$median / $step))]
  if { $tile_count > 0 } {
    add_delay [$tile_root findITerm A] $tile_count $tile_chain clk_trunk_tile
  } elseif { $tile_count < 0 } {
    set tile_count [expr -min(-$tile_count, [llength $tile_chain])]
    remove_delay [expr -$tile_count] $tile_chain
  }
  puts [format "Clock trim: median tap %+.1f ps early (summed), tile tree %+d of %d delay stages" \
    $median $tile_count [llength $tile_chain]]
  set offsets [lmap offset $offsets { expr $offset + $tile_count * $step }]
  set added 0
  set removed 0
  set late 0
  foreach tap $taps offset $offsets {
    set buffer [lindex $tap 0]
    set name [$buffer getName]
    set pin [$buffer findITerm A]
    set chain {}
    set driver [clock_net_driver [$pin getNet]]
    while { $driver ne "" && [regexp "^${name}_delay_\[0-9\]+\$" [[$driver getInst] getName]] } {
      set chain [linsert $chain 0 [$driver getInst]]
      set driver [clock_net_driver [[[$driver getInst] findITerm A] getNet]]
    }
    set count [expr int(round($offset / $step))]
    if { $count > 0 } {
      add_delay $pin $count $chain $name
      incr added $count
    } elseif { $count < 0 } {
      set shed [expr min(-$count, [llength $chain])]
      remove_delay $shed $chain
      incr removed $shed
      if { $shed < -$count } {
        incr late
      }
    }
    puts [format "Clock trim %s: %+.1f ps early (summed), %d delay stages, %+d" $name $offset \
      [llength $chain] [expr { $count > 0 ? $count : -min(-$count, [llength $chain]) }]]
  }
  puts "Clock trim: $added delay stages added, $removed removed, $late taps late with none to shed"
}
