# Procs of the top clock trunk, shared by its tree stage and its ECO trim

# Insertion delay of a block's own tree at a corner: the mean clock arrival
# at its registers, which the block's view session writes beside that
# corner's Liberty view (NAME.clock), since the block's port budgets count
# from it. The Liberty view itself gives only the earliest and latest sink.
proc block_view_insertion { master corner } {
  global block_views
  set view ""
  foreach {name lef libs} $block_views {
    if { $name eq $master && [dict exists $libs $corner] } {
      set view [dict get $libs $corner]
    }
  }
  if { $view eq "" } {
    error "no $corner view listed for block $master"
  }
  set path [file rootname $view].clock
  if { ![file readable $path] } {
    error "$corner clock view of $master not found: $path"
  }
  set channel [open $path]
  set text [string trim [read $channel]]
  close $channel
  if { ![regexp {^clk ([0-9]+\.[0-9]+)$} $text -> insertion] } {
    error "$path does not give the clock's mean register arrival: '$text'"
  }
  return $insertion
}

# Registers whose output reaches a data pin of a block (act_*, wgt_*,
# cfg_*), directly or through buffers and inverters: the mouth stations'
# registers that launch into the tiles. Returns a dict keyed by instance
# name. The tile's SDC takes their data to change no earlier than
# 20 ps after its registers' mean clock, and the tree runs them late by
# tile_launch_lag (settings.tcl) to give that.
proc tile_launch_registers { block_masters } {
  set registers [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] ni $block_masters } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || ![regexp {^(act|wgt|cfg)_} [[$iterm getMTerm] getName]] } {
        continue
      }
      set net [$iterm getNet]
      for { set depth 0 } { $net ne "NULL" && $depth < 8 } { incr depth } {
        set driver [clock_net_driver $net]
        if { $driver eq "" } {
          break
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if { [regexp {^(DFF|SDF)} $master] } {
          dict set registers [$cell getName] 1
          break
        }
        if { ![regexp {^(BUF|INV|HB)} $master] || [$cell findITerm A] eq "NULL" } {
          break
        }
        set net [[$cell findITerm A] getNet]
      }
    }
  }
  if { [dict size $registers] == 0 } {
    error "no register drives a data pin of $block_masters"
  }
  return $registers
}

# Port registers as sign-off's port budgets see them: registers reached
# from a data or scan input, or reaching a data or scan output, through
# logic. The scan chains' last registers count, since sign-off times the
# scan_out ports in shift mode. The clock, the resets, scan_en and
# test_mode are left out. Returns a dict keyed by instance name.
proc port_registers { } {
  set inputs {}
  foreach port [get_ports -filter "direction == input" *] {
    if { ![regexp {^(clk|rst_n|axi_rst_n|scan_en|test_mode)$} [get_full_name $port]] } {
      lappend inputs $port
    }
  }
  set outputs [get_ports -filter "direction == output" *]
  set registers [dict create]
  foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells -trace_arcs timing] \
                  [get_fanin -to $outputs -startpoints_only -only_cells -trace_arcs timing]] {
    if { [regexp {^(DFF|SDF)} [get_property $cell ref_name]] } {
      dict set registers [[sta::sta_to_db_inst $cell] getName] 1
    }
  }
  if { [dict size $registers] == 0 } {
    error "no register is reached from or reaches a data port"
  }
  return $registers
}

# The lag of the port registers that do not launch into the tiles, in ps
# at SS. Sign-off holds them within the port skew limit of the mean clock
# arrival at every register of the top, which the late tile-launch
# registers move later by tile_launch_lag times their share. The lag puts
# the port registers at that mean: with L launch registers, P port
# registers and N in all, it is tile_launch_lag * L / (N - P).
proc port_register_lag { launch_count port_count register_count } {
  global tile_launch_lag
  if { $register_count <= $port_count } {
    error "port register lag: $port_count port registers of $register_count"
  }
  return [expr $tile_launch_lag * double($launch_count) / ($register_count - $port_count)]
}

