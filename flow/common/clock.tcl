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

proc reattach_memory_clocks { detached } {
  set block [ord::get_db_block]
  foreach entry $detached {
    lassign $entry inst_name pin_name net_name
    set inst [$block findInst $inst_name]
    set pin [$inst findITerm $pin_name]
    lassign [pin_centre $pin] x y

    set best [$block findNet $net_name]
    set best_distance -1
    foreach leaf [clock_leaf_nets [$block findNet $net_name]] {
      lassign [pin_centre [driver_iterm $leaf]] leaf_x leaf_y
      set distance [expr abs($leaf_x - $x) + abs($leaf_y - $y)]
      if { $best_distance < 0 || $distance < $best_distance } {
        set best $leaf
        set best_distance $distance
      }
    }
    $pin connect $best
    puts [format "Memory %s/%s clocked from %s, driver %.1f um away" $inst_name $pin_name \
      [$best getName] [expr $best_distance / 1000.0]]
  }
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

# Nets of the tree below a root, through its buffers and inverters, that
# clock at least one register directly
proc clock_leaf_nets { root } {
  set leaves {}
  set pending [list $root]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set clocks_register 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^(BUF|CKINV|INV)} $master] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend pending [$output getNet]
          }
        }
      } elseif { [regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} $master] } {
        set clocks_register 1
      }
    }
    if { $clocks_register && $net ne $root } {
      lappend leaves $net
    }
  }
  return $leaves
}
