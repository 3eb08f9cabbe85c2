# Floorplan and scan targets of a placed level (LEVEL, BUILD_DIR, CHECK_STAGE)

set level $::env(LEVEL)
set stage $::env(CHECK_STAGE)
set odb $::env(BUILD_DIR)/$stage.odb
set settings [file join [file dirname [info script]] .. flow $level settings.tcl]

set failures 0
proc verdict { ok item detail } {
  global failures
  if { $ok } {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

proc um { value } {
  return [ord::dbu_to_microns $value]
}

# Targets. The tile's utilization is held before the clock tree and hold
# repair, which add about 3 points on the way to the planned 48%, and on the
# routed tile, fillers aside, within one point of 48%.
set targets [dict create \
  npu_tile {utilization {42 52} max_layer M6 pin_layers {M3 M5} halo 2.0 scan_ports 4} \
  npu_cluster {utilization {0 100} max_layer M7 pin_layers {M3 M4 M5 M6} halo 2.0 scan_ports 16}]
if { $stage eq "final" } {
  dict set targets npu_tile utilization {47 49}
}
if { ![dict exists $targets $level] } {
  error "no targets for $level"
}
set target [dict get $targets $level]

read_db $odb
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_centre [expr ([$die xMin] + [$die xMax]) / 2]

# Utilization: standard cells, taps and macros over the core
set cell_area 0
set macro_area 0
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr [um [$master getWidth]] * [um [$master getHeight]]]
  if { [$master isBlock] } {
    set macro_area [expr $macro_area + $area]
  } elseif { [$master getType] ne "CORE_SPACER" } {
    set cell_area [expr $cell_area + $area]
    incr cells
    if { [string match *_ASAP7_75t_SL [$master getName]] } {
      incr slvt
    }
  }
}
set core_area [expr [um [$core dx]] * [um [$core dy]]]
set utilization [expr 100.0 * ($cell_area + $macro_area) / $core_area]
lassign [dict get $target utilization] low high
verdict [expr $utilization >= $low && $utilization <= $high] utilization \
  [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), target %s to %s%%" \
     $utilization $cell_area $macro_area $core_area $low $high]
set share [expr $cells ? 100.0 * $slvt / $cells : 0]
verdict [expr $share <= 25.0] slvt_share [format "%.1f%% of %d cells" $share $cells]

# Outline and channels of the top: a west-east rectangle near 3:1, and
# plain channels of at most 12 um between the tiles
if { $level eq "npu_cluster" } {
  set aspect [expr double([$die dx]) / [$die dy]]
  verdict [expr $aspect >= 2.5 && $aspect <= 3.5] outline_aspect [format "%.2f:1 (%.1f x %.1f um)" \
    $aspect [um [$die dx]] [um [$die dy]]]
  set tile_boxes {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "npu_tile" } {
      lappend tile_boxes [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
  }
  set tile_boxes [lsort -integer -index 0 $tile_boxes]
  set widest 0
  for { set i 1 } { $i < [llength $tile_boxes] } { incr i } {
    set gap [expr [lindex $tile_boxes $i 0] - [lindex $tile_boxes [expr $i - 1] 1]]
    set widest [expr max($widest, $gap)]
  }
  verdict [expr [llength $tile_boxes] == 4 && [um $widest] <= 12.0] channels \
    [format "%d tiles, widest channel %.2f um" [llength $tile_boxes] [um $widest]]
}

# A pin is on track when its centre lies on a track of its layer, across the
# layer's direction.
proc on_track { layer coordinate } {
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if { $grid eq "NULL" } {
    return 0
  }
  if { [$layer getDirection] eq "VERTICAL" } {
    set patterns [$grid getNumGridPatternsX]
  } else {
    set patterns [$grid getNumGridPatternsY]
  }
  for { set i 0 } { $i < $patterns } { incr i } {
    if { [$layer getDirection] eq "VERTICAL" } {
      lassign [$grid getGridPatternX $i] origin count step
    } else {
      lassign [$grid getGridPatternY $i] origin count step
    }
    if { ($coordinate - $origin) % $step == 0 } {
      return 1
    }
  }
  return 0
}

proc pins_off_track { inst } {
  set off 0
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set box [$iterm getBBox]
    if { [$layer getDirection] eq "VERTICAL" } {
      set centre [expr ([$box xMin] + [$box xMax]) / 2]
    } else {
      set centre [expr ([$box yMin] + [$box yMax]) / 2]
    }
    if { ![on_track $layer $centre] } {
      incr off
    }
  }
  return $off
}

