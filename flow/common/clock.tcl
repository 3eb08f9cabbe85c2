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

proc register_arrival_quantile { fraction } {
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
    set arrival [get_property $pin arrival_max_rise]
    if { [string is double -strict $arrival] && abs($arrival) < 1e6 } {
      lappend arrivals $arrival
    }
  }
  if { [llength $arrivals] == 0 } {
    error "no timed register clock pins"
  }
  set arrivals [lsort -real $arrivals]
  return [lindex $arrivals [expr int($fraction * [llength $arrivals])]]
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


# The tree builder balances each clock gate's pin as if it were a register,
# so the registers behind a gate come out up to 80 ps after the others and
# the leaves of the free tree spread by 90 ps. A gate, or a leaf buffer that
# drives registers only, is moved to the tree net nearest it whose driver
# switches early or late enough to bring its registers to the mean arrival.
# Moved branches change the loads, so the tree is timed again each pass.
#
# With aim early, the target is the arrival that only a tenth of the
# registers beat, so late branches come forward and early ones stay.
proc balance_clock_branches { root passes { block_insertion {} } { aim mean } } {
  set block [ord::get_db_block]
  set done {}
  set ::balance_block_insertion $block_insertion
  if { [llength $block_insertion] > 0 } {
    move_register_subtrees $root $block_insertion
  }
  for { set pass 1 } { $pass <= $passes } { incr pass } {
    estimate_parasitics -placement
    if { $aim eq "early" } {
      set mean [register_arrival_quantile 0.1]
    } else {
      set mean [balance_target $block_insertion]
    }
    set taps {}
    foreach net [concat [list $root] [clock_tree_nets $root]] {
      set driver [clock_net_driver $net]
      if { $driver eq "" } {
        continue
      }
      set arrival [pin_arrival $driver]
      if { $arrival eq "" } {
        continue
      }
      lappend taps [list $net $arrival {*}[pin_centre $driver]]
    }

    # Gates go first. A leaf that has become a tap stays where it is, and a
    # leaf that has moved is no tap, so no two leaves can feed each other.
    set branches [clock_branches $root]
    set gates {}
    set leaves {}
    foreach branch $branches {
      if { [string match ICG* [[[[lindex $branch 0] getInst] getMaster] getName]] } {
        lappend gates $branch
      } else {
        lappend leaves $branch
      }
    }
    set branches [concat $gates $leaves]
    set tapped {}
    set moved_outputs {}

    set moved 0
    foreach branch $branches {
      lassign $branch pin registers
      set arrivals {}
      foreach register $registers {
        set arrival [sink_arrival $register]
        if { $arrival ne "" } {
          lappend arrivals $arrival
        }
      }
      set pin_now [pin_arrival $pin]
      if { [llength $arrivals] == 0 || $pin_now eq "" } {
        continue
      }
      set inst [$pin getInst]
      if { [$inst getName] in $done } {
        continue
      }
      set is_leaf [expr { ![string match ICG* [[$inst getMaster] getName]] }]
      if { $is_leaf && [clock_buffer_output $inst] in $tapped } {
        continue
      }
      set offset [expr [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $mean]
      if { abs($offset) < 10 } {
        continue
      }
      set target [expr $pin_now - $offset]
      set own [$pin getNet]
      lassign [pin_centre $pin] x y
      set best $own
      set best_cost [expr abs($offset)]
      set best_arrival $pin_now
      foreach tap $taps {
        lassign $tap net arrival tap_x tap_y
        if { $net eq $own || $net in $moved_outputs } {
          continue
        }
        if { $is_leaf && $net eq [clock_buffer_output $inst] } {
          continue
        }
        set distance [expr (abs($tap_x - $x) + abs($tap_y - $y)) / 1000.0]
        if { $distance > 80 } {
          continue
        }
        # a micron of wire counts as much as half a ps off the target
        set cost [expr abs($arrival - $target) + 0.5 * $distance]
        if { $cost < $best_cost - 3 } {
          set best $net
          set best_cost $cost
          set best_arrival $arrival
        }
      }
      if { $best ne $own } {
        puts [format "Clock branch %s: %+.1f ps from the mean, %s to %s (driver at %.1f ps for %.1f)" \
          [driver_pin_name $pin] $offset [$own getName] [$best getName] $best_arrival $target]
        $pin disconnect
        $pin connect $best
        lappend tapped $best
        lappend done [$inst getName]
        if { $is_leaf } {
          lappend moved_outputs [clock_buffer_output $inst]
        }
        incr moved
      }
    }
    set removed [remove_unloaded_clock_buffers $root]
    puts [format "Clock balance pass %d: mean %.1f ps, %d branches moved, %d buffers removed" \
      $pass $mean $moved $removed]
    if { $moved == 0 } {
      break
    }
  }
  estimate_parasitics -placement
}

# Movable branches of the free tree: each clock gate with the registers
# behind it, and each leaf buffer whose loads are all registers.
proc clock_branches { root } {
  set branches {}
  foreach net [concat [list $root] [clock_tree_nets $root]] {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match ICG* $master] } {
        set registers [gated_registers [[$inst findITerm GCLK] getNet]]
        if { [llength $registers] > 0 } {
          lappend branches [list $iterm $registers]
        }
      } elseif { [regexp {^(BUF|CKINV|INV)} $master] } {
        set output [clock_buffer_output $inst]
        if { $output eq "NULL" } {
          continue
        }
        set registers {}
        set only_registers 1
        foreach load [$output getITerms] {
          if { [$load isOutputSignal] } {
            continue
          }
          if { [is_register_clock $load] } {
            lappend registers $load
          } else {
            set only_registers 0
          }
        }
        if { $only_registers && [llength $registers] > 0 && [llength [$output getBTerms]] == 0 } {
          lappend branches [list $iterm $registers]
        }
      }
    }
  }
  return $branches
}

