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
# Hold into the tiles is repaired with 10 ps more clock uncertainty at the
# tiles' clock pins (18 ps in place of the SDC's 8 ps), for the ECO's
# repairs only. The top times a tile by its views, and in the fourth pass
# flat timing read the paths from the mouth stations into the tiles 8.2 ps
# worse than the views did (-1.3 ps against +6.9 ps at FF). A clock
# uncertainty on a pin replaces the clock's for the checks captured at that
# pin, so only paths into the tiles get the margin; paths out of the tiles
# keep the SDC's.
proc level_eco_constraints { } {
  global block_views
  set pins {}
  foreach {name lef libs} $block_views {
    foreach inst [[ord::get_db_block] getInsts] {
      if { [[$inst getMaster] getName] eq $name } {
        lappend pins [$inst getName]/clk
      }
    }
  }
  if { [llength $pins] == 0 } {
    error "no block clock pins for the ECO's hold margin"
  }
  set_clock_uncertainty -hold 18 [get_pins $pins]
  puts "ECO constraints: hold uncertainty 18 ps at [llength $pins] block clock pins"
}

# In the fourth pass the only slew miss at sign-off (329 ps against 320 ps
# at SS) was on a net from the strip to a tile's scan input, which is no
# bus, so the ECO stage repairs every net into a tile as well.
proc level_net_repair { } {
  if { ![info exists ::max_rounds] } {
    repair_bus_slew 45
  } elseif { $::rounds == 1 } {
    repair_bus_slew 10 [block_input_nets]
  }
}

