# Tile power grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6
source [file join [file dirname [info script]] .. common setup.tcl]

load_stage floorplan slow

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M5 straps should keep 0.2 um off the memories' sides and off the row ends
# 2 um beside them, where pdngen drops vias next to pins and endcaps. The
# offset with the fewest such crossings is taken, a pin edge counting ten.
# The first strap (VSS) is centred at the core's west edge plus the offset,
# and VDD 0.192 um east of it.
set block [ord::get_db_block]
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set core_right [ord::dbu_to_microns [[$block getCoreArea] xMax]]
set edges [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set left [ord::dbu_to_microns [[$inst getBBox] xMin]]
    set right [ord::dbu_to_microns [[$inst getBBox] xMax]]
    foreach edge [list [expr $left - 2] $left $right [expr $right + 2]] {
      dict set edges $edge 1
    }
    if { [$inst getOrient] eq "MY" } {
      dict set edges $right 10
    } else {
      dict set edges $left 10
    }
  }
}
set strap_pitch 2.88
proc strap_crossings { offset } {
  global core_left core_right edges strap_pitch
  set crossings 0
  for { set x [expr $core_left + $offset] } { $x < $core_right } { set x [expr $x + $strap_pitch] } {
    dict for {edge weight} $edges {
      if { abs($x - $edge) < 0.2 || abs($x + 0.192 - $edge) < 0.2 } {
        incr crossings $weight
      }
    }
  }
  return $crossings
}
set strap_offset 0.6
set fewest [strap_crossings $strap_offset]
for { set offset 0.648 } { $offset < 0.6 + $strap_pitch } { set offset [expr $offset + 0.048] } {
  set crossings [strap_crossings $offset]
  if { $crossings < $fewest } {
    set strap_offset $offset
    set fewest $crossings
  }
}
puts [format "M5 strap offset %.3f um, crossing weight %d" $strap_offset $fewest]

# Standard cells. The M5 straps take about one track in eight and the M6
# straps about one in six, and both run over the memories.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Memories. Their supply pins are M4 bars. The core's straps cross a 8.36 um
# register file only two or three times, and its current enters the grid at
# its middle, so the west register file dropped 0.79% against the tile's
# 0.6%. Each memory gets M5 straps of its own every 1.44 um, tied to the M4
# bars below and the M6 straps above.
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend memories [[$inst getMaster] getName]
  }
}
define_pdn_grid -name memories -voltage_domains CORE -macro -cells [lsort -unique $memories] \
  -halo {2 2 2 2}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 1.44 -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

save_stage pdn
