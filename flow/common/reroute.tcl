# Detailed route of an ECO on a routed database, routed again where the
# router stops on a pin without an access point (DRT-1231). The router
# names the pin in the line before the error, so the stage's own log is
# read for it. In the tile's first ECO round of the 1.1 flow it stopped so
# in its second repair iteration, with 3 violations left, at the SI pin of
# a port register whose nets the round had not touched and beside which it
# had placed no cell (the nearest cells, 0.2 and 1.7 um away, were old);
# its pin access stage had found an access point for every pin. After a
# stop, the wires of every signal net on the named pin's cell, and on the
# cells of earlier stops, are destroyed and the route runs again on the
# kept guides, which routed that round at the second attempt. The top's
# ECO stopped so three times in one round on another machine. Any other
# error, or an eighth stop, ends the stage; no attempt routes every net
# again.
proc detailed_route_reroute { log args } {
  set block [ord::get_db_block]
  puts "Detailed route: non-default rule taken off [release_clock_rules] clock nets"
  set stopped {}
  for { set attempt 1 } { $attempt <= 8 } { incr attempt } {
    if { ![catch { detailed_route {*}$args } message] } {
      if { $attempt > 1 } {
        puts "Detailed route: routed at attempt $attempt"
      }
      return
    }
    if { ![string match *DRT-1231* $message] || $attempt == 8 } {
      error "detailed route stopped: $message"
    }
    flush stdout
    set pin ""
    if { [file readable $log] } {
      set channel [open $log]
      foreach line [split [read $channel] "\n"] {
        if { [regexp {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $line -> name] } {
          set pin $name
        }
      }
      close $channel
    }
    if { $pin eq "" } {
      error "detailed route stopped on DRT-1231, but $log names no pin"
    }
    set inst_name [string range $pin 0 [expr [string last / $pin] - 1]]
    set inst [$block findInst $inst_name]
    if { $inst eq "NULL" } {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if { $inst eq "NULL" } {
      error "detailed route stopped at pin $pin, whose cell is not in the database"
    }
    lappend stopped $inst
    set nets {}
    foreach cell $stopped {
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
          lappend nets $net
        }
      }
    }
    puts "Detailed route: no access point at $pin, [llength $nets] nets of [llength $stopped] cells routed again"
    foreach net $nets {
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}

# The tree's root nets carry a non-default rule of double spacing. Read
# back from a routed database, their wires break it at the clock buffers'
# pins in the router's own check: a detailed route of the 1.1 top's
# unchanged droute.odb found 296 violations, and none with the rule taken
# off. In the top's first ECO round 296 of the 336 violations left after
# 64 iterations were spacing on such nets, so the rule is taken off ahead
# of every ECO route. The wires built under it stay as they are.
proc release_clock_rules { } {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getNonDefaultRule] ne "NULL" } {
      $net setNonDefaultRule NULL
      incr count
    }
  }
  return $count
}

# Pins and places of every net's cells, to find the nets that an edit touched
proc net_signatures { } {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]/[[$inst getMaster] getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Each cell's master, to find the cells that an edit added or resized
proc cell_masters { } {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# After an edit on a routed database (masters from cell_masters, before from
# net_signatures, both taken ahead of it): only new and resized cells move
# in a detailed placement, the wires of every touched net are rebuilt, and
# the stage's detailed route runs incrementally. Returns the touched nets.
proc reroute_edits { masters before stage } {
  global build_dir
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] && \
           [dict get $masters $name] eq [[$inst getMaster] getName] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set after [net_signatures]
  set touched 0
  dict for {name pins} $after {
    if { ![dict exists $before $name] || [dict get $before $name] ne $pins } {
      set net [$block findNet $name]
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
      incr touched
    }
  }
  global_connect
  global_route -end_incremental
  detailed_route_reroute $build_dir/logs/$stage.log -output_drc $build_dir/reports/${stage}_drc.rpt \
    -or_seed 1 -verbose 1
  return $touched
}
