# Flat timing of npu_cluster with its four npu_tile copies, one mode and corner a session

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
set with_spef [expr {$::env(FLAT_SPEF) eq "1"}]
set propagated [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
set tiles {u_tile0 u_tile1 u_tile2 u_tile3}
set problems {}

proc need {path} {
  if {![file readable $path]} {
    error "missing file $path"
  }
  return $path
}

proc problem {text} {
  global problems
  lappend problems $text
  puts "PROBLEM: $text"
}

# Libraries of the corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag [dict get {slow SS fast FF} $corner]
foreach vt {L SL} {
  set files [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_*_${vt}VT_${tag}_nldm_2*]]
  if {[llength $files] == 0} {
    error "no ${vt}VT $tag Liberty in $lib_dir"
  }
  foreach file $files {
    read_liberty $file
  }
}
# The memories ship a typical view only, which the SDC derates by 10% at every corner.
foreach macro {fakeram_256x64 fakeregfile_64x64 fakeram_256x128} {
  read_liberty [need $lib_dir/$macro.lib]
}

# Netlists
read_verilog [need $::env(FLAT_TILE_NETLIST)]
read_verilog [need $::env(FLAT_CLUSTER_NETLIST)]
link_design npu_cluster
foreach tile $tiles {
  set cell [get_cells -quiet $tile]
  if {[llength $cell] != 1 || ![get_property $cell is_hierarchical]} {
    error "$tile is not linked to the tile netlist"
  }
}

# Parasitics, the top's and one copy of the tile's per instance
if {$with_spef} {
  read_spef [need $::env(FLAT_CLUSTER_SPEF)]
  foreach tile $tiles {
    read_spef -path $tile [need $::env(FLAT_TILE_SPEF)]
  }
} else {
  puts "NO PARASITICS: every net is timed as a bare pin load"
}

# Constraints
# The SDC measures the port budgets from the mean clock arrival, which counts only with the tree propagated.
if {$propagated} {
  set ::clock_tree_built 1
}
set ::env(SIGNOFF_MODE) $mode
source [need constraints/npu_cluster.sdc]
if {$propagated} {
  set_propagated_clock [all_clocks]
} else {
  puts "IDEAL CLOCKS: no clock tree in these netlists"
}
if {$::env(FLAT_SETUP_UNCERTAINTY) ne ""} {
  set_clock_uncertainty -setup $::env(FLAT_SETUP_UNCERTAINTY) [all_clocks]
  puts "SETUP UNCERTAINTY set to $::env(FLAT_SETUP_UNCERTAINTY) ps for this run"
}

# Timing update
set worst(setup) [worst_slack -max]
set worst(hold) [worst_slack -min]

# Parasitic annotation
proc wire_loads {pin} {
  set count 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        incr count
      }
    }
    $edges finish
  }
  return $count
}

proc driver_pin {name} {
  set port [get_ports -quiet $name]
  if {[llength $port] == 1} {
    return [sta::get_port_pin $port]
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "annotation report names $name, which is no single pin or port"
  }
  return $pin
}

sta::redirect_string_begin
if {$with_spef} {
  report_parasitic_annotation -report_unannotated
} else {
  report_parasitic_annotation
}
set annotation [sta::redirect_string_end]

set unannotated 0
set partial 0
set loaded_unannotated 0
set section ""
foreach line [split [string trimright $annotation] \n] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set unannotated $count
    set section full
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set partial $count
    set section partial
  } elseif {$with_spef && $section eq "partial" && [regexp {^  (\S+)$} $line]} {
    # a load pin of the partially annotated driver above
  } elseif {$with_spef && $section ne "" && [regexp {^ (\S+)$} $line -> name]} {
    set pin [driver_pin $name]
    if {$section eq "partial" || [wire_loads $pin] > 0} {
      incr loaded_unannotated
      if {$loaded_unannotated <= 20} {
        puts "unannotated: [get_full_name $pin]"
      }
    }
  } else {
    error "unparsed line in the annotation report: '$line'"
  }
}
if {$with_spef && $loaded_unannotated > 0} {
  problem "$loaded_unannotated loaded nets without parasitics"
}
if {!$with_spef} {
  set loaded_unannotated unchecked
}

# Long-bus stages
# Every bus stage runs from one rank of registers to the next. They are found by hierarchy: the strip's
# sources (ingress beat register, store read register, layer control), the mouth stations above each tile
# (tile_* towards the tile, bus_* back to the strip), the tile's pins, the registers that take the status
# and result slots back (control, broadcast, east egress) and the result ports.
set registers {}
foreach cell [all_registers -cells] {
  dict lappend registers [lindex [split [get_full_name $cell] /] 0] $cell
}

