# Top clock trunk: root buffer, tile tree, strip tree, taps and their local trees
source [file join [file dirname [info script]] trunk_procs.tcl]

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set clock_port [get_full_name [lindex [get_property [lindex [all_clocks] 0] sources] 0]]
set root [[$block findBTerm $clock_port] getNet]
lassign [pin_centre [lindex [$root getBTerms] 0]] port_x port_y
set core [$block getCoreArea]
set row_box [[lindex [$block getRows] 0] getBBox]
set row_height [expr [$row_box yMax] - [$row_box yMin]]

# sinks of the clock by kind
set block_masters {}
foreach {name lef libs} $block_views {
  lappend block_masters $name
}
set tile_pins {}
set memory_pins {}
set gate_pins {}
set register_pins {}
foreach iterm [$root getITerms] {
  if { [$iterm isOutputSignal] } {
    continue
  }
  set master [[$iterm getInst] getMaster]
  if { [$master getName] in $block_masters } {
    lappend tile_pins $iterm
  } elseif { [$master isBlock] } {
    lappend memory_pins $iterm
  } elseif { [string match ICG* [$master getName]] } {
    lappend gate_pins $iterm
  } else {
    lappend register_pins $iterm
  }
}
puts "Clock sinks: [llength $tile_pins] tiles, [llength $memory_pins] memories,\
  [llength $gate_pins] clock gates, [llength $register_pins] registers"
if { [llength $tile_pins] == 0 } {
  error "no block clock pins on $clock_port"
}

# The registers that launch into the tiles' data pins run late by
# tile_launch_lag (ps at SS, scaled with the target at the other corners):
# their taps, and the taps of clock gates that drive mostly such registers,
# carry it as a negative lead (settings.tcl gives the reason). Port
# registers get a lead of their own in the same way.
set launch_registers [tile_launch_registers $block_masters]
set launch_lead [expr -$tile_launch_lag]
puts [format "Clock trunk: %d registers launch into the tiles' data pins, %.0f ps late at SS" \
  [dict size $launch_registers] $tile_launch_lag]

# The other port registers run late by their share of that (port_register_lag).
lassign [other_port_registers $launch_registers] port_registers register_count port_lead
puts [format "Clock trunk: %d of %d registers are port registers, %.1f ps late at SS" \
  [dict size $port_registers] $register_count [expr -$port_lead]]
foreach iterm [$root getITerms] {
  $iterm disconnect
}

# The strip runs above the tiles, whose clock pins are on their north edges.
set strip_bottom 0
set tiles {}
foreach pin $tile_pins {
  set inst [$pin getInst]
  set strip_bottom [expr max($strip_bottom, [[$inst getBBox] yMax])]
  set insertions [dict create]
  foreach corner {slow fast} {
    dict set insertions $corner [block_view_insertion [[$inst getMaster] getName] $corner]
  }
  lappend tiles [list $pin $insertions]
  puts [format "Block %s: insertion %.1f ps at SS, %.1f ps at FF, from its views" [$inst getName] \
    [dict get $insertions slow] [dict get $insertions fast]]
}
set trunk_y [expr ($strip_bottom + [$core yMax]) / 2]

set root_net [trunk_buffer clk_trunk_root 12 $port_x [expr [$core yMax] - $row_height] $root]

# Tile tree. It takes the shortest way to the tile pins, since their
# insertion sets the target for everything else.
set tile_x {}
foreach pin $tile_pins {
  lappend tile_x [list $pin [lindex [pin_centre $pin] 0]]
}
pin_tree clk_trunk_tile $root_net $tile_x $trunk_y
set tile_root [$block findInst clk_trunk_tile]

# Strip tree over the span of every top sink, leaves about 75 um wide
set sink_left [$core xMax]
set sink_right [$core xMin]
foreach pin [concat $register_pins $gate_pins $memory_pins] {
  set x [lindex [pin_centre $pin] 0]
  set sink_left [expr min($sink_left, $x)]
  set sink_right [expr max($sink_right, $x)]
}
set leaves [strip_tree clk_trunk_strip $root_net $sink_left $sink_right $trunk_y [expr 80 * $micron]]
set strip_root [$block findInst clk_trunk_strip]