# Register clock pins below a gate's output, through buffers and inverters
proc gated_registers { net } {
  set registers {}
  if { $net eq "NULL" } {
    return $registers
  }
  foreach net [concat [list $net] [clock_tree_nets $net]] {
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] && [is_register_clock $iterm] } {
        lappend registers $iterm
      }
    }
  }
  return $registers
}

proc is_register_clock { iterm } {
  set master [[[$iterm getInst] getMaster] getName]
  if { [info exists ::balance_block_insertion] && [dict exists $::balance_block_insertion $master] } {
    return [expr { [[$iterm getMTerm] getName] eq "clk" }]
  }
  return [expr { [[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} $master] }]
}

# A block's clock pin stands for its registers, its insertion delay later.
proc sink_arrival { iterm } {
  set arrival [pin_arrival $iterm]
  set master [[[$iterm getInst] getMaster] getName]
  if { $arrival ne "" && [info exists ::balance_block_insertion] && \
         [dict exists $::balance_block_insertion $master] } {
    set arrival [expr $arrival + [dict get $::balance_block_insertion $master]]
  }
  return $arrival
}

proc clock_buffer_output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc clock_net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# latest arrival of a rising clock edge at a pin, or empty when untimed
proc pin_arrival { iterm } {
  set arrival [get_property [get_pins [driver_pin_name $iterm]] arrival_max_rise]
  if { ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
    return ""
  }
  return $arrival
}

# Tree buffers left without loads by the moves go, up to the root.
proc remove_unloaded_clock_buffers { root } {
  set removed 0
  set found 1
  while { $found } {
    set found 0
    foreach net [clock_tree_nets $root] {
      set driver [clock_net_driver $net]
      if { $driver eq "" } {
        continue
      }
      if { [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
        incr removed
        set found 1
      }
    }
  }
  return $removed
}

# The registers' mean arrival, or at a top, that of the blocks' registers:
# each block's clock pin plus the insertion delay of its own tree
proc balance_target { block_insertion } {
  if { [llength $block_insertion] == 0 } {
    return [mean_register_arrival]
  }
  set total 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if { ![dict exists $block_insertion $master] } {
      continue
    }
    set arrival [pin_arrival [$inst findITerm clk]]
    if { $arrival eq "" } {
      error "clock pin of [$inst getName] is not timed"
    }
    set total [expr $total + $arrival + [dict get $block_insertion $master]]
    incr count
  }
  if { $count == 0 } {
    error "no blocks of [dict keys $block_insertion]"
  }
  return [expr $total / $count]
}

