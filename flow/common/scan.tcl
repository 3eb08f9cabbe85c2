# Scan: flop swap after the floorplan, chain stitching after global placement

# Every plain flop becomes the scan flop of the same drive and threshold
# flavour (DFFHQNxN to SDFHxN), with SE on scan_en. The kit's scan_replace
# fails on ASAP7, so the swap is done here. Flops with an asynchronous reset
# (the reset synchronizers) have no scan twin and stay out of the chains.
proc swap_scan_flops { } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [$block findNet scan_en]
  if { $enable_net eq "NULL" } {
    error "no scan_en net in [$block getName]"
  }

  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if { ![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $name -> drive flavour] } {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
    if { $scan_master eq "NULL" } {
      error "no scan flop for $name"
    }
    replace_flop $inst $scan_master $enable_net
    incr swapped
  }

  set left 0
  foreach inst [$block getInsts] {
    if { [regexp {^DFFHQN} [[$inst getMaster] getName]] } {
      incr left
    }
  }
  if { $left > 0 } {
    error "$left plain flops were not swapped"
  }
  puts "Scan flops swapped: $swapped"
  return $swapped
}

# swapMaster refuses masters with more pins, so the scan flop is a new
# instance under the old name, on the same nets and in the same place.
proc replace_flop { inst scan_master enable_net } {
  set block [ord::get_db_block]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if { $net ne "NULL" } {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $enable_net
  $scan_flop setOrient $orient
  $scan_flop setLocation {*}$location
  if { $status ne "NONE" } {
    $scan_flop setPlacementStatus $status
  }
}

# Chains are cut from one serpentine walk over the placed flops, in bands of
# ten rows (or, for the wide top, columns of the same width from west to
# east), so that each chain stays local and the walk has no long jumps.
# A chain runs from scan_in[k] through its flops to scan_out[k]. SDFH has
# only QN, so each stage inverts, which the shift simulation allows for.
#
# In the tile the walk takes one clock gate's flops at a time, the gates in
# walk order of their flops' centre. Flops of different gates sit on
# branches of the tree that are balanced only coarsely, and a shift path
# between them needs hold buffers, so the walk crosses between gates as
# seldom as it can.
proc stitch_scan_chains { chain_count } {
  set ends [stitch_scan_chains_to $chain_count rows 1]
  for { set chain 0 } { $chain < $chain_count } { incr chain } {
    connect_scan_out scan_out\[$chain\] [lindex $ends $chain]
  }
}

# Stitches the segments and returns the net at the end of each. A segment
# starts at its scan_in port, or at the given net.
proc stitch_scan_chains_to { chain_count walk { by_clock_gate 0 } { starts {} } } {
  set block [ord::get_db_block]
  set band [expr 10 * 270]

  set flops {}
  set sums [dict create]
  foreach inst [$block getInsts] {
    if { ![string match SDFH* [[$inst getMaster] getName]] } {
      continue
    }
    lassign [$inst getLocation] x y
    if { $walk eq "columns" } {
      lassign [list $y $x] x y
    }
    set gate ""
    if { $by_clock_gate } {
      set gate [[[$inst findITerm CLK] getNet] getName]
    }
    dict lappend sums $gate [list $x $y]
    lappend flops [list $gate $x $y $inst]
  }

  # each gate's rank in the walk, from the centre of its flops
  set centres {}
  dict for {gate points} $sums {
    set count [llength $points]
    set x [expr round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double($count))]
    set y [expr round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double($count))]
    set row [expr $y / $band]
    lappend centres [list $row [expr { $row % 2 ? -$x : $x }] $gate]
  }
  set centres [lsort -integer -index 1 $centres]
  set centres [lsort -integer -index 0 $centres]
  set rank [dict create]
  foreach centre $centres {
    dict set rank [lindex $centre 2] [dict size $rank]
  }

  set keyed {}
  foreach flop $flops {
    lassign $flop gate x y inst
    set row [expr $y / $band]
    lappend keyed [list [dict get $rank $gate] $row [expr { $row % 2 ? -$x : $x }] $inst]
  }
  set flops [lsort -integer -index 2 $keyed]
  set flops [lsort -integer -index 1 $flops]
  set flops [lsort -integer -index 0 $flops]
  if { $by_clock_gate } {
    puts "Scan walk over [dict size $rank] clock nets"
  }
  set total [llength $flops]
  if { $total < $chain_count } {
    error "only $total scan flops for $chain_count chains"
  }

  set ends {}
  for { set chain 0 } { $chain < $chain_count } { incr chain } {
    set first [expr $chain * $total / $chain_count]
    set last [expr ($chain + 1) * $total / $chain_count - 1]

    if { [llength $starts] > 0 } {
      set previous [lindex $starts $chain]
    } else {
      set previous [scan_port_net scan_in\[$chain\]]
    }
    for { set index $first } { $index <= $last } { incr index } {
      set inst [lindex [lindex $flops $index] end]
      set data_in [$inst findITerm SI]
      $data_in disconnect
      $data_in connect $previous
      set previous [flop_output_net $inst]
    }
    lappend ends $previous
    puts "Chain $chain: [expr $last - $first + 1] flops"
  }
  return $ends
}

# Ports may already have their own buffers (buffer_ports), so a chain
# starts at the input buffer's output and ends at the output buffer's input.
proc scan_port_net { port } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if { $bterm eq "NULL" } {
    error "no port $port"
  }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  set buffer [port_buffer $net input]
  if { $buffer ne "" } {
    return [[lindex [buffer_pins $buffer] 1] getNet]
  }

  # no buffer left on the port: the chain gets one of its own
  set chain_net [odb::dbNet_create $block ${port}_buffered]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $chain_net
  }
  add_port_buffer $bterm $net $chain_net
  return $chain_net
}

