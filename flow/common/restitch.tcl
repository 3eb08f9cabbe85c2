# Scan order by clock arrival, once the tree is built, at both levels.
#
# Chains are cut at global placement, before the tree exists, and a step
# from a register on an early leaf to one on a later leaf needs the skew
# as delay on its SI path. The hold census of the routed top
# (runs/cluster_hold_census.rst) put 4,556 of its 7,521 hold buffers on
# such steps. Here each chain (at the top, each segment after a tile's
# chain) keeps its registers, its start (the scan_in port, or at the top
# the lockup latch after the tile's chain) and its end (the scan_out
# port's buffer), and runs through its leaves from the latest clock
# arrival to the earliest, each leaf's registers in the walk's order.
# Every step then goes from a leaf to one clocked no later, and the jumps
# between leaves stay within the chain's own columns.
#
# The timer must see the tree (propagated clock, parasitics) when this runs.

# The SDFH register whose SI the net drives, directly or through buffers
# (placement repair buffers long scan wires), or "" at the segment's end.
proc scan_next_flop { net chain } {
  set found {}
  set nets [list $net]
  for { set depth 0 } { $depth < 8 && [llength $nets] > 0 } { incr depth } {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [[$iterm getMTerm] getName] eq "SI" } {
          lappend found $inst
        } elseif { [string match BUF* [[$inst getMaster] getName]] } {
          set output [[lindex [buffer_pins $inst] 1] getNet]
          if { $output ne "NULL" } {
            lappend next $output
          }
        }
      }
    }
    set nets $next
  }
  if { [llength $found] > 1 } {
    error "scan restitch: chain $chain has a net [$net getName] that feeds [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

# Buffers left driving nothing, removed until none is left
proc remove_unloaded_buffers { } {
  set block [ord::get_db_block]
  set removed 0
  set again 1
  while { $again } {
    set again 0
    foreach inst [$block getInsts] {
      if { ![string match BUF* [[$inst getMaster] getName]] || [$inst isFixed] } {
        continue
      }
      lassign [buffer_pins $inst] input output
      set net [$output getNet]
      if { $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0) } {
        continue
      }
      if { [$net getSigType] eq "CLOCK" } {
        continue
      }
      odb::dbInst_destroy $inst
      if { $net ne "NULL" } {
        odb::dbNet_destroy $net
      }
      incr removed
      set again 1
    }
  }
  return $removed
}

# Clock arrival (ps, SS, midway between early and late) at every register,
# by instance name, as sign-off's SDC procedures measure it
proc register_arrivals { } {
  set arrivals [dict create]
  sta::worst_slack_cmd max
  foreach pin [sta::all_registers -clock_pins] {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if { ![dict exists $times clk slow] } {
      continue
    }
    set name [[sta::sta_to_db_inst [$pin instance]] getName]
    dict set arrivals $name [expr [dict get $times clk slow] * 1e12]
  }
  return $arrivals
}

# The net that starts each chain: a lockup latch's output where the level
# has them (the top), else the scan_in port's net
proc scan_chain_starts { } {
  set block [ord::get_db_block]
  set starts {}
  if { [$block findInst scan_lockup_0] ne "NULL" } {
    while { [set latch [$block findInst scan_lockup_[llength $starts]]] ne "NULL" } {
      lappend starts [[$latch findITerm Q] getNet]
    }
    return $starts
  }
  while { [set bterm [$block findBTerm "scan_in\[[llength $starts]\]"]] ne "NULL" } {
    if { [$bterm getNet] eq "NULL" } {
      error "scan restitch: scan_in\[[llength $starts]\] is not connected"
    }
    lappend starts [$bterm getNet]
  }
  if { [llength $starts] == 0 } {
    error "scan restitch: no lockup latch scan_lockup_0 and no port scan_in\[0\]"
  }
  return $starts
}

proc restitch_by_clock { } {
  set block [ord::get_db_block]
  set starts [scan_chain_starts]
  set chain_count [llength $starts]
  set arrivals [register_arrivals]
  set steps_before 0
  set steps_after 0
  set flops_total 0
  for { set chain 0 } { $chain < $chain_count } { incr chain } {
    # the chain as stitched; it starts on the net at its first SI, after
    # the buffers of the wire from its start
    set flops {}
    set net [lindex $starts $chain]
    while { [set flop [scan_next_flop $net $chain]] ne "" } {
      if { ![string match SDFH* [[$flop getMaster] getName]] } {
        error "scan restitch: chain $chain reaches [$flop getName], no scan flop"
      }
      lappend flops $flop
      set net [flop_output_net $flop]
      if { [llength $flops] > 100000 } {
        error "scan restitch: chain $chain does not end"
      }
    }
    if { [llength $flops] == 0 } {
      error "scan restitch: chain $chain has no flop after its start"
    }
    set start [[[lindex $flops 0] findITerm SI] getNet]

    # its end: the input, on the last flop's output, of the buffers that
    # lead to the scan_out port
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    if { $bterm eq "NULL" } {
      error "scan restitch: no port scan_out\[$chain\]"
    }
    set end ""
    set port_net [$bterm getNet]
    for { set depth 0 } { $depth < 8 && $end eq "" } { incr depth } {
      set driver ""
      foreach iterm [$port_net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver [$iterm getInst]
        }
      }
      if { $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] } {
        error "scan restitch: scan_out\[$chain\] is not driven through buffers"
      }
      set input [lindex [buffer_pins $driver] 0]
      if { [$input getNet] eq $net } {
        set end $input
      }
      set port_net [$input getNet]
    }
    if { $end eq "" } {
      error "scan restitch: scan_out\[$chain\] does not lead to the chain's last flop"
    }

    # leaves, by the mean arrival of the segment's registers on each. The
    # last register stays last: it is a port register of the scan_out path,
    # which the top's tree clocks with the other port registers.
    set last [lindex $flops end]
    set leaf_flops [dict create]
    foreach flop [lrange $flops 0 end-1] {
      set name [$flop getName]
      if { ![dict exists $arrivals $name] } {
        error "scan restitch: no clock arrival at $name"
      }
      dict lappend leaf_flops [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set leaves {}
    dict for {leaf members} $leaf_flops {
      set sum 0.0
      foreach flop $members {
        set sum [expr $sum + [dict get $arrivals [$flop getName]]]
      }
      lappend leaves [list [expr $sum / [llength $members]] $leaf]
    }
    set order {}
    foreach leaf [lsort -real -decreasing -index 0 $leaves] {
      lappend order {*}[dict get $leaf_flops [lindex $leaf 1]]
    }
    lappend order $last

    # steps to a later clock, before and after
    foreach list [list $flops $order] var {steps_before steps_after} {
      set previous ""
      foreach flop $list {
        set time [dict get $arrivals [$flop getName]]
        if { $previous ne "" && $time > $previous + 5 } {
          incr $var
        }
        set previous $time
      }
    }

    # rewire: each SI on the output of the register before it
    foreach flop $order {
      [$flop findITerm SI] disconnect
    }
    set net $start
    foreach flop $order {
      [$flop findITerm SI] connect $net
      set net [flop_output_net $flop]
    }
    $end disconnect
    $end connect $net
    incr flops_total [llength $order]
  }
  set removed [remove_unloaded_buffers]
  puts [format "Scan restitch: %d buffers left without loads removed" $removed]
  puts [format "Scan restitch: %d chains, %d flops, steps to a clock more than 5 ps later: %d before, %d after" \
    $chain_count $flops_total $steps_before $steps_after]
}