proc registers_of {args} {
  global registers
  set cells {}
  foreach pattern $args {
    set top [lindex [split $pattern /] 0]
    if {![dict exists $registers $top]} {
      error "no registers under $top"
    }
    foreach cell [dict get $registers $top] {
      if {[string match $pattern [get_full_name $cell]]} {
        lappend cells $cell
      }
    }
  }
  if {[llength $cells] == 0} {
    error "no registers match $args"
  }
  return $cells
}

# Clock, scan in and scan enable are left out, so a scan chain that runs past a bus register is not
# taken for a bus path.
proc data_pins {cells} {
  set pins {}
  foreach pin [get_pins -of_objects $cells -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ni {CLK SI SE}} {
      lappend pins $pin
    }
  }
  return $pins
}

proc station_pins {index} {
  set cells [registers_of u_mouth$index/*]
  lappend cells {*}[get_cells -quiet u_mouth$index/* -filter "ref_name =~ ICG*"]
  return [data_pins $cells]
}

set bus_sources [registers_of u_ingress/* u_store/* u_control/*]
set bus_sinks [data_pins [registers_of u_control/* u_broadcast/* u_egress/*]]

set stages [list link_to_west_bay [list -from [get_ports -filter "direction == input" lnk_*]]]
foreach index {0 1 2 3} {
  set station [station_pins $index]
  set tile u_tile$index
  lappend stages bus_to_mouth$index [list -from $bus_sources -to $station]
  lappend stages mouth${index}_to_tile$index \
    [list -from [registers_of u_mouth$index/tile_*] -through [get_pins [list $tile/act_* $tile/wgt_* $tile/cfg_*]]]
  lappend stages tile${index}_to_mouth$index \
    [list -through [get_pins [list $tile/res_* $tile/sts_*]] -to $station]
  lappend stages mouth${index}_to_strip [list -from [registers_of u_mouth$index/bus_*] -to $bus_sinks]
}
lappend stages egress_to_port [list -from [registers_of u_egress/*] -to [get_ports res_*]]

proc path_line {path_end} {
  set path [$path_end path]
  return [list [expr {[$path_end slack] * 1e12}] [get_full_name [[$path start_path] pin]] \
            [get_full_name [$path_end pin]]]
}

set checks {setup max hold min}
foreach {check side} $checks {
  if {abs($worst($check)) > 1e20} {
    error "no constrained $check paths"
  }
  set tns($check) [total_negative_slack -$side]
  set failing($check) [sta::endpoint_violation_count $side]

  set paths($check) {}
  foreach path_end [lrange [find_timing_paths -path_delay $side -group_path_count 10 \
                              -endpoint_path_count 1 -sort_by_slack] 0 9] {
    lappend paths($check) [path_line $path_end]
  }

  foreach {stage query} $stages {
    set found [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 \
                 -sort_by_slack {*}$query]
    if {[llength $found] == 0} {
      problem "stage $stage matches no $check path"
      set stage_worst($check,$stage) ""
      set stage_path($check,$stage) {}
    } else {
      set stage_path($check,$stage) [path_line [lindex $found 0]]
      set stage_worst($check,$stage) [lindex $stage_path($check,$stage) 0]
    }
  }
}

# Tile input launch
# The tile's SDC lets its data and valid inputs change no earlier than data_min_delay after the mean clock
# arrival at its registers. Here the earliest change at each pin is taken at the top's driver of the pin's net
# (the wire to the pin only adds to it) and held to that figure, tile by tile.
set tile_sdc [need constraints/npu_tile.sdc]
set stream [open $tile_sdc]
set sdc_text [read $stream]
close $stream
if {![regexp -line {^set data_min_delay ([0-9.]+)$} $sdc_text -> min_launch]} {
  error "no 'set data_min_delay' in $tile_sdc"
}
if {[info exists ::env(FLAT_MIN_LAUNCH)] && $::env(FLAT_MIN_LAUNCH) ne ""} {
  set min_launch $::env(FLAT_MIN_LAUNCH)
  puts "MIN LAUNCH set to $min_launch ps for this run"
}
set latencies [::clock_arrival::latencies]
if {![dict exists $latencies clk]} {
  error "no register latencies of clk"
}
foreach tile $tiles {
  set total 0.0
  set count 0
  dict for {pin corners} [dict get $latencies clk] {
    if {[string match $tile/* [get_full_name $pin]]} {
      set total [expr {$total + [lindex [dict values $corners] 0]}]
      incr count
    }
  }
  if {$count == 0} {
    error "no registers of $tile are timed"
  }
  set mean [expr {$total / $count}]
  set earliest ""
  set earliest_pin ""
  set pins 0
  foreach tile_pin [get_pins [list $tile/act_* $tile/wgt_* $tile/cfg_*]] {
    incr pins
    set drivers 0
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $tile_pin]] {
      if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "output"} {
        continue
      }
      incr drivers
      foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
          set iterator [$vertex path_iterator $edge min]
          while {[$iterator has_next]} {
            set arrival [expr {([[$iterator next] arrival] - $mean) * 1e12}]
            if {$earliest eq "" || $arrival < $earliest} {
              set earliest $arrival
              set earliest_pin [get_full_name $tile_pin]
            }
          }
          $iterator finish
        }
      }
    }
    if {$drivers != 1} {
      problem "[get_full_name $tile_pin] has $drivers drivers"
    }
  }
  if {$earliest eq ""} {
    problem "no timed launch at the inputs of $tile"
    set launch($tile) [list "" "" $pins]
    continue
  }
  set launch($tile) [list $earliest $earliest_pin $pins]
  if {$earliest < $min_launch} {
    problem [format "earliest input change of %s at %.1f ps after its registers' mean, under the %s ps of its SDC (%s)" \
               $tile $earliest $min_launch $earliest_pin]
  }
}

# Reports
proc ps {value} {
  if {$value eq ""} {
    return none
  }
  return [format %.1f $value]
}

set parasitics [expr {$with_spef ? "spef" : "none"}]
set clocks [expr {$propagated ? "propagated" : "ideal"}]
set stage_names [dict keys $stages]

set csv [open $out_dir/${mode}_$corner.csv w]
puts $csv [join [list mode corner check parasitics clocks worst_slack_ps tns_ps failing_endpoints \
                   unannotated_drivers unannotated_loaded {*}$stage_names] ,]
foreach {check side} $checks {
  set row [list $mode $corner $check $parasitics $clocks [ps $worst($check)] [ps $tns($check)] \
             $failing($check) $unannotated $loaded_unannotated]
  foreach stage $stage_names {
    lappend row [ps $stage_worst($check,$stage)]
  }
  puts $csv [join $row ,]
}
close $csv

set report [open $out_dir/${mode}_$corner.rpt w]
puts $report "Flat timing of npu_cluster, mode $mode, corner $corner"
puts $report ""
puts $report [format "%-18s %s" "Tile netlist" $::env(FLAT_TILE_NETLIST)]
puts $report [format "%-18s %s" "Cluster netlist" $::env(FLAT_CLUSTER_NETLIST)]
if {$with_spef} {
  puts $report [format "%-18s %s" "Tile SPEF" "$::env(FLAT_TILE_SPEF) (read into [join $tiles {, }])"]
  puts $report [format "%-18s %s" "Cluster SPEF" $::env(FLAT_CLUSTER_SPEF)]
  puts $report [format "%-18s %s" "Unannotated" \
                  "$unannotated drivers, $partial partly, $loaded_unannotated of these with loads"]
} else {
  puts $report "NO PARASITICS: no SPEF was read, every net is a bare pin load ($unannotated unannotated drivers)"
}
if {$propagated} {
  puts $report [format "%-18s %s" "Clocks" propagated]
} else {
  puts $report "IDEAL CLOCKS: the netlists have no clock tree"
}
if {$::env(FLAT_SETUP_UNCERTAINTY) ne ""} {
  puts $report "SETUP UNCERTAINTY replaced by $::env(FLAT_SETUP_UNCERTAINTY) ps"
}

puts $report ""
puts $report [format "%-6s %12s %12s %10s" check worst_ps tns_ps failing]
foreach {check side} $checks {
  puts $report [format "%-6s %12s %12s %10d" $check [ps $worst($check)] [ps $tns($check)] $failing($check)]
}

puts $report ""
puts $report [format "%-18s %10s %10s" stage setup_ps hold_ps]
foreach stage $stage_names {
  puts $report [format "%-18s %10s %10s" $stage [ps $stage_worst(setup,$stage)] [ps $stage_worst(hold,$stage)]]
}

puts $report ""
puts $report "Earliest input change at each tile after its registers' mean (at least $min_launch ps)"
foreach tile $tiles {
  lassign $launch($tile) earliest pin pins
  puts $report [format "%-8s %8s ps  %4d pins  %s" $tile [ps $earliest] $pins $pin]
}

foreach {check side} $checks {
  puts $report ""
  puts $report "Worst $check path of each stage"
  foreach stage $stage_names {
    lassign $stage_path($check,$stage) slack start end
    puts $report [format "%-18s %10s  %s" $stage [ps $slack] "$start -> $end"]
  }
}

foreach {check side} $checks {
  puts $report ""
  puts $report "Worst $check paths"
  puts $report [format "%10s  %-60s %s" slack_ps startpoint endpoint]
  foreach line $paths($check) {
    lassign $line slack start end
    puts $report [format "%10.1f  %-60s %s" $slack $start $end]
  }
}

if {[llength $problems]} {
  puts $report ""
  foreach text $problems {
    puts $report "PROBLEM: $text"
  }
}
close $report

if {[llength $problems]} {
  exit 1
}
puts "SESSION DONE $mode $corner"