# At a top the builder balances the register tree against the blocks'
# insertion delay coarsely, and the top's registers came out 200 ps after
# the blocks' own. Each largest subtree that holds registers only is moved
# as a whole to the tree net that brings its registers to the blocks'.
proc move_register_subtrees { root block_insertion } {
  set ::balance_block_insertion $block_insertion
  estimate_parasitics -placement
  set target [balance_target $block_insertion]
  set subtrees [register_subtrees $root]

  # taps: nets of the free tree outside every subtree that may move
  set inside {}
  foreach subtree $subtrees {
    lappend inside {*}[lindex $subtree 2]
  }
  set taps {}
  foreach net [clock_tree_nets $root] {
    if { $net in $inside } {
      continue
    }
    set driver [clock_net_driver $net]
    set arrival [pin_arrival $driver]
    if { $arrival ne "" } {
      lappend taps [list $net $arrival {*}[pin_centre $driver]]
    }
  }

  foreach subtree $subtrees {
    lassign $subtree pin registers
    set arrivals {}
    foreach register $registers {
      set arrival [sink_arrival $register]
      if { $arrival ne "" } {
        lappend arrivals $arrival
      }
    }
    set pin_now [pin_arrival $pin]
    if { [llength $arrivals] == 0 || $pin_now eq "" } {
      continue
    }
    set offset [expr [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $target]
    if { abs($offset) < 10 } {
      continue
    }
    set pin_target [expr $pin_now - $offset]
    lassign [pin_centre $pin] x y
    set own [$pin getNet]
    set best $own
    set best_cost [expr abs($offset)]
    set best_arrival $pin_now
    foreach tap $taps {
      lassign $tap net arrival tap_x tap_y
      set distance [expr (abs($tap_x - $x) + abs($tap_y - $y)) / 1000.0]
      set cost [expr abs($arrival - $pin_target) + 0.5 * $distance]
      if { $cost < $best_cost - 3 } {
        set best $net
        set best_cost $cost
        set best_arrival $arrival
      }
    }
    if { $best ne $own } {
      puts [format "Clock subtree %s (%d registers): %+.1f ps from the blocks' registers, %s to %s (driver at %.1f ps for %.1f)" \
        [driver_pin_name $pin] [llength $registers] $offset [$own getName] [$best getName] $best_arrival $pin_target]
      $pin disconnect
      $pin connect $best
    }
  }
  set removed [remove_unloaded_clock_buffers $root]
  puts [format "Clock subtrees: blocks' registers at %.1f ps, %d buffers removed" $target $removed]
  estimate_parasitics -placement
}

# Largest subtrees of the free tree below which there are registers only
# (through buffers, inverters and clock gates): {input pin, registers, nets}
proc register_subtrees { root } {
  set found {}
  foreach iterm [$root getITerms] {
    if { ![$iterm isOutputSignal] } {
      lappend found {*}[register_subtrees_below $iterm]
    }
  }
  return $found
}

proc register_subtrees_below { iterm } {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if { ![regexp {^(BUF|CKINV|INV|ICG)} $master] } {
    return {}
  }
  set output [clock_buffer_output $inst]
  if { [string match ICG* $master] } {
    set output [[$inst findITerm GCLK] getNet]
  }
  if { $output eq "NULL" } {
    return {}
  }
  lassign [subtree_sinks $output] registers others nets
  if { $others == 0 && [llength $registers] > 0 } {
    return [list [list $iterm $registers $nets]]
  }
  set found {}
  if { ![string match ICG* $master] } {
    foreach load [$output getITerms] {
      if { ![$load isOutputSignal] } {
        lappend found {*}[register_subtrees_below $load]
      }
    }
  }
  return $found
}

# {register clock pins, count of other sinks, nets} below a net
proc subtree_sinks { net } {
  set registers {}
  set others 0
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    if { [is_register_clock $iterm] } {
      lappend registers $iterm
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(BUF|CKINV|INV)} $master] } {
      set output [clock_buffer_output $inst]
    } elseif { [string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK" } {
      set output [[$inst findITerm GCLK] getNet]
    } else {
      incr others
      continue
    }
    if { $output eq "NULL" } {
      continue
    }
    lassign [subtree_sinks $output] below_registers below_others below_nets
    lappend registers {*}$below_registers
    incr others $below_others
    lappend nets {*}$below_nets
  }
  if { [llength [$net getBTerms]] > 0 && [$net getName] ne "clk" } {
    incr others
  }
  return [list $registers $others $nets]
}