# Signal nets that drive an input of a hardened block
proc block_input_nets { } {
  global block_views
  set masters {}
  foreach {name lef libs} $block_views {
    lappend masters $name
  }
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] ni $masters } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$iterm isInputSignal] && [$net getSigType] eq "SIGNAL" } {
        lappend nets $net
      }
    }
  }
  if { [llength $nets] == 0 } {
    error "no signal nets into the blocks $masters"
  }
  puts "Nets into the blocks for slew repair: [llength $nets]"
  return $nets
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
  global block_views memory_clock_lead delay_step
  set block [ord::get_db_block]
  sta::worst_slack_cmd max

  # Leaves whose clock pins see more than 55 ps at SS are split first, in
  # the first round. Sign-off's clock slew limit is 60 ps at TT, and in the
  # fourth pass the routed leaves of mouth station 3 read 99.9 ps at SS
  # here and 94.5 ps at TT in sign-off (a BUFx12 on 20 registers over
  # 67 um); the tree stage splits at 45 ps on placement estimates.
  # The split moves each leaf buffer to the half that it keeps; here it
  # stays where it was routed, since the ECO stage's placement moves only
  # new and resized cells.
  if { $::rounds == 1 } {
    set places [dict create]
    foreach inst [$block getInsts] {
      dict set places [$inst getName] [$inst getLocation]
    }
    puts "Clock leaves split for slew on the routed parasitics: [split_slow_leaves 55]"
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if { [dict exists $places $name] && [dict get $places $name] ne [$inst getLocation] } {
        $inst setLocation {*}[dict get $places $name]
        puts "Clock leaf $name kept at its routed place"
      }
    }
    sta::worst_slack_cmd max
  }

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

  # taps and the clock pins below them, and the clock gates below a tap
  set taps {}
  set gate_taps [dict create]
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
          dict lappend gate_taps [$inst getName] [[$iterm getInst] getName]
        } elseif { [$master isBlock] } {
          set lead $memory_clock_lead
        }
        lappend pins $iterm
      }
    }
    if { !$gated && [llength $pins] > 0 } {
      lappend taps [list $inst [list $pins] $lead]
    }
  }

  # A delay stage, summed over the corners, as the shared chain ahead of the
  # tile tree measures it on the routed parasitics. In the fourth pass the
  # settings' 20 ps and 12 ps (32 ps summed) were 23.4 ps at SS on the
  # routed chain, so a tap 16.3 ps late (summed) shed a stage and ended
  # 33.6 ps early at SS.
  set tile_root [$block findInst clk_trunk_tile]
  set tile_chain [delay_chain [$tile_root findITerm A] clk_trunk_tile]
  set step [measured_step $tile_chain $target]
  puts [format "Clock trim: a delay stage is %.1f ps (summed over the corners)" $step]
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
  set tile_move [trim_tile_pins $tiles $tile_chain [expr -$median] $step]
  puts [format "Clock trim: median tap %+.1f ps early (summed), tiles' registers moved %+.1f ps" \
    $median $tile_move]
  set offsets [lmap offset $offsets { expr $offset + $tile_move }]
  set added 0
  set removed 0
  set late 0
  set up 0

  # A clock gate's tap moves its registers' taps together. In the fourth
  # pass two gates of the mouth stations left all five of their lower taps
  # 32 to 67 ps late (summed) with no stage to shed, so each gate's tap now
  # takes the median of its lower taps first: it gains stages, sheds them,
  # or in the first round, late by more than a stage with none to shed,
  # hangs one strip level higher. The lower taps' offsets count the move.
  set lower_of [dict create]
  foreach tap $taps {
    set buffer [lindex $tap 0]
    set driver [clock_net_driver [[$buffer findITerm A] getNet]]
    while { $driver ne "" } {
      set inst [$driver getInst]
      if { [string match ICG* [[$inst getMaster] getName]] } {
        dict lappend lower_of [$inst getName] [$buffer getName]
        break
      }
      set input [$inst findITerm A]
      if { $input eq "NULL" } {
        break
      }
      set driver [clock_net_driver [$input getNet]]
    }
  }
  set moves [dict create]
  foreach name [lsort -dictionary [dict keys $gate_taps]] {
    set gates [lsort -unique [dict get $gate_taps $name]]
    set lower_offsets {}
    foreach gate $gates {
      if { ![dict exists $lower_of $gate] } {
        continue
      }
      foreach lower [dict get $lower_of $gate] {
        foreach tap $taps offset $offsets {
          if { [[lindex $tap 0] getName] eq $lower } {
            lappend lower_offsets $offset
          }
        }
      }
    }
    if { [llength $lower_offsets] == 0 } {
      continue
    }
    set lower_offsets [lsort -real $lower_offsets]
    set median [lindex $lower_offsets [expr [llength $lower_offsets] / 2]]
    set pin [[$block findInst $name] findITerm A]
    set chain [delay_chain $pin $name]
    set count [expr int(round($median / $step))]
    set move 0.0
    set text ""
    if { $count > 0 } {
      add_delay $pin $count $chain $name
      set move [expr $count * $step]
      incr added $count
    } elseif { $count < 0 } {
      set shed [expr min(-$count, [llength $chain])]
      remove_delay $shed $chain
      incr removed $shed
      set move [expr -$shed * $step]
      set parent [strip_parent [$pin getNet]]
      if { $shed < -$count && $::rounds == 1 && $parent ne "" } {
        $pin disconnect
        $pin connect $parent
        set move [expr $move - $step]
        set text ", one strip level up"
        incr up
      }
    }
    foreach gate $gates {
      if { [dict exists $lower_of $gate] } {
        foreach lower [dict get $lower_of $gate] {
          dict set moves $lower $move
        }
      }
    }
    puts [format "Clock trim %s (clock gate): lower taps' median %+.1f ps early (summed), %d delay stages, %+.1f ps%s" \
      $name $median [llength $chain] $move $text]
  }
  set offsets [lmap tap $taps offset $offsets {
    set name [[lindex $tap 0] getName]
    expr { [dict exists $moves $name] ? $offset - [dict get $moves $name] : $offset }
  }]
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
    set moved ""
    if { $count > 0 } {
      add_delay $pin $count $chain $name
      incr added $count
    } elseif { $count < 0 } {
      set shed [expr min(-$count, [llength $chain])]
      remove_delay $shed $chain
      incr removed $shed
      if { $shed < -$count } {
        # A tap that is late by a stage more than it can shed hangs one
        # level higher on the strip tree, as at the tree stage. In the
        # fourth pass ten such taps stayed 17 to 67 ps late (summed), the
        # mouth stations' among them.
        set parent [strip_parent [$pin getNet]]
        if { $shed + 1 < -$count && $::rounds == 1 && $parent ne "" } {
          $pin disconnect
          $pin connect $parent
          set moved ", one strip level up"
          incr up
        } else {
          incr late
        }
      }
    }
    puts [format "Clock trim %s: %+.1f ps early (summed), %d delay stages, %+d%s" $name $offset \
      [llength $chain] [expr { $count > 0 ? $count : -min(-$count, [llength $chain]) }] $moved]
  }
  puts "Clock trim: $added delay stages added, $removed removed, $up taps one strip level up,\
    $late taps late with none to shed"
}

