# Long buses of the top: their nets, found from the bus stations, and the layers they may use

# Stations
set bus_sources {u_ingress/* u_store/* u_control/*}
set bus_mouths {u_mouth0/* u_mouth1/* u_mouth2/* u_mouth3/*}
set bus_returns {u_mouth0/bus_* u_mouth1/bus_* u_mouth2/bus_* u_mouth3/bus_*}
set bus_ends {u_egress/* u_control/* u_broadcast/*}

proc bus_cell_kind { inst } {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] } {
    return macro
  }
  if { [regexp {^(DFF|SDF|DHL|DLL)} $name] } {
    return register
  }
  if { [regexp {^ICG} $name] } {
    return gate
  }
  if { [regexp {^(BUF|INV|HB)} $name] } {
    return repeater
  }
  return logic
}

proc bus_matches { name patterns } {
  foreach pattern $patterns {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

# A net is on a stage when it reaches a data input of a destination
# register, gate or macro, directly or through repeaters. The answers are
# kept in bus_reach, so shared trunks are walked once.
proc bus_reaches { net destinations } {
  upvar #0 bus_reach reach
  set key [$net getId]
  if { [info exists reach($key)] } {
    return $reach($key)
  }
  set reach($key) 0
  set found 0
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] ne "INPUT" } {
      continue
    }
    set inst [$iterm getInst]
    set kind [bus_cell_kind $inst]
    if { $kind in {register gate macro} } {
      if { [bus_matches [$inst getName] $destinations]
           && [[$iterm getMTerm] getName] ni {CLK SI SE} } {
        set found 1
      }
    } elseif { $kind eq "repeater" } {
      set output [$inst getFirstOutput]
      if { $output ne "NULL" && [$output getNet] ne "NULL"
           && [bus_reaches [$output getNet] $destinations] } {
        set found 1
      }
    }
  }
  set reach($key) $found
  return $found
}

proc bus_collect { net destinations } {
  upvar #0 bus_collected collected
  if { [info exists collected([$net getId])] || ![bus_reaches $net $destinations] } {
    return
  }
  set collected([$net getId]) $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm getIoType] eq "INPUT" && [bus_cell_kind $inst] eq "repeater" } {
      set output [$inst getFirstOutput]
      if { $output ne "NULL" && [$output getNet] ne "NULL" } {
        bus_collect [$output getNet] $destinations
      }
    }
  }
}

# Nets of one stage, from the outputs of the source registers to the
# destinations
proc bus_stage_nets { sources destinations } {
  global bus_reach bus_collected
  array unset bus_reach
  array unset bus_collected
  foreach inst [[ord::get_db_block] getInsts] {
    if { [bus_cell_kind $inst] ne "register" || ![bus_matches [$inst getName] $sources] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" } {
        bus_collect [$iterm getNet] $destinations
      }
    }
  }
  set nets {}
  foreach id [lsort -integer [array names bus_collected]] {
    lappend nets $bus_collected($id)
  }
  return $nets
}

# The long stages: west bay to the mouth stations, and mouth stations back
# to the egress and the control
proc long_bus_nets { } {
  global bus_sources bus_mouths bus_returns bus_ends
  set nets [concat [bus_stage_nets $bus_sources $bus_mouths] [bus_stage_nets $bus_returns $bus_ends]]
  return [lsort -unique $nets]
}

# Hops from the mouth stations to the tile pins
proc mouth_hop_nets { } {
  set nets {}
  foreach index {0 1 2 3} {
    lappend nets {*}[bus_stage_nets [list u_mouth$index/tile_*] [list u_tile$index]]
  }
  return $nets
}

# Repeaters of the long stages and the mouth hops
# Extraction reads the slew at a bus load up to 1.7 times the global-route
# estimate, because the bus wires run side by side and their coupling
# counts as load. The bus nets are therefore repaired to a tighter slew
# than the rest, while every other net is held by dont_touch.
proc repair_bus_slew { slew_margin } {
  array set on_bus {}
  foreach net [concat [long_bus_nets] [mouth_hop_nets]] {
    set on_bus([$net getId]) 1
  }
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if { ![info exists on_bus([$net getId])] && ![$net isDoNotTouch] && ![$net isSpecial] } {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  set failed [catch { repair_design -slew_margin $slew_margin -cap_margin 10 } message]
  foreach net $held {
    $net setDoNotTouch 0
  }
  if { $failed } {
    error $message
  }
}

# Layers of the strip
# Global routing here has no layer range for a signal net (a non-default
# rule only widens the net, and a net's signal type is not read), so the
# strip's long runs are moved off M2 by taking M2 capacity out of the strip
# east of the west bay. The bay is left out, because its store macros block
# M1 to M4 and an adjustment there gives the blocked edges their capacity
# back.
proc reserve_strip_layers { adjustment } {
  set block [ord::get_db_block]
  set west {}
  set east {}
  set row_top {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne "npu_tile" } {
      continue
    }
    set box [$inst getBBox]
    lappend west [$box xMin]
    lappend east [$box xMax]
    lappend row_top [$box yMax]
  }
  set core [$block getCoreArea]
  set strip [list [ord::dbu_to_microns [tcl::mathfunc::min {*}$west]] \
               [ord::dbu_to_microns [tcl::mathfunc::max {*}$row_top]] \
               [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [$core yMax]]]
  set_global_routing_region_adjustment $strip -layer M2 -adjustment $adjustment
  return $strip
}