proc port_buffer { net direction } {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      continue
    }
    set is_output [$iterm isOutputSignal]
    if { ($direction eq "input" && !$is_output) || ($direction eq "output" && $is_output) } {
      return $inst
    }
  }
  return ""
}

proc buffer_pins { inst } {
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      set input $iterm
    } elseif { [$iterm isOutputSignal] } {
      set output $iterm
    }
  }
  return [list $input $output]
}

# A flop whose QN drives nothing (its register was kept for the chain only)
# gets a net of its own.
proc flop_output_net { inst } {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $output connect $net
  }
  return $net
}

# The RTL ties scan_out low. The port's own buffer is moved onto the last
# flop's output, and a tie cell left without loads is removed. Repair may
# have left the port on a net that other cells read, behind a buffer that
# drives them too, and moving that buffer's input would change their logic,
# so such a port gets a buffer of its own instead.
proc connect_scan_out { port net } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if { $bterm eq "NULL" } {
    error "no port $port"
  }
  set port_net [$bterm getNet]
  set buffer ""
  if { $port_net ne "NULL" && [llength [$port_net getITerms]] == 1 } {
    set buffer [port_buffer $port_net output]
  }
  if { $buffer ne "" } {
    set buffer_input [lindex [buffer_pins $buffer] 0]
    set old_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $net
  } else {
    set old_net $port_net
    if { $port_net ne "NULL" } {
      $bterm disconnect
    }
    set port_net [odb::dbNet_create $block ${port}_buffered]
    $bterm connect $port_net
    add_port_buffer $bterm $net $port_net
  }
  if { $old_net ne "NULL" && $old_net ne $net } {
    remove_unloaded_tie $old_net
  }
}

# BUFx2 beside a port's pin, inside the core; the detailed placer legalizes it
proc add_port_buffer { bterm input_net output_net } {
  global primary_vt
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_$primary_vt]
  set buffer [odb::dbInst_create $block $master [$bterm getName]_buffer]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr max([$core xMin], min([$core xMax] - 2000, ([$pin xMin] + [$pin xMax]) / 2))]
  set y [expr max([$core yMin], min([$core yMax] - 2000, ([$pin yMin] + [$pin yMax]) / 2))]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Top chains: chain k runs from scan_in[k] through chain (k mod 4) of tile
# k/4, as the RTL connects them, and from that chain's output through a
# segment of top flops to scan_out[k]. The segments are cut from a
# west-to-east walk, so that each lies near its tile. The tile's last flop
# and the top's first are clocked from different trees, so each segment
# starts at a lockup latch that is open while the clock is low. The tiles'
# scan inputs stay on the ports, because the equivalence checks compare a
# macro's inputs with the RTL's and can't be told of a rewired macro pin.
proc stitch_cluster_chains { tile_chains } {
  set block [ord::get_db_block]
  set tiles {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "npu_tile" } {
      lappend tiles [list [lindex [$inst getLocation] 0] $inst]
    }
  }
  set tiles [lsort -integer -index 0 $tiles]
  set chain_count [expr [llength $tiles] * $tile_chains]
  if { $chain_count == 0 } {
    error "no npu_tile instances"
  }

  set starts {}
  for { set chain 0 } { $chain < $chain_count } { incr chain } {
    set tile [lindex [lindex $tiles [expr $chain / $tile_chains]] 1]
    set bit [expr $chain % $tile_chains]
    set tile_out [$tile findITerm scan_out\[$bit\]]
    set out_net [$tile_out getNet]
    if { $out_net eq "NULL" } {
      set out_net [odb::dbNet_create $block "[$tile getName]_scan_out_$bit"]
      $tile_out connect $out_net
    }
    lappend starts [lockup_latch $chain $out_net $tile_out]
  }

  set ends [stitch_scan_chains_to $chain_count columns 0 $starts]
  for { set chain 0 } { $chain < $chain_count } { incr chain } {
    connect_scan_out scan_out\[$chain\] [lindex $ends $chain]
  }
}

# DLLx1 beside the tile's scan output, on the root clock net; the detailed
# placer legalizes it.
proc lockup_latch { chain data_net tile_pin } {
  global primary_vt
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster DLLx1_ASAP7_75t_$primary_vt]
  set latch [odb::dbInst_create $block $master scan_lockup_$chain]
  [$latch findITerm D] connect $data_net
  [$latch findITerm CLK] connect [[$block findBTerm clk] getNet]
  set out_net [odb::dbNet_create $block scan_lockup_${chain}_q]
  [$latch findITerm Q] connect $out_net

  # just outside the tile edge nearest the pin
  set micron [$block getDbUnitsPerMicron]
  set pin [$tile_pin getBBox]
  set tile [[$tile_pin getInst] getBBox]
  set x [expr ([$pin xMin] + [$pin xMax]) / 2]
  set y [expr ([$pin yMin] + [$pin yMax]) / 2]
  set gaps [list [expr $x - [$tile xMin]] [expr [$tile xMax] - $x] \
    [expr $y - [$tile yMin]] [expr [$tile yMax] - $y]]
  set nearest [lsearch $gaps [tcl::mathfunc::min {*}$gaps]]
  switch $nearest {
    0 { set x [expr [$tile xMin] - 2 * $micron] }
    1 { set x [expr [$tile xMax] + $micron] }
    2 { set y [expr [$tile yMin] - 2 * $micron] }
    3 { set y [expr [$tile yMax] + $micron] }
  }
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return $out_net
}

