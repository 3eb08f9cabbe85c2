# Hold census of either level: which paths the hold buffers pad, by the
# class of their start and end (input or output port, tile pin, memory,
# clock gate, lockup latch, register), with a register's scan input told
# apart and the registers split into port registers and the rest, and at
# the top also those that launch into the tiles.
#
# STAGE=cts_tree: the tree stage before hold repair (placement parasitics,
#   as the repair saw them): every endpoint whose hold slack at SS or FF is
#   under the flow's hold margin, with the delay it lacks, and how many of
#   them lack only the margin (hold slack 0 or more).
# STAGE=final: the routed level (final.spef): every chain of hold buffers
#   (cells named hold*, also inside a module: u_store/hold12), classed by
#   the worst hold path through its last buffer.
#
# Run from the project's root:
#   LEVEL=npu_cluster BUILD_DIR=build/npu_cluster SDC_FILE=constraints/npu_cluster.sdc \
#   NPU_SDC_USE=flow STAGE=final PLATFORM_DIR=... VT_TAGS="L SL" \
#   openroad -no_init -exit scripts/hold_census/hold_census.tcl
# Chains on no timed path are counted as such. It prints one line per
# class and fails on a missing database, an empty
# census or a path whose ends it can't class.
source flow/common/setup.tcl
source flow/common/clock.tcl
source flow/npu_cluster/trunk_procs.tcl

set stage $::env(STAGE)
if { $stage ni {cts_tree final} } {
  error "STAGE must be cts_tree or final, not $stage"
}
foreach file [concat $build_dir/$stage.odb [expr { $stage eq "final" ? "$build_dir/final.spef" : "" }]] {
  if { ![file readable $file] } {
    error "missing $file"
  }
}
# the SDC's mean arrival counts with the tree propagated
set ::clock_tree_built 1
load_stage $stage {slow fast}
if { $stage eq "final" } {
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/final.spef
  }
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set block [ord::get_db_block]
set block_masters {}
foreach {name lef libs} $block_views {
  lappend block_masters $name
}
set launch_registers [dict create]
if { [llength $block_masters] > 0 } {
  set launch_registers [tile_launch_registers $block_masters]
}
set port_registers [port_registers]

# class of a path's start or end pin
proc pin_class { pin } {
  global block_masters macro_masters launch_registers port_registers
  if { [$pin is_top_level_port] } {
    return [expr { [$pin is_driver] ? "input port" : "output port" }]
  }
  set cell [$pin instance]
  set master [get_property $cell ref_name]
  set name [[sta::sta_to_db_inst $cell] getName]
  if { $master in $block_masters } {
    return tile
  }
  if { $master in $macro_masters } {
    return memory
  }
  if { [regexp {^ICG} $master] } {
    return "clock gate"
  }
  if { [regexp {^DLL} $master] } {
    return "lockup latch"
  }
  if { [regexp {^(DFF|SDF)} $master] } {
    if { [dict exists $launch_registers $name] } {
      return "launch register"
    }
    if { [dict exists $port_registers $name] } {
      return "port register"
    }
    return "other register"
  }
  error "can't class [get_full_name $pin] ($master)"
}

proc path_classes { path } {
  set start [pin_class [get_property $path startpoint]]
  set endpoint [get_property $path endpoint]
  set end [pin_class $endpoint]
  if { ![$endpoint is_top_level_port] && [get_full_name [$endpoint port]] eq "SI" } {
    append end " (scan in)"
  }
  return "$start -> $end"
}

# The repairs name their cells hold<N>, or <module>/hold<N> where the
# netlist keeps the module, and the ECO stage's own are hold_mend_<N>.
proc is_hold_cell { inst } {
  return [regexp {(^|/)hold[^/]*$} [$inst getName]]
}

set census [dict create]
proc add { class count ps { margin_only 0 } } {
  global census
  if { ![dict exists $census $class] } {
    dict set census $class {0 0 0.0 0}
  }
  lassign [dict get $census $class] n total sum margin_count
  dict set census $class [list [expr $n + 1] [expr $total + $count] [expr $sum + $ps] \
                            [expr $margin_count + $margin_only]]
}

if { $stage eq "cts_tree" } {
  set paths [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
               -slack_max [expr $hold_margin - 1e-3]]
  foreach path $paths {
    set slack [get_property $path slack]
    add [path_classes $path] 1 [expr $hold_margin - $slack] [expr { $slack >= 0 }]
  }
  set what "endpoints under the $hold_margin ps hold margin, lacking (ps)"
} else {
  # chains: a hold buffer whose input is driven by no hold buffer starts
  # one; its buffers are those reached through hold buffers from it
  set chains 0
  foreach inst [$block getInsts] {
    if { ![is_hold_cell $inst] } {
      continue
    }
    set driver [clock_net_driver [[$inst findITerm A] getNet]]
    if { $driver ne "" && [is_hold_cell [$driver getInst]] } {
      continue
    }
    set count 0
    set last $inst
    set frontier [list $inst]
    while { [llength $frontier] > 0 } {
      set next {}
      foreach cell $frontier {
        incr count
        set last $cell
        foreach iterm [[[$cell findITerm Y] getNet] getITerms] {
          if { [$iterm isInputSignal] && [is_hold_cell [$iterm getInst]] } {
            lappend next [$iterm getInst]
          }
        }
      }
      set frontier $next
    }
    set pin [get_pins [$last getName]/Y]
    set path [find_timing_paths -path_delay min -through $pin -group_path_count 1 -endpoint_path_count 1]
    if { [llength $path] != 1 } {
      # a buffer on no timed path (the census says how many)
      add "no timed path" $count 0.0
      incr chains
      continue
    }
    add [path_classes [lindex $path 0]] $count [get_property [lindex $path 0] slack]
    incr chains
  }
  if { $chains == 0 } {
    error "no hold buffer in $build_dir/final.odb"
  }
  set what "chains of hold buffers, buffers, mean routed hold slack (ps)"
}

if { [dict size $census] == 0 } {
  error "empty census at $stage"
}
puts "Hold census at $stage: $what"
set total_count 0
set total_n 0
set total_margin 0
foreach class [lsort [dict keys $census]] {
  lassign [dict get $census $class] n count sum margin_count
  incr total_n $n
  incr total_count $count
  incr total_margin $margin_count
  if { $stage eq "cts_tree" } {
    puts [format "  %-40s %6d endpoints %10.0f ps lacking %6d margin only" $class $n $sum $margin_count]
  } else {
    puts [format "  %-40s %6d chains %6d buffers %7.1f ps mean slack" $class $n $count [expr $sum / $n]]
  }
}
if { $stage eq "cts_tree" } {
  puts [format "HOLD CENSUS cts_tree: %d endpoints, %d lacking the margin only" $total_n $total_margin]
} else {
  puts [format "HOLD CENSUS final: %d chains, %d buffers" $total_n $total_count]
}