# The port registers that do not launch into the tiles, the design's
# register count and their lead (negative: late) from port_register_lag.
# Returns {port_registers register_count port_lead}.
proc other_port_registers { launch_registers } {
  set port_registers [port_registers]
  foreach name [dict keys $launch_registers] {
    dict unset port_registers $name
  }
  set register_count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp {^(DFF|SDF)} [[$inst getMaster] getName]] } {
      incr register_count
    }
  }
  set port_lead [expr -[port_register_lag [dict size $launch_registers] \
                          [dict size $port_registers] $register_count]]
  return [list $port_registers $register_count $port_lead]
}

# A buffer centred on x y (dbu) that drives a new clock net
proc trunk_buffer { name size x y input } {
  global clock_vt
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_$clock_vt]
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr int($x - [$master getWidth] / 2)] [expr int($y - [$master getHeight] / 2)]
  $inst setPlacementStatus PLACED
  return $output
}

# Binary tree along the strip: a buffer at the middle of each span, split
# until a span is no wider than width. Returns {net left right} of each leaf.
proc strip_tree { name input left right y width } {
  set middle [expr ($left + $right) / 2]
  set size [expr { $right - $left > 2 * $width ? "16f" : 12 }]
  set net [trunk_buffer $name $size $middle $y $input]
  if { $right - $left <= $width } {
    return [list [list $net $left $right]]
  }
  return [concat [strip_tree ${name}_0 $net $left $middle $y $width] \
            [strip_tree ${name}_1 $net $middle $right $y $width]]
}

# Output of the highest strip tree buffer within reach of x y, else of the
# nearest one
proc early_strip_net { x y reach } {
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![regexp {^clk_trunk_strip([01_]*)$} [$inst getName] -> path] } {
      continue
    }
    lassign [pin_centre [$inst findITerm Y]] driver_x driver_y
    set distance [expr abs($driver_x - $x) + abs($driver_y - $y)]
    set level [expr { $distance <= $reach ? [string length $path] : 1000 }]
    if { $best eq "" || $level < [lindex $best 0] ||
         ($level == [lindex $best 0] && $distance < [lindex $best 1]) } {
      set best [list $level $distance [[$inst findITerm Y] getNet]]
    }
  }
  return [lindex $best 2]
}

# The strip net one level up, up to the first level below the root
proc strip_parent { net } {
  set driver [clock_net_driver $net]
  if { $driver eq "" || ![regexp {^clk_trunk_strip_[01]_[01_]+$} [[$driver getInst] getName]] } {
    return ""
  }
  return [[[$driver getInst] findITerm A] getNet]
}

# Strip leaf net over x
proc leaf_at { leaves x } {
  foreach leaf $leaves {
    lassign $leaf net left right
    if { $x >= $left && $x <= $right } {
      return $net
    }
  }
  return [lindex $leaves [expr { $x < [lindex $leaves 0 1] ? 0 : "end" }] 0]
}

# Binary tree over clock pins {iterm x} in a row: a buffer midway between the
# outer pins of each group, and one buffer right at each pin
proc pin_tree { name input pins y } {
  set pins [lsort -real -index 1 $pins]
  if { [llength $pins] == 1 } {
    lassign [lindex $pins 0] pin x
    set net [trunk_buffer $name 12 $x [expr [lindex [pin_centre $pin] 1] + [ord::microns_to_dbu 2]] \
               $input]
    $pin connect $net
    return
  }
  set middle [expr ([lindex $pins 0 1] + [lindex $pins end 1]) / 2]
  set net [trunk_buffer $name 16f $middle $y $input]
  set half [expr [llength $pins] / 2]
  pin_tree ${name}_0 $net [lrange $pins 0 [expr $half - 1]] $y
  pin_tree ${name}_1 $net [lrange $pins $half end] $y
}

