# Memory clock pins around the tree build

# A memory needs its clock well ahead of its input registers, which no leaf
# of the register tree gives, so its clock pins are taken off the net
# before the tree is built and hung on the tree afterwards.
proc detach_memory_clocks { } {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match fake* [[$inst getMaster] getName]] } {
      continue
    }
    foreach pin_name {clk rclk wclk} {
      set pin [$inst findITerm $pin_name]
      if { $pin eq "NULL" } {
        continue
      }
      set net [$pin getNet]
      if { $net eq "NULL" } {
        error "memory [$inst getName] has no clock on $pin_name"
      }
      lappend detached [list [$inst getName] $pin_name [$net getName]]
      $pin disconnect
    }
  }
  puts "Memory clock pins detached: [llength $detached]"
  return $detached
}

# Each memory is hung on the tree net nearest its clock pin whose driver
# switches about lead ps ahead of the registers' mean arrival, so that the
# memory is clocked ahead of its input registers. That keeps the memories'
# 50 ps of input hold without buffers, and gives the read paths the lead.
# The tree must be timed (propagated clocks, parasitics) when this runs.
proc reattach_memory_clocks { detached lead } {
  set block [ord::get_db_block]
  set target [expr [mean_register_arrival] - $lead]
  puts [format "Memory clock target arrival %.1f ps" $target]
  foreach entry $detached {
    lassign $entry inst_name pin_name net_name
    set inst [$block findInst $inst_name]
    set pin [$inst findITerm $pin_name]
    lassign [pin_centre $pin] x y

    set best [$block findNet $net_name]
    set best_cost -1
    set best_arrival 0
    set best_distance 0
    foreach net [clock_tree_nets [$block findNet $net_name]] {
      set driver [driver_iterm $net]
      set arrival [get_property [get_pins [driver_pin_name $driver]] arrival_max_rise]
      if { ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
        continue
      }
      lassign [pin_centre $driver] driver_x driver_y
      set distance [expr (abs($driver_x - $x) + abs($driver_y - $y)) / 1000.0]
      # a micron of wire counts as much as 2 ps off the target
      set cost [expr abs($arrival - $target) + 2.0 * $distance]
      if { $best_cost < 0 || $cost < $best_cost } {
        set best $net
        set best_cost $cost
        set best_arrival $arrival
        set best_distance $distance
      }
    }
    $pin connect $best
    puts [format "Memory %s/%s clocked from %s, driver at %.1f ps, %.1f um away" \
      $inst_name $pin_name [$best getName] $best_arrival $best_distance]
  }
}

proc driver_pin_name { iterm } {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc mean_register_arrival { } {
  set total 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
    set arrival [get_property $pin arrival_max_rise]
    if { [string is double -strict $arrival] && abs($arrival) < 1e6 } {
      set total [expr $total + $arrival]
      incr count
    }
  }
  if { $count == 0 } {
    error "no timed register clock pins"
  }
  return [expr $total / $count]
}

proc pin_centre { iterm } {
  set box [$iterm getBBox]
  return [list [expr ([$box xMin] + [$box xMax]) / 2] [expr ([$box yMin] + [$box yMax]) / 2]]
}

proc driver_iterm { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  error "clock net [$net getName] has no driver"
}

# Nets of the tree below a root, through its buffers and inverters
proc clock_tree_nets { root } {
  set found {}
  set pending [list $root]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { $net ne $root } {
      lappend found $net
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { ![regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]] } {
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $found
}

# driver of a clock net, or empty
proc clock_net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# A gate that drives hundreds of registers gets a tree of its own below it,
# and its registers came out 90 to 160 ps behind those of the free tree,
# which set the tile's insertion. Each gate is split by location into
# copies that drive at most size registers each, with the same enable and
# clock, so that a copy stands where a leaf buffer would. Each copy is
# placed at the centre of its registers and sized for them.
proc split_clock_gates { size vt } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set gates {}
  foreach inst [$block getInsts] {
    if { [string match ICG* [[$inst getMaster] getName]] } {
      lappend gates $inst
    }
  }
  set copies 0
  foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$output getITerms] {
      if { ![$iterm isOutputSignal] } {
        lappend sinks $iterm
      }
    }
    set groups [split_by_location $sinks $size]
    set index 0
    foreach group $groups {
      set master [$db findMaster [expr { [llength $group] <= 12 ? "ICGx2" : "ICGx4" }]_ASAP7_75t_$vt]
      if { $index == 0 } {
        set copy $gate
        $copy swapMaster $master
        set net $output
      } else {
        set copy [odb::dbInst_create $block $master "[$gate getName]_copy$index"]
        foreach pin {CLK ENA SE} {
          [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$output getName]_copy$index"]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach iterm $group {
          $iterm disconnect
          $iterm connect $net
        }
        incr copies
      }
      set x 0
      set y 0
      foreach iterm $group {
        lassign [pin_centre $iterm] pin_x pin_y
        set x [expr $x + $pin_x]
        set y [expr $y + $pin_y]
      }
      set count [llength $group]
      $copy setLocation [expr int($x / $count)] [expr int($y / $count)]
      $copy setPlacementStatus PLACED
      incr index
    }
  }
  puts "Clock gates split: [llength $gates] gates, $copies copies added"
}

