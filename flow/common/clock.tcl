# Memory clock pins around the tree build

# The tree builder puts memories on a macro tree of their own, which clocks
# them well ahead of the registers and leaves hold repair with hundreds of
# buffers. Their clock pins are taken off the net before the build and hung
# on the nearest leaf of the register tree after it.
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