# Delay buffers ahead of a pin, in a block of four by as many rows beside
# it. The chain is kept input side first.
proc add_delay { pin count chain name } {
  set block [ord::get_db_block]
  lassign [pin_centre $pin] x y
  set column [ord::microns_to_dbu 1.5]
  set row [ord::microns_to_dbu 0.54]
  for { set i 0 } { $i < $count } { incr i } {
    set first [lindex $chain 0]
    set sink [expr { $first eq "" ? $pin : [$first findITerm A] }]
    set input [$sink getNet]
    set index [llength $chain]
    while { [$block findInst ${name}_delay_$index] ne "NULL" } {
      incr index
    }
    $sink disconnect
    set output [trunk_buffer ${name}_delay_$index 4 [expr $x + $column * ($index % 4)] \
                  [expr $y + $row * ($index / 4 + 1)] $input]
    $sink connect $output
    set chain [linsert $chain 0 [$block findInst ${name}_delay_$index]]
  }
  return $chain
}

proc remove_delay { count chain } {
  for { set i 0 } { $i < $count && [llength $chain] > 0 } { incr i } {
    set first [lindex $chain 0]
    set input [[$first findITerm A] getNet]
    set output [[$first findITerm Y] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
      if { ![$iterm isOutputSignal] } {
        lappend loads $iterm
      }
    }
    foreach iterm [concat $loads [$first getITerms]] {
      if { [$iterm getNet] ne "NULL" } {
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $first
    odb::dbNet_destroy $output
    foreach load $loads {
      $load connect $input
    }
    set chain [lrange $chain 1 end]
  }
  return $chain
}

proc centroid { pins } {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [pin_centre $pin] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr $sum_x / [llength $pins]] [expr $sum_y / [llength $pins]]]
}

# Register pins in bins of width by height, counted down from the strip's
# floor. A bin of fewer than 8 pins joins the nearest larger one.
proc register_bins { pins floor width height } {
  set bins [dict create]
  foreach pin $pins {
    lassign [pin_centre $pin] x y
    set level [expr { $y >= $floor ? 0 : 1 + int(($floor - $y) / $height) }]
    dict lappend bins [expr int($x / $width)],$level $pin
  }
  set small {}
  set large {}
  dict for {key members} $bins {
    if { [llength $members] < 8 } {
      lappend small $key
    } else {
      lappend large $key
    }
  }
  if { [llength $large] == 0 } {
    return [list $pins]
  }
  foreach key $small {
    lassign [centroid [dict get $bins $key]] x y
    set nearest ""
    foreach other $large {
      lassign [centroid [dict get $bins $other]] other_x other_y
      set distance [expr abs($other_x - $x) + abs($other_y - $y)]
      if { $nearest eq "" || $distance < $nearest_distance } {
        set nearest $other
        set nearest_distance $distance
      }
    }
    dict set bins $nearest [concat [dict get $bins $nearest] [dict get $bins $key]]
    dict unset bins $key
  }
  return [dict values $bins]
}