# The builder reached the tile pins between 420 and 560 ps, so the tiles'
# registers were 140 ps apart. Each block pin is hung on the nearest tree
# net that switches early enough, through a chain of buffers sized by
# timing until its registers meet the others'.
proc align_block_clock_pins { root block_insertion } {
  set ::balance_block_insertion $block_insertion
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set target [balance_target $block_insertion]

  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if { ![dict exists $block_insertion $name] } {
      continue
    }
    set pin [$inst findITerm clk]
    set wanted [expr $target - [dict get $block_insertion $name]]
    lassign [align_clock_pin $root $pin $wanted [$inst getName]] best chain arrival
    puts [format "Block %s: clock pin on %s through %d buffers, %.1f ps for %.1f" \
      [$inst getName] [$best getName] [llength $chain] $arrival $wanted]
  }
  remove_unloaded_clock_buffers $root
  global_connect
}

# Hangs a clock pin on the nearest tree net that switches at least 30 ps
# ahead of the wanted arrival, and adds buffers one at a time until the pin
# is no longer early. Returns {tap net, buffers, arrival}.
proc align_clock_pin { root pin wanted name } {
  global primary_vt
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$primary_vt]
  lassign [pin_centre $pin] x y
  # taps: nets at least 30 ps ahead of the wanted arrival, nearest first
  set candidates {}
  foreach net [clock_tree_nets $root] {
    set driver [clock_net_driver $net]
    set arrival [pin_arrival $driver]
    if { $arrival eq "" || $arrival > $wanted - 30 } {
      continue
    }
    lassign [pin_centre $driver] driver_x driver_y
    set distance [expr (abs($driver_x - $x) + abs($driver_y - $y)) / 1000.0]
    lappend candidates [list [expr $distance + 0.2 * ($wanted - $arrival)] $net]
  }
  set candidates [lsort -real -index 0 $candidates]
  if { [llength $candidates] == 0 } {
    error "no tree net ahead of ${name}'s wanted clock arrival"
  }

  # the first one that does not bring the pin in late, else the earliest
  $pin disconnect
  set best ""
  set earliest ""
  foreach candidate [lrange $candidates 0 9] {
    set net [lindex $candidate 1]
    $pin connect $net
    estimate_parasitics -placement
    set arrival [pin_arrival $pin]
    $pin disconnect
    if { $arrival eq "" } {
      continue
    }
    if { $arrival < $wanted + 15 } {
      set best $net
      break
    }
    if { $earliest eq "" || $arrival < [lindex $earliest 1] } {
      set earliest [list $net $arrival]
    }
  }
  if { $best eq "" } {
    if { $earliest eq "" } {
      error "no timed tap for ${name}'s clock pin"
    }
    lassign $earliest best arrival
    puts [format "Clock pin of %s: every near tap is late, the earliest gives %.1f ps for %.1f" \
      $name $arrival $wanted]
  }

  # buffers are added one at a time until the pin is no longer early
  set chain {}
  set input $best
  for { set count 0 } { $count < 12 } { incr count } {
    $pin connect $input
    estimate_parasitics -placement
    set arrival [pin_arrival $pin]
    if { $arrival > $wanted - 15 } {
      break
    }
    $pin disconnect
    set buffer [odb::dbInst_create $block $master ${name}_clock_align_$count]
    set output [odb::dbNet_create $block ${name}_clock_align_${count}_net]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x [expr $y + 2000]
    $buffer setPlacementStatus PLACED
    lappend chain $buffer
    set input $output
  }
  return [list $best $chain $arrival]
}

# At the top no tree net near the store switched early enough for the
# memories, which came out 100 ps after their input registers. A memory
# still later than wanted gets an earlier tap and a chain of buffers.
proc align_memory_clocks { root detached lead } {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set wanted [expr [mean_register_arrival] - $lead]
  foreach entry $detached {
    lassign $entry inst_name pin_name net_name
    set pin [[$block findInst $inst_name] findITerm $pin_name]
    set arrival [pin_arrival $pin]
    if { $arrival ne "" && $arrival < $wanted + 15 } {
      continue
    }
    lassign [align_clock_pin $root $pin $wanted $inst_name] best chain arrival
    puts [format "Memory %s/%s: on %s through %d buffers, %.1f ps for %.1f" \
      $inst_name $pin_name [$best getName] [llength $chain] $arrival $wanted]
  }
  remove_unloaded_clock_buffers $root
  global_connect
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