# Halves a list of pins along the wider side of their spread until no part
# holds more than size
proc split_by_location { pins size } {
  if { [llength $pins] <= $size } {
    return [list $pins]
  }
  set points {}
  foreach pin $pins {
    lappend points [list $pin {*}[pin_centre $pin]]
  }
  set xs [lsort -integer [lmap point $points { lindex $point 1 }]]
  set ys [lsort -integer [lmap point $points { lindex $point 2 }]]
  set axis [expr { [lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2 }]
  set sorted [lsort -integer -index $axis $points]
  set half [expr [llength $sorted] / 2]
  set first [lmap point [lrange $sorted 0 [expr $half - 1]] { lindex $point 0 }]
  set second [lmap point [lrange $sorted $half end] { lindex $point 0 }]
  return [concat [split_by_location $first $size] [split_by_location $second $size]]
}

# Own tree of the tile. Registers on the free clock are grouped by location
# under leaf buffers. Leaf buffers and clock gates then stand on one level
# and are grouped again, fanout at a time, under a buffer at each group's
# centre, until one buffer is left, which a buffer at the clock pin drives.
# Every register is so the same number of stages from the pin, a gate
# standing in for a leaf buffer, and no stage is there to add delay.
proc build_clock_tree { root leaf_size fanout vt } {
  set block [ord::get_db_block]
  set registers {}
  set nodes {}
  foreach iterm [$root getITerms] {
    if { [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
      lappend nodes $iterm
    } else {
      lappend registers $iterm
    }
  }
  set gates [llength $nodes]

  set index 0
  foreach group [split_by_location $registers $leaf_size] {
    lappend nodes [clock_buffer_for $root $group BUFx8_ASAP7_75t_$vt clkbuf_leaf_[incr index]]
  }
  puts "Clock tree leaves: $index buffers for [llength $registers] registers, $gates gates"

  set level 1
  while { [llength $nodes] > $fanout } {
    set next {}
    set index 0
    foreach group [split_by_location $nodes $fanout] {
      lappend next [clock_buffer_for $root $group BUFx12f_ASAP7_75t_$vt clkbuf_${level}_[incr index]]
    }
    puts "Clock tree level $level: $index buffers for [llength $nodes] loads"
    set nodes $next
    incr level
  }
  set top [clock_buffer_for $root $nodes BUFx16f_ASAP7_75t_$vt clkbuf_top]

  # The pin's driver sees one buffer input beside the pin, not the wire to the centre.
  set pin_box [[lindex [[lindex [$root getBTerms] 0] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr ([$pin_box xMin] + [$pin_box xMax]) / 2]
  set y [expr min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - 2000)]
  set entry [clock_buffer_for $root [list $top] BUFx16f_ASAP7_75t_$vt clkbuf_pin]
  [$entry getInst] setLocation $x $y
  puts "Clock tree: [expr $level + 2] stages from the pin to every register"
}

# A buffer at the centre of pins, which it then drives on a net of its own.
# Its input stays on the root until a level above takes it.
proc clock_buffer_for { root pins master_name name } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if { $master eq "NULL" } {
    error "no master $master_name"
  }
  set x 0
  set y 0
  foreach pin $pins {
    lassign [pin_centre $pin] pin_x pin_y
    set x [expr $x + $pin_x]
    set y [expr $y + $pin_y]
  }
  set count [llength $pins]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block [string map {clkbuf clknet} $name]]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  set input [$buffer findITerm A]
  $input connect $root
  $buffer setLocation [expr int($x / $count) - [$master getWidth] / 2] [expr int($y / $count)]
  $buffer setPlacementStatus PLACED
  return $input
}
