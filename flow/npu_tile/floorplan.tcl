# Tile floorplan: outline, memories, pins and taps
source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/common/netlist.tcl
source $flow_dir/common/scan.tcl

read_libraries slow
read_verilog $build_dir/synth.v
link_design npu_tile
read_constraints

connect_gate_test_enables

# Outline. The core height holds a column of two banks and two regfiles
# (140 um) with room below, and keeps the cluster near 3:1. The width gives
# 48% utilization (standard cells, taps and memories over the core) once
# scan flops, the clock tree, timing repair and hold buffers have added
# their share to the cells of synthesis: 14% in the third pass (4,702 to
# 5,360 um2 with taps, with the tile's own clock tree; the second pass, with
# the builder's tree and more hold buffers, grew 19%). It is a multiple of
# 8 sites, so that the die stays on the 0.048 um M5 pitch and the copies in
# the top land on track.
set site_width 0.054
set row_height 0.27
set margin [expr 4 * $row_height]
set core_rows 592
set core_height [expr $core_rows * $row_height]

set cell_area 0.0
set memory_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]]
  if { [$master isBlock] } {
    set memory_area [expr $memory_area + $area]
  } else {
    set cell_area [expr $cell_area + $area]
  }
}
set utilization 0.48
set growth 1.14
set core_area [expr ($cell_area * $growth + $memory_area) / $utilization]
set core_columns [expr int(ceil($core_area / $core_height / $site_width / 8.0)) * 8]
set core_width [expr $core_columns * $site_width]
puts [format "Cells %.0f um2, memories %.0f um2, core %.2f x %.2f um" \
  $cell_area $memory_area $core_width $core_height]

set die_width [expr $core_width + 2 * $margin]
set die_height [expr $core_height + 2 * $margin]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr $margin + $core_width] [expr $margin + $core_height]]
source $platform_dir/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Memories. Two columns along the west and east edges, feature banks to the
# north next to the crossbar and staging regfiles below them. The west
# column is mirrored, so that every memory's pin edge faces the centre.
proc memories { master } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master } {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

set banks [memories fakeram_256x64]
set regfiles [memories fakeregfile_64x64]
if { [llength $banks] != 4 || [llength $regfiles] != 4 } {
  error "expected 4 banks and 4 regfiles, found [llength $banks] and [llength $regfiles]"
}

# Memory y is kept on the M4 track pitch, so every pin lies on a track.
set track 0.048
set gap [expr 20 * $track]
proc snap_down { value step } {
  return [expr floor($value / $step + 1e-6) * $step]
}

foreach side {west east} column [list [list [lindex $banks 0] [lindex $banks 1] [lindex $regfiles 0] [lindex $regfiles 1]] \
                                      [list [lindex $banks 2] [lindex $banks 3] [lindex $regfiles 2] [lindex $regfiles 3]]] {
  set top $core_top
  foreach name $column {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    set y [snap_down [expr $top - $height] $track]
    if { $side eq "west" } {
      place_macro -macro_name $name -location [list $core_left $y] -orientation MY
    } else {
      set x [snap_down [expr $core_right - $width] $site_width]
      place_macro -macro_name $name -location [list $x $y] -orientation R0
    }
    set top [expr $y - $gap]
  }
}

# Pins, all on the north edge on M5, three tracks apart. The clock is at the
# centre. Bits that feed the west memories (bytes 0 to 15 of each word) go
# west of it, the others east, and control and results stay near the middle.
proc bus { name from to } {
  set bits {}
  set step [expr $from <= $to ? 1 : -1]
  for { set i $from } { $i != $to + $step } { incr i $step } {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

set west_pins [concat \
  [bus scan_in 3 0] scan_en \
  cfg_start cfg_relu cfg_pool [bus cfg_rounds 7 0] [bus cfg_ochan 8 0] \
  [bus cfg_cblocks 3 0] [bus cfg_width 7 0] \
  [bus wgt_addr 5 0] [bus wgt_kind 1 0] wgt_valid \
  [bus act_addr 4 0] act_last act_valid \
  [bus wgt_data 127 0] [bus act_data 127 0]]
set east_pins [concat \
  rst_n test_mode [bus scan_out 0 3] \
  sts_busy sts_stage_free sts_row_release res_valid [bus res_data 0 63] \
  [bus wgt_data 128 255] [bus act_data 128 255]]

set pitch [expr 3 * $track]
set centre [expr [snap_down [expr $die_width / 2] $track] + 0.012]
set pin_size {0.024 0.384}
place_pin -pin_name clk -layer M5 -location [list $centre $die_height] -pin_size $pin_size \
  -force_to_die_boundary -placed_status
set x $centre
foreach pin $west_pins {
  set x [expr $x - $pitch]
  place_pin -pin_name $pin -layer M5 -location [list $x $die_height] -pin_size $pin_size \
    -force_to_die_boundary -placed_status
}
set x $centre
foreach pin $east_pins {
  set x [expr $x + $pitch]
  place_pin -pin_name $pin -layer M5 -location [list $x $die_height] -pin_size $pin_size \
    -force_to_die_boundary -placed_status
}
set placed [expr 1 + [llength $west_pins] + [llength $east_pins]]
if { $placed != [llength [$block getBTerms]] } {
  error "placed $placed pins of [llength [$block getBTerms]]"
}

# Taps and row cuts. Rows stop 2 um short of every memory, which is the
# memories' keep-out.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_$primary_vt \
  -endcap_master TAPCELL_ASAP7_75t_$primary_vt \
  -halo_width_x 2 -halo_width_y 2

# Hold buffers for the memory inputs will sit in a strip beside each pin
# edge, so placement may fill only half of it.
foreach name [concat $banks $regfiles] {
  set box [[$block findInst $name] getBBox]
  set orient [[$block findInst $name] getOrient]
  set strip [ord::microns_to_dbu 6.0]
  set halo [ord::microns_to_dbu 2.0]
  if { $orient eq "MY" } {
    set x0 [expr [$box xMax] + $halo]
    set x1 [expr $x0 + $strip]
  } else {
    set x1 [expr [$box xMin] - $halo]
    set x0 [expr $x1 - $strip]
  }
  set blockage [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
  $blockage setMaxDensity 50
}

# ties, one for each load, placed later with the logic
repair_tie_fanout -separation 0 */TIELOx1_ASAP7_75t_$primary_vt/L
repair_tie_fanout -separation 0 */TIEHIx1_ASAP7_75t_$primary_vt/H

# scan flops, after the core has been sized from the cells of synthesis
swap_scan_flops

save_stage floorplan
