# Top floorplan: tile row, weight store bay, bus strip, pins and taps
source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/common/netlist.tcl
source $flow_dir/common/scan.tcl

read_libraries slow
read_verilog $build_dir/synth.v
link_design npu_cluster
read_constraints

connect_gate_test_enables

# Sizes. The tiles stand in a row on the south edge, 10.08 um apart, with
# the weight store bay to the west and the bus strip above them.
set site_width 0.054
set row_height 0.27
set track 0.048
set margin [expr 4 * $row_height]
set bay_width 75.0
set channel 10.08
set strip_height 40.0
set east_zone 4.32

set tile_master [[ord::get_db] findMaster npu_tile]
set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]

proc snap_up { value step } {
  return [expr ceil($value / $step - 1e-6) * $step]
}
proc snap_down { value step } {
  return [expr floor($value / $step + 1e-6) * $step]
}

set first_tile_x [snap_up [expr $margin + $bay_width] $track]
set tile_pitch [snap_up [expr $tile_width + $channel] $track]
set core_right [expr $first_tile_x + 3 * $tile_pitch + $tile_width + $east_zone]
set core_columns [expr int(ceil(($core_right - $margin) / $site_width))]
set core_rows [expr int(ceil(($tile_height + $strip_height) / $row_height))]
set core_width [expr $core_columns * $site_width]
set core_height [expr $core_rows * $row_height]
set die_width [expr $core_width + 2 * $margin]
set die_height [expr $core_height + 2 * $margin]
puts [format "Die %.2f x %.2f um, tiles %.2f x %.2f um at a pitch of %.2f um" \
  $die_width $die_height $tile_width $tile_height $tile_pitch]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr $margin + $core_width] [expr $margin + $core_height]]
source $platform_dir/openRoad/make_tracks.tcl
set block [ord::get_db_block]