# Macros: placed and fixed, inside the core, apart, and on the grid
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
verdict [expr [llength $macros] > 0] macros_found "[llength $macros] macros"
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set inside [expr [$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] \
                && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]]
  verdict [expr [$inst isFixed] && $inside] macro_legal/$name \
    "[$inst getPlacementStatus] at [um [$box xMin]] [um [$box yMin]]"
  set off_track [pins_off_track $inst]
  verdict [expr $off_track == 0] macro_on_track/$name "$off_track signal pins off their layer's tracks"
  foreach other $macros {
    if { $other ne $inst && [string compare [$other getName] $name] > 0 } {
      set obox [$other getBBox]
      set apart [expr [$box xMax] <= [$obox xMin] || [$obox xMax] <= [$box xMin] \
                   || [$box yMax] <= [$obox yMin] || [$obox yMax] <= [$box yMin]]
      verdict $apart macro_overlap/$name/[$other getName] [expr {$apart ? "apart" : "overlapping"}]
    }
  }
}

# Orientation: every memory's pin edge (its west edge at R0) faces the logic.
# Tile: west column MY, east column R0. Top: weight store MY (pins east),
# tiles R0.
foreach inst $macros {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  set centre [expr ([$box xMin] + [$box xMax]) / 2]
  if { $master eq "npu_tile" } {
    set expected R0
  } elseif { $level eq "npu_cluster" || $centre < $die_centre } {
    set expected MY
  } else {
    set expected R0
  }
  verdict [expr {[$inst getOrient] eq $expected}] orientation/[$inst getName] \
    "[$inst getOrient], expected $expected"
}

# Keep-out: no row, and after legalization no cell, within the halo of a
# macro. Global placement is not legal yet, so only rows count there.
set halo [ord::microns_to_dbu [dict get $target halo]]
proc near_macro { box macros halo } {
  foreach macro $macros {
    set mbox [$macro getBBox]
    if { [$box xMax] > [$mbox xMin] - $halo && [$box xMin] < [$mbox xMax] + $halo \
         && [$box yMax] > [$mbox yMin] - $halo && [$box yMin] < [$mbox yMax] + $halo } {
      return [$macro getName]
    }
  }
  return ""
}
set rows_near 0
foreach row [$block getRows] {
  if { [near_macro [$row getBBox] $macros $halo] ne "" } {
    incr rows_near
  }
}
verdict [expr $rows_near == 0] keep_out_rows "$rows_near rows within [dict get $target halo] um of a macro"
if { $stage ne "global" } {
  set intruders 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } {
      continue
    }
    set macro [near_macro [$inst getBBox] $macros $halo]
    if { $macro ne "" } {
      incr intruders
      if { $intruders <= 5 } {
        puts "  [$inst getName] lies within the keep-out of $macro"
      }
    }
  }
  verdict [expr $intruders == 0] keep_out_cells "$intruders cells within [dict get $target halo] um of a macro"
}

# Pin sides and layers
proc pin_side { box die } {
  if { [$box yMax] == [$die yMax] } { return north }
  if { [$box yMin] == [$die yMin] } { return south }
  if { [$box xMin] == [$die xMin] } { return west }
  if { [$box xMax] == [$die xMax] } { return east }
  return inside
}
proc expected_side { level name } {
  if { $level eq "npu_tile" } {
    return north
  }
  if { [string match lnk_* $name] } {
    return west
  }
  if { [string match res_* $name] } {
    return east
  }
  return north
}
set misplaced 0
set wrong_layer 0
set pins 0
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
    continue
  }
  incr pins
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if { [llength $bpins] == 0 } {
    incr misplaced
    puts "  $name has no pin shape"
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set side [pin_side $box $die]
      if { $side ne [expected_side $level $name] } {
        incr misplaced
        if { $misplaced <= 5 } {
          puts "  $name is on the $side side"
        }
      }
      if { [[$box getTechLayer] getName] ni [dict get $target pin_layers] } {
        incr wrong_layer
        if { $wrong_layer <= 5 } {
          puts "  $name is on [[$box getTechLayer] getName]"
        }
      }
    }
  }
}
verdict [expr $misplaced == 0] pin_sides "$misplaced of $pins pins off their side"
verdict [expr $wrong_layer == 0] pin_layers "$wrong_layer pins off [dict get $target pin_layers]"