# Taps. Registers in bins of 40 by 45 um hang on the strip leaf above them.
# A clock gate gets a tap of its own on the highest strip buffer within
# 100 um, since the tree below it is deeper, and its registers get bins
# below a buffer at its output, so that a gated group spread along the
# strip can be balanced bin by bin. The upper taps are balanced first; a
# clock gate's tap counts by its latest bin.
set bin_width [expr 40 * $micron]
set bin_height [expr 45 * $micron]
set upper_taps {}
set lower_taps {}
set tap_nets {}
set index 0
set launch_pins {}
set port_pins {}
set other_pins {}
foreach pin $register_pins {
  set name [[$pin getInst] getName]
  if { [dict exists $launch_registers $name] } {
    lappend launch_pins $pin
  } elseif { [dict exists $port_registers $name] } {
    lappend port_pins $pin
  } else {
    lappend other_pins $pin
  }
}
foreach {group lead} [list $other_pins 0 $launch_pins $launch_lead $port_pins $port_lead] {
  if { [llength $group] == 0 } {
    continue
  }
  foreach pins [register_bins $group $strip_bottom $bin_width $bin_height] {
    lassign [centroid $pins] x y
    set net [trunk_buffer clk_tap_$index 8 $x $y [leaf_at $leaves $x]]
    foreach pin $pins {
      $pin connect $net
    }
    lappend upper_taps [list [$block findInst clk_tap_$index] [list $pins] $lead]
    lappend tap_nets [$net getName]
    incr index
  }
}
foreach pin $gate_pins {
  set gate [$pin getInst]
  lassign [pin_centre $pin] x y
  set net [trunk_buffer clk_tap_$index 8 $x [expr $y + $row_height] \
             [early_strip_net $x $y [expr 100 * $micron]]]
  $pin connect $net
  set upper [$block findInst clk_tap_$index]
  incr index

  set gated [[$gate findITerm GCLK] getNet]
  set registers {}
  foreach iterm [$gated getITerms] {
    if { ![$iterm isOutputSignal] } {
      lappend registers $iterm
      $iterm disconnect
    }
  }
  set launching 0
  set porting 0
  foreach register $registers {
    set name [[$register getInst] getName]
    if { [dict exists $launch_registers $name] } {
      incr launching
    } elseif { [dict exists $port_registers $name] } {
      incr porting
    }
  }
  set lead 0
  if { 2 * $launching > [llength $registers] } {
    set lead $launch_lead
  } elseif { 2 * $porting > [llength $registers] } {
    set lead $port_lead
  }
  set bins [register_bins $registers $strip_bottom $bin_width $bin_height]
  set left [$core xMax]
  set right [$core xMin]
  set bins_y 0
  foreach pins $bins {
    lassign [centroid $pins] x y
    set left [expr min($left, $x)]
    set right [expr max($right, $x)]
    incr bins_y $y
  }
  set bins_y [expr $bins_y / [llength $bins]]
  lassign [pin_centre [$gate findITerm GCLK]] x y
  set gate_net [trunk_buffer clk_gate_$index 12 $x [expr $y - $row_height] $gated]
  set gate_leaves [list [list $gate_net $left $right]]
  if { $right - $left > 80 * $micron } {
    set gate_leaves [strip_tree clk_gate_${index}_strip $gate_net [expr $left - $bin_width / 2] \
                       [expr $right + $bin_width / 2] $bins_y [expr 80 * $micron]]
  }
  incr index
  set groups {}
  foreach pins $bins {
    lassign [centroid $pins] x y
    set net [trunk_buffer clk_tap_$index 8 $x $y [leaf_at $gate_leaves $x]]
    foreach register $pins {
      $register connect $net
    }
    lappend lower_taps [list [$block findInst clk_tap_$index] [list $pins] $lead]
    lappend tap_nets [$net getName]
    lappend groups $pins
    incr index
  }
  lappend upper_taps [list $upper $groups $lead]
}
foreach pin $memory_pins {
  lassign [pin_centre $pin] x y
  set net [trunk_buffer clk_tap_$index 8 $x $y [leaf_at $leaves $x]]
  $pin connect $net
  lappend upper_taps [list [$block findInst clk_tap_$index] [list [list $pin]] $memory_clock_lead]
  incr index
}
puts "Clock trunk: [llength $leaves] strip leaves, [llength $upper_taps] upper and\
  [llength $lower_taps] lower taps"

# Trunk and taps are legalized first, so that the local trees start from
# where the taps will stay (the store's channel has no rows).
detailed_placement

# local trees below the register taps only, in the clock's flavour, which
# the stage otherwise keeps from the builder
set clock_buffers {}
foreach size {4 8 12} {
  lappend clock_buffers BUFx${size}_ASAP7_75t_$clock_vt
}
release_other_vt
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_$clock_vt -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_max_diameter 30 -dont_use_dummy_load \
  -clk_nets $tap_nets {*}$cts_arguments
restrict_to_primary_vt

# The constraints set the platform's clock wire (51 ohm/um), so the trunk's
# M5 estimate is set again after them.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# Clock pins must see at most 60 ps at TT, a little more at SS. Leaves that
# the local trees stretched around the store's macros are split.
for { set pass 1 } { $pass <= 2 } { incr pass } {
  estimate_parasitics -placement
  set count [split_slow_leaves 45]
  puts "Clock leaves split for slew: $count"
  if { $count == 0 } {
    break
  }
  detailed_placement
}