proc instances_of { master } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master } {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Tiles, west to east in name order (u_tile0 to u_tile3)
set tiles [instances_of npu_tile]
if { [llength $tiles] != 4 } {
  error "expected 4 tiles, found [llength $tiles]"
}
set x $first_tile_x
foreach name $tiles {
  place_macro -macro_name $name -location [list $x $margin] -orientation R0
  set x [expr $x + $tile_pitch]
}

# Weight store. Two columns of two macros, a store half in each row (the
# lower pair is half 0), all mirrored so that the pins face east. The west
# column stands 12 um in from the edge to leave the link ingress its room,
# and a 10 um channel between the columns takes the west column's pins.
set store [instances_of fakeram_256x128]
if { [llength $store] != 4 } {
  error "expected 4 store macros, found [llength $store]"
}
set ram_width [ord::dbu_to_microns [[[$block findInst [lindex $store 0]] getMaster] getWidth]]
set ram_height [ord::dbu_to_microns [[[$block findInst [lindex $store 0]] getMaster] getHeight]]
set west_column [snap_up [expr $margin + 12.0] $site_width]
set east_column [snap_up [expr $west_column + $ram_width + 10.0] $site_width]
set lower_row [snap_up $margin $track]
set upper_row [snap_up [expr $lower_row + $ram_height + 2.0] $track]
foreach name $store x [list $west_column $east_column $west_column $east_column] \
    y [list $lower_row $lower_row $upper_row $upper_row] {
  place_macro -macro_name $name -location [list $x $y] -orientation MY
}

# Pins
proc bus { name from to } {
  set bits {}
  set step [expr $from <= $to ? 1 : -1]
  for { set i $from } { $i != $to + $step } { incr i $step } {
    lappend bits "$name\[$i\]"
  }
  return $bits
}
proc place_row { pins layer side first step } {
  global die_width die_height
  set position $first
  foreach pin $pins {
    switch $side {
      west { set location [list 0 $position] }
      east { set location [list $die_width $position] }
      north { set location [list $position $die_height] }
    }
    set size [expr {$side eq "north" ? {0.024 0.384} : {0.384 0.024}}]
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
    set position [expr $position + $step]
  }
}

# West link on M4, spread over the bay's height
set link_pins [concat lnk_valid [bus lnk_kind 1 0] [bus lnk_dest 3 0] [bus lnk_addr 8 0] \
  [bus lnk_data 255 0] lnk_credit lnk_up]
set link_step [snap_down [expr ($core_height - 4.0) / [llength $link_pins]] $track]
place_row $link_pins M4 west [expr [snap_up [expr $margin + 2.0] $track] + 0.012] $link_step

# East results on M4, within the strip's height
set result_pins [concat [bus res_valid 0 3] [bus res_data 0 255]]
set strip_bottom [expr $margin + $tile_height + 1.0]
set result_step [expr 3 * $track]
place_row $result_pins M4 east [expr [snap_up $strip_bottom $track] + 0.012] $result_step

# North on M5: the clock at mid-length, AXI around it, scan and resets beside
set axi_pins [concat \
  s_axi_awvalid s_axi_awready [bus s_axi_awaddr 11 0] \
  s_axi_wvalid s_axi_wready [bus s_axi_wdata 31 0] [bus s_axi_wstrb 3 0] \
  s_axi_bvalid s_axi_bready [bus s_axi_bresp 1 0] \
  s_axi_arvalid s_axi_arready [bus s_axi_araddr 11 0] \
  s_axi_rvalid s_axi_rready [bus s_axi_rdata 31 0] [bus s_axi_rresp 1 0] axi_clk_en]
set north_pins [concat [bus scan_in 15 0] scan_en test_mode rst_n axi_rst_n clk \
  $axi_pins [bus scan_out 0 15]]
set north_step [expr 4 * $track]
set clock_index [lsearch $north_pins clk]
set first_north [expr [snap_down [expr $die_width / 2] $track] + 0.012 - $clock_index * $north_step]
place_row $north_pins M5 north $first_north $north_step

set placed [expr [llength $link_pins] + [llength $result_pins] + [llength $north_pins]]
if { $placed != [llength [$block getBTerms]] } {
  error "placed $placed pins of [llength [$block getBTerms]]"
}

# Channels between the tiles and between the store columns carry power
# only, so their rows are removed before the taps go in.
proc cut_rows_across { x0 y0 x1 y1 } {
  set block [ord::get_db_block]
  set left [ord::microns_to_dbu $x0]
  set right [ord::microns_to_dbu $x1]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMax] <= [ord::microns_to_dbu $y0] || [$box yMin] >= [ord::microns_to_dbu $y1]
         || [$box xMax] <= $left || [$box xMin] >= $right } {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    lassign [$row getOrigin] origin_x origin_y
    set orient [$row getOrient]
    set name [$row getName]
    set end [$box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr ($left - $origin_x) / $site_width]
    if { $west_sites > 0 } {
      odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL \
        $west_sites $site_width
    }
    set east_start [expr $origin_x + int(ceil(double($right - $origin_x) / $site_width)) * $site_width]
    set east_sites [expr ($end - $east_start) / $site_width]
    if { $east_sites > 0 } {
      odb::dbRow_create $block ${name}_east $site $east_start $origin_y $orient HORIZONTAL \
        $east_sites $site_width
    }
  }
}
foreach left [lrange $tiles 0 end-1] right [lrange $tiles 1 end] {
  set left_box [[$block findInst $left] getBBox]
  set right_box [[$block findInst $right] getBBox]
  cut_rows_across [ord::dbu_to_microns [$left_box xMax]] [ord::dbu_to_microns [$left_box yMin]] \
    [ord::dbu_to_microns [$right_box xMin]] [ord::dbu_to_microns [$left_box yMax]]
}
set channel_box [[$block findInst [lindex $store 0]] getBBox]
cut_rows_across [ord::dbu_to_microns [$channel_box xMax]] $margin $east_column \
  [expr $upper_row + $ram_height]

# Taps and row cuts, 2 um from every macro
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_$primary_vt \
  -endcap_master TAPCELL_ASAP7_75t_$primary_vt \
  -halo_width_x 2 -halo_width_y 2

repair_tie_fanout -separation 0 */TIELOx1_ASAP7_75t_$primary_vt/L
repair_tie_fanout -separation 0 */TIEHIx1_ASAP7_75t_$primary_vt/H

# scan flops, after the core has been sized from the cells of synthesis
swap_scan_flops

save_stage floorplan