# Latest rising clock arrival at a pin in each corner (scene) timed, in ps.
# The tree must have been timed in full (time_tree) since the last change.
proc clock_arrivals { pin } {
  set arrivals [dict create]
  set paths [[lindex [[get_pins [driver_pin_name $pin]] vertices] 0] path_iterator rise max]
  while { [$paths has_next] } {
    set path [$paths next]
    if { [regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> scene] } {
      dict set arrivals $scene [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  return $arrivals
}

proc time_tree { } {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

proc mean_arrival { pins } {
  set totals [dict create]
  set count 0
  foreach pin $pins {
    set arrivals [clock_arrivals $pin]
    if { [dict size $arrivals] == 0 } {
      continue
    }
    dict for {scene arrival} $arrivals {
      set total [expr { [dict exists $totals $scene] ? [dict get $totals $scene] : 0.0 }]
      dict set totals $scene [expr $total + $arrival]
    }
    incr count
  }
  if { $count == 0 } {
    error "no timed clock pin among [llength $pins], [driver_pin_name [lindex $pins 0]] first"
  }
  return [dict map {scene total} $totals { expr $total / $count }]
}

# Tiles' registers in each corner: each tile's clock pin plus its own
# insertion in that corner's view
proc tile_register_arrival { tiles } {
  set totals [dict create]
  foreach tile $tiles {
    lassign $tile pin insertions
    set arrivals [clock_arrivals $pin]
    if { [dict size $arrivals] == 0 } {
      error "clock pin of [[$pin getInst] getName] is not timed"
    }
    dict for {scene arrival} $arrivals {
      set corner [expr { [dict exists $insertions $scene] ? $scene : "slow" }]
      set total [expr { [dict exists $totals $scene] ? [dict get $totals $scene] : 0.0 }]
      dict set totals $scene [expr $total + $arrival + [dict get $insertions $corner]]
    }
  }
  return [dict map {scene total} $totals { expr $total / [llength $tiles] }]
}

# How early a tap is, summed over the corners, so that a tap whose path is
# mostly wire and one that is mostly buffers split the difference between
# slow and fast. A tap is {buffer, groups of pins, lead}, and its latest
# group counts. The lead scales with the target.
proc tap_offset { tap target } {
  lassign $tap buffer groups lead
  set reference [tcl::mathfunc::max {*}[dict values $target]]
  set latest ""
  foreach pins $groups {
    set means [mean_arrival $pins]
    set sum [tcl::mathop::+ {*}[dict values $means]]
    if { $latest eq "" || $sum > $latest_sum } {
      set latest $means
      set latest_sum $sum
    }
  }
  set offset 0.0
  dict for {scene mean} $latest {
    set wanted [dict get $target $scene]
    set offset [expr $offset + $wanted - $lead * $wanted / $reference - $mean]
  }
  return $offset
}

proc format_arrivals { arrivals } {
  set text {}
  dict for {scene arrival} $arrivals {
    lappend text [format "%.1f ps at %s" $arrival $scene]
  }
  return [join $text ", "]
}

# One round of delay buffers on early taps, as many as the tap's own delay
# for each buffer (measured from its last change) asks for. A late tap sheds
# its buffers.
proc trim_taps { taps target step } {
  # Every tap is timed before any changes, since the timer reads a tap
  # wrongly once other taps have changed and before parasitics are estimated
  # again.
  set offsets {}
  foreach tap $taps {
    lappend offsets [tap_offset $tap $target]
  }
  set changes 0
  foreach tap $taps offset $offsets {
    set buffer [lindex $tap 0]
    set name [$buffer getName]
    set pin [$buffer findITerm A]
    set chain {}
    set tap_step $step
    if { [dict exists $::trunk_chains $name] } {
      lassign [dict get $::trunk_chains $name] chain tap_step last_offset last_count
      if { $last_count != 0 } {
        set measured [expr ($last_offset - $offset) / $last_count]
        set tap_step [expr min(max($measured, 0.6 * $step), 2.5 * $step)]
      }
    }
    set count [expr int(round($offset / $tap_step))]
    if { $count > 0 } {
      set chain [add_delay $pin $count $chain $name]
    } elseif { $count < 0 } {
      set count [expr -min(-$count, [llength $chain])]
      set chain [remove_delay [expr -$count] $chain]
    }
    if { $count != 0 } {
      incr changes
    }
    dict set ::trunk_chains $name [list $chain $tap_step $offset $count]
  }
  return $changes
}

# A leaf of a local tree whose clock pins see more slew than limit (ps, at
# the slowest corner) is split in two along its longer side, at the widest
# gap between its pins in the middle half of their order: the leaf buffer
# keeps one part and moves to it, and a copy beside it on the same input
# takes the other, so the registers keep their depth. Cut in the middle,
# a leaf of three pins at 66, 66 and 200 um along the strip gave a copy
# between the two ends, 90 um from one of them (118 ps at TT against
# 60 ps), and a net of fewer than four pins was not split again.
proc split_slow_leaves { limit } {
  set block [ord::get_db_block]
  set nets {}
  foreach pin [get_pins -of_objects [all_registers] -filter "is_clock==1"] {
    set slew [get_property $pin slew_max_rise]
    if { [string is double -strict $slew] && $slew > $limit } {
      set net [[sta::sta_to_db_pin $pin] getNet]
      if { $net ni $nets } {
        lappend nets $net
      }
    }
  }
  set split 0
  foreach net $nets {
    set driver [clock_net_driver $net]
    if { $driver eq "" || ![regexp {^BUF(x[0-9]+f?)} [[[$driver getInst] getMaster] getName] -> size] } {
      continue
    }
    set leaf [$driver getInst]
    set loads {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        lassign [pin_centre $iterm] x y
        lappend loads [list $iterm $x $y]
        lappend xs $x
        lappend ys $y
      }
    }
    if { [llength $loads] < 2 } {
      continue
    }
    set width [expr [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]]
    set height [expr [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]]
    set axis [expr { $width >= $height ? 1 : 2 }]
    set loads [lsort -integer -index $axis $loads]
    set count [llength $loads]
    set half [expr $count / 2]
    set widest -1
    for { set cut [expr max(1, $count / 4)] } { $cut <= min($count - 1, $count - $count / 4) } { incr cut } {
      set gap [expr [lindex $loads $cut $axis] - [lindex $loads [expr $cut - 1] $axis]]
      if { $gap > $widest } {
        set widest $gap
        set half $cut
      }
    }
    set kept {}
    foreach load [lrange $loads 0 [expr $half - 1]] {
      lappend kept [lindex $load 0]
    }
    set moved {}
    foreach load [lrange $loads $half end] {
      lappend moved [lindex $load 0]
      [lindex $load 0] disconnect
    }
    lassign [centroid $kept] x y
    set master [$leaf getMaster]
    $leaf setLocation [expr int($x - [$master getWidth] / 2)] [expr int($y - [$master getHeight] / 2)]
    set index 0
    while { [$block findInst clk_split_$index] ne "NULL" } {
      incr index
    }
    lassign [centroid $moved] x y
    set output [trunk_buffer clk_split_$index [string range $size 1 end] $x $y \
                  [[$leaf findITerm A] getNet]]
    foreach pin $moved {
      $pin connect $output
    }
    incr split
  }
  return $split
}

# Buffers and gates that drive a pin, nearest first
proc upstream { pin } {
  set names {}
  set net [$pin getNet]
  while { $net ne "NULL" } {
    set driver [clock_net_driver $net]
    if { $driver eq "" } {
      break
    }
    set inst [$driver getInst]
    lappend names [$inst getName]
    set input [$inst findITerm A]
    if { $input eq "NULL" } {
      set input [$inst findITerm CLK]
    }
    if { $input eq "NULL" } {
      break
    }
    set net [$input getNet]
  }
  return $names
}

# Delay ahead of each tree buffer whose name matches, as much as every tap
# below it needs, upper levels first, so that registers share most of it
proc share_delay { taps pattern target step } {
  set levels [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp $pattern [$inst getName]] } {
      dict lappend levels [string length [$inst getName]] $inst
    }
  }
  set added 0
  foreach length [lsort -integer [dict keys $levels]] {
    time_tree
    set timed {}
    foreach tap $taps {
      lappend timed [list [upstream [[lindex $tap 0] findITerm A]] [tap_offset $tap $target]]
    }
    foreach node [dict get $levels $length] {
      set earliest ""
      foreach entry $timed {
        lassign $entry names offset
        if { [$node getName] in $names && ($earliest eq "" || $offset < $earliest) } {
          set earliest $offset
        }
      }
      if { $earliest eq "" || $earliest < 1.5 * $step } {
        continue
      }
      set count [expr int(($earliest - $step / 2) / $step)]
      lappend ::trunk_shared {*}[add_delay [$node findITerm A] $count {} [$node getName]]
      incr added $count
    }
  }
  return $added
}

proc report_taps { taps target } {
  set offsets {}
  foreach tap $taps {
    lappend offsets [list [tap_offset $tap $target] [[lindex $tap 0] getName]]
  }
  set offsets [lsort -real -index 0 $offsets]
  return [format "%d taps %+.1f (%s) to %+.1f ps early" [llength $taps] \
            {*}[lindex $offsets 0] [lindex $offsets end 0]]
}