# Delay chain (input side first) of BUFx4 stages named NAME_delay_N ahead of
# a pin
proc delay_chain { pin name } {
  set chain {}
  set driver [clock_net_driver [$pin getNet]]
  while { $driver ne "" && [regexp "^${name}_delay_\[0-9\]+\$" [[$driver getInst] getName]] } {
    set chain [linsert $chain 0 [$driver getInst]]
    set driver [clock_net_driver [[[$driver getInst] findITerm A] getNet]]
  }
  return $chain
}

# A delay stage summed over the scenes of target: the chain's delay from
# the first stage's input to the last one's output, over its length, or the
# settings' delay_step where the chain has fewer than two stages.
proc measured_step { chain target } {
  global delay_step
  set step 0.0
  if { [llength $chain] >= 2 } {
    set first [clock_arrivals [[lindex $chain 0] findITerm A]]
    set last [clock_arrivals [[lindex $chain end] findITerm Y]]
    foreach scene [dict keys $target] {
      set step [expr $step + ([dict get $last $scene] - [dict get $first $scene]) / [llength $chain]]
    }
    if { $step > 0 } {
      return $step
    }
  }
  set step 0.0
  foreach scene [dict keys $target] {
    set step [expr $step + [dict get $delay_step $scene]]
  }
  return $step
}

# Each tile's clock pin is trimmed on its own: the tile tree's routed halves
# differ (in the fourth pass the east half's first hop was 60.7 ps against
# 38.4 ps over the same 131 um, and the tile pins 41 ps apart at SS), so a
# move of the whole tile tree cannot balance them. Every tile's registers
# are brought to the same arrival, shift (summed, ps) from their present
# mean, by BUFx4 stages ahead of the leaf buffer at its pin. Stages that all
# four would get are held in the shared chain ahead of the tile tree, which
# sheds first. Returns the move of the tiles' mean, summed.
proc trim_tile_pins { tiles shared shift step } {
  set arrivals {}
  foreach tile $tiles {
    lassign $tile pin insertions
    set sum 0.0
    dict for {scene arrival} [clock_arrivals $pin] {
      set corner [expr { [dict exists $insertions $scene] ? $scene : "slow" }]
      set sum [expr $sum + $arrival + [dict get $insertions $corner]]
    }
    lappend arrivals $sum
  }
  set mean [expr [tcl::mathop::+ {*}$arrivals] / [llength $arrivals]]
  set wanted [expr $mean + $shift]
  set leaves {}
  set chains {}
  set totals {}
  foreach tile $tiles arrival $arrivals {
    set leaf [[clock_net_driver [[lindex $tile 0] getNet]] getInst]
    set chain [delay_chain [$leaf findITerm A] [$leaf getName]]
    lappend leaves $leaf
    lappend chains $chain
    lappend totals [expr [llength $chain] + int(round(($wanted - $arrival) / $step))]
  }
  set shared_change [expr max([tcl::mathfunc::min {*}$totals], -[llength $shared])]
  set tile_root [[ord::get_db_block] findInst clk_trunk_tile]
  if { $shared_change > 0 } {
    add_delay [$tile_root findITerm A] $shared_change $shared clk_trunk_tile
  } elseif { $shared_change < 0 } {
    remove_delay [expr -$shared_change] $shared
  }
  set moved 0.0
  foreach tile $tiles arrival $arrivals leaf $leaves chain $chains total $totals {
    set count [expr max($total - $shared_change, 0)]
    set change [expr $count - [llength $chain]]
    if { $change > 0 } {
      add_delay [$leaf findITerm A] $change $chain [$leaf getName]
    } elseif { $change < 0 } {
      remove_delay [expr -$change] $chain
    }
    set moved [expr $moved + ($shared_change + $change) * $step]
    puts [format "Clock trim %s: registers at %.1f ps (summed), %+.1f ps from wanted, %d own stages, %+d, shared %+d" \
      [[[lindex $tile 0] getInst] getName] $arrival [expr $arrival - $wanted] [llength $chain] $change \
      $shared_change]
  }
  return [expr $moved / [llength $tiles]]
}
