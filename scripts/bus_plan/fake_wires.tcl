# Self-test database: a placed cluster with drawn wires and two planted faults

read_db $::env(FAKE_IN)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set m4 [$tech findLayer M4]
set m5 [$tech findLayer M5]
set m7 [$tech findLayer M7]
set via45 [$tech findVia VIA45]

proc centre {term} {
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Every signal net is drawn as one M5-M4-M5 detour per load through a track in the strip at y = 180 um,
# which keeps all wires off the tiles except the drop onto a tile pin.
set track [expr {180 * $dbu}]
set drawn 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver $bterm
    } else {
      lappend loads $bterm
    }
  }
  if {$driver eq "" || [llength $loads] == 0} {
    continue
  }
  lassign [centre $driver] x1 y1
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach load $loads {
    lassign [centre $load] x2 y2
    $encoder newPath $m5 ROUTED
    $encoder addPoint $x1 $y1
    $encoder addPoint $x1 $track
    $encoder addTechVia $via45
    $encoder addPoint $x2 $track
    $encoder addTechVia $via45
    $encoder addPoint $x2 $y2
  }
  $encoder end
  incr drawn
}
puts "drawn $drawn nets"

# Faults
# One activation bit to tile 2's mouth also crosses tile 1 on M4, and one result slot of mouth 3 crosses
# tile 2 on M7 from south to north.
proc plant {net_name layer from to} {
  global block
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "no net $net_name"
  }
  set wire [$net getWire]
  set encoder [odb::dbWireEncoder]
  $encoder append $wire
  $encoder newPath $layer ROUTED
  $encoder addPoint {*}$from
  $encoder addPoint {*}$to
  $encoder end
  puts "planted $layer on [$net getName]"
}

set tile1 [[$block findInst u_tile1] getBBox]
set tile2 [[$block findInst u_tile2] getBBox]
set crossing [expr {100 * $dbu}]
set act_net [[[$block findInst {u_mouth2/tile_act_data\[7\]$_DFF_P_}] findITerm D] getNet]
set res_net [[[$block findInst {u_mouth3/bus_res_data\[5\]$_SDFF_PN0_}] findITerm QN] getNet]
plant [$act_net getName] $m4 [list [expr {[$tile1 xMin] - 1000}] $crossing] [list [expr {[$tile1 xMax] + 1000}] $crossing]
plant [$res_net getName] $m7 [list [expr {[$tile2 xMin] + 20000}] 0] [list [expr {[$tile2 xMin] + 20000}] $track]

write_db $::env(FAKE_OUT)
