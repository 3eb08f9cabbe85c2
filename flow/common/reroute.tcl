# Detailed route of an ECO on a routed database, routed again where the
# router stops on a pin without an access point (DRT-1231). In the top's
# ECO stage of an empty-folder build the router stopped so in its first
# round, at the D pin of a mouth station register whose net the round had
# rebuilt, while the wires of the nets around it were kept. The router
# names the pin in the line before the error, so the stage's own log is
# read for it: the wires of every signal net on that pin's cell are
# destroyed and the route runs again on the kept guides. At the third stop
# every signal wire is destroyed and all nets are routed again on their
# guides. Any other error, or a fourth stop, ends the stage.
proc detailed_route_reroute { log args } {
  set block [ord::get_db_block]
  for { set attempt 1 } { $attempt <= 4 } { incr attempt } {
    if { ![catch { detailed_route {*}$args } message] } {
      if { $attempt > 1 } {
        puts "Detailed route: routed at attempt $attempt"
      }
      return
    }
    if { ![string match *DRT-1231* $message] || $attempt == 4 } {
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
    set nets {}
    if { $attempt < 3 && $pin ne "" } {
      set inst_name [string range $pin 0 [expr [string last / $pin] - 1]]
      set inst [$block findInst $inst_name]
      if { $inst eq "NULL" } {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
      }
      if { $inst eq "NULL" } {
        error "detailed route stopped at pin $pin, whose cell is not in the database"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
          lappend nets $net
        }
      }
      puts "Detailed route: no access point at $pin, [llength $nets] nets of its cell routed again"
    } else {
      foreach net [$block getNets] {
        if { [$net getSigType] ni {POWER GROUND} && ![$net isSpecial] } {
          lappend nets $net
        }
      }
      puts "Detailed route: stopped again (pin '$pin'), every signal net ([llength $nets]) routed again on its guides"
    }
    foreach net $nets {
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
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
  set added {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $masters $name] } {
      lappend added $name
    } elseif { [$inst getPlacementStatus] eq "PLACED" && \
                 [dict get $masters $name] eq [[$inst getMaster] getName] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # New cells are legalized a site clear of every other cell. The router
  # picks access points for each run of abutting cells together, so a new
  # cell that abuts a routed register can leave one of its pins without one
  # (DRT-1231, which stopped ECO rounds of the top at mouth station
  # registers and once made the stage route every net again).
  if { [llength $added] > 0 } {
    set_placement_padding -instances [get_cells $added] -left 1 -right 1
  }
  detailed_placement
  if { [llength $added] > 0 } {
    set_placement_padding -instances [get_cells $added] -left 0 -right 0
  }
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