# Routing layers of the flow
source $settings
verdict [expr {$max_signal_layer eq [dict get $target max_layer]}] routing_layers \
  "signals up to $max_signal_layer, target [dict get $target max_layer]"

# Scan: ports declared, every clock gate's test enable on test_mode, and no
# flop without a scan twin
set scan_in [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
set scan_out [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_out*}]]
verdict [expr $scan_in == [dict get $target scan_ports] && $scan_out == $scan_in] scan_ports \
  "$scan_in scan inputs, $scan_out scan outputs"
# A net reaches test_mode when it is the port's net or buffered from it.
proc from_test_mode { net } {
  for { set depth 0 } { $net ne "NULL" && $depth < 20 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getName] eq "test_mode" } {
        return 1
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]] } {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
set gates 0
set loose 0
set no_twin 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match ICG* $master] } {
    incr gates
    if { ![from_test_mode [[$inst findITerm SE] getNet]] } {
      incr loose
      puts "  clock gate [$inst getName] has SE off test_mode"
    }
  }
  if { [string match DFFHQx4* $master] } {
    incr no_twin
  }
}
verdict [expr $loose == 0] gate_test_enable "$loose of $gates clock gates off test_mode"
verdict [expr $no_twin == 0] scan_twins "$no_twin flops without a scan twin"

# Chains: traced back from each scan_out through buffers, hold repair's
# delay cells, scan flops and tile chains to its own scan_in. Every scan flop of the level lies on
# exactly one chain, and no plain flop is left.
proc trace_chain { block port } {
  set net [[$block findBTerm $port] getNet]
  set flops {}
  for { set steps 0 } { $net ne "NULL" && $steps < 100000 } { incr steps } {
    foreach bterm [$net getBTerms] {
      if { [string match scan_in* [$bterm getName]] } {
        return [list [$bterm getName] $flops]
      }
    }
    set driver NULL
    set driver_pin NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
        set driver_pin [[$iterm getMTerm] getName]
      }
    }
    if { $driver eq "NULL" } {
      return [list "" $flops]
    }
    set master [[$driver getMaster] getName]
    if { [regexp {^(BUF|HB[1-4]xp67)} $master] } {
      set net [[$driver findITerm A] getNet]
    } elseif { [string match SDFH* $master] } {
      lappend flops [$driver getName]
      set net [[$driver findITerm SI] getNet]
    } elseif { [string match DLLx* $master] && [string match scan_lockup_* [$driver getName]] } {
      incr ::lockups_seen
      set net [[$driver findITerm D] getNet]
    } elseif { $master eq "npu_tile" && [regexp {scan_out\[(\d+)\]} $driver_pin -> bit] } {
      set net [[$driver findITerm scan_in\[$bit\]] getNet]
    } else {
      return [list "" $flops]
    }
  }
  return [list "" $flops]
}
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match SDFH* $master] } {
    incr scan_flops
  } elseif { [regexp {^DFFHQN} $master] } {
    incr plain_flops
  }
}
verdict [expr $plain_flops == 0] scan_swap "$plain_flops plain flops left, $scan_flops scan flops"
set on_chains {}
set broken 0
set lockup_misses 0
for { set chain 0 } { $chain < $scan_out } { incr chain } {
  set ::lockups_seen 0
  lassign [trace_chain $block scan_out\[$chain\]] start flops
  if { $::lockups_seen != ($level eq "npu_cluster" ? 1 : 0) } {
    incr lockup_misses
    puts "  chain $chain passes $::lockups_seen lockup latches"
  }
  if { $start ne "scan_in\[$chain\]" } {
    incr broken
    puts "  chain $chain ends at '$start' after [llength $flops] flops"
  }
  lappend on_chains {*}$flops
}
set unique [llength [lsort -unique $on_chains]]
verdict [expr $broken == 0 && $unique == $scan_flops && [llength $on_chains] == $scan_flops] scan_chains \
  "$scan_out chains, $broken broken, [llength $on_chains] flops on chains of $scan_flops"
verdict [expr $lockup_misses == 0] lockup_latches "$lockup_misses chains without exactly one lockup latch at the tile boundary"

if { $failures > 0 } {
  puts "check_floorplan $level $stage: $failures failed"
  exit 1
}
puts "check_floorplan $level $stage: all passed"