# Balance. A late tap moves up the strip tree, a level at a time, and what
# is still late then sets the target through delay ahead of the tile tree.
# A memory tap that stays late only loses some of its lead, since delaying
# every register for one put the top's registers 213 ps later (593 ps at SS).
# Delay that all taps below a tree buffer need goes ahead of that buffer,
# where their registers share it, and each tap gets the rest as BUFx4 ahead
# of its own buffer.
set ::trunk_chains [dict create]
set ::trunk_shared {}
set tile_delay {}

# a BUFx4 stage of a chain, summed over the corners timed
time_tree
set step 0.0
foreach scene [dict keys [tile_register_arrival $tiles]] {
  set step [expr $step + [dict get $delay_step $scene]]
}
for { set round 1 } { $round <= 4 } { incr round } {
  time_tree
  set target [tile_register_arrival $tiles]
  set offsets {}
  set register_offsets {}
  foreach tap $upper_taps {
    set offset [tap_offset $tap $target]
    lappend offsets $offset
    if { [lindex $tap 2] == 0 } {
      lappend register_offsets $offset
    }
  }
  set latest [tcl::mathfunc::min {*}$register_offsets]
  puts [format "Clock balance: target %s, %s" [format_arrivals $target] [report_taps $upper_taps $target]]
  if { $latest > -$step / 2 } {
    break
  }
  set moved 0
  foreach tap $upper_taps offset $offsets {
    set pin [[lindex $tap 0] findITerm A]
    set parent [strip_parent [$pin getNet]]
    if { $offset < -$step / 2 && $parent ne "" } {
      $pin disconnect
      $pin connect $parent
      incr moved
    }
  }
  if { $moved > 0 } {
    puts "Clock balance: $moved late taps one level up"
    incr round -1
    continue
  }
  set count [expr int(ceil(-$latest / $step))]
  set tile_delay [add_delay [$tile_root findITerm A] $count $tile_delay clk_trunk_tile]
  puts "Clock balance: $count buffers ahead of the tile tree"
}
time_tree
set target [tile_register_arrival $tiles]
set count [share_delay $upper_taps {^clk_trunk_strip[01_]*$} $target $step]
puts "Clock balance: $count buffers shared in the strip tree"
detailed_placement

# Long wires are buffered and delay buffers legalized after each round,
# since in the store's bay they can land some way off. Upper and lower taps
# take turns twice.
foreach {kind taps rounds} [list upper $upper_taps 6 lower $lower_taps 6 upper $upper_taps 2 \
                              lower $lower_taps 2] {
  if { $kind eq "lower" && $rounds == 6 } {
    set count [share_delay $lower_taps {^clk_gate_[0-9]+(_strip[01_]*)?$} $target $step]
    puts "Clock balance: $count buffers shared below the clock gates"
    detailed_placement
  }
  for { set round 1 } { $round <= $rounds } { incr round } {
    time_tree
    set target [tile_register_arrival $tiles]
    puts [format "Clock balance of %s taps, round %d: %s" $kind $round [report_taps $taps $target]]
    if { [trim_taps $taps $target $step] == 0 } {
      break
    }
    estimate_parasitics -placement
    repair_clock_nets
    detailed_placement
  }
}
time_tree
set target [tile_register_arrival $tiles]
set delay_buffers [expr [llength $::trunk_shared] + [llength $tile_delay]]
dict for {name state} $::trunk_chains {
  incr delay_buffers [llength [lindex $state 0]]
}
puts [format "Clock trunk: tiles' registers at %s, %d shared delay buffers, %d delay buffers in all, %s" \
  [format_arrivals $target] [llength $::trunk_shared] $delay_buffers \
  [report_taps [concat $upper_taps $lower_taps] $target]]
foreach tile $tiles {
  lassign $tile pin insertions
  puts [format "Block %s: clock pin at %s" [[$pin getInst] getName] [format_arrivals [clock_arrivals $pin]]]
}
foreach tap [concat $upper_taps $lower_taps] {
  lassign $tap buffer groups lead
  set name [$buffer getName]
  lassign [pin_centre [$buffer findITerm A]] x y
  set ranges {}
  foreach pin [concat {*}$groups] {
    dict for {scene arrival} [clock_arrivals $pin] {
      if { ![dict exists $ranges $scene] } {
        dict set ranges $scene [list $arrival $arrival]
      }
      lassign [dict get $ranges $scene] low high
      dict set ranges $scene [list [expr min($low, $arrival)] [expr max($high, $arrival)]]
    }
  }
  set text {}
  dict for {scene range} $ranges {
    lappend text [format "%.1f to %.1f ps at %s" {*}$range $scene]
  }
  puts [format "Clock tap %s at %.0f %.0f um, %d pins, lead %+.0f ps, %d delay buffers: %s, %+.1f ps early" \
    $name [expr $x / $micron] [expr $y / $micron] [llength [concat {*}$groups]] $lead \
    [llength [lindex [dict get $::trunk_chains $name] 0]] [join $text ", "] [tap_offset $tap $target]]
}
global_connect
