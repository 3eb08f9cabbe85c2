# Clock arrival at the top's registers, tap by tap, against the tiles' registers
#
# LEVEL=npu_cluster BUILD_DIR=... SDC_FILE=constraints/npu_cluster.sdc NPU_SDC_USE=flow \
#   TAPS_DB=build/npu_cluster/final.odb TAPS_CORNER=slow TAPS_PARASITICS=FILE.spef|estimate \
#   openroad -no_init -exit scripts/clock_taps.tcl
#
# With estimate, the clock wires are taken as M5, as the tree stage takes them.
source [file join [file dirname [info script]] .. flow common setup.tcl]
source $flow_dir/common/clock.tcl
source $flow_dir/npu_cluster/trunk_procs.tcl

foreach name {TAPS_DB TAPS_CORNER TAPS_PARASITICS} {
  if { ![info exists ::env($name)] } {
    puts "CLOCK TAPS FAIL: $name not set"
    exit 1
  }
}
set corner $::env(TAPS_CORNER)
read_db $::env(TAPS_DB)
read_liberty_corners $corner
set ::clock_tree_built 1
read_constraints
if { $::env(TAPS_PARASITICS) eq "estimate" } {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} elseif { [file readable $::env(TAPS_PARASITICS)] } {
  read_spef $::env(TAPS_PARASITICS)
} else {
  puts "CLOCK TAPS FAIL: no parasitics $::env(TAPS_PARASITICS)"
  exit 1
}
sta::worst_slack_cmd max
set block [ord::get_db_block]

# nearest tap above a clock pin
proc tap_of { iterm } {
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    set driver [clock_net_driver $net]
    if { $driver eq "" } {
      break
    }
    set inst [$driver getInst]
    if { [regexp {^clk_tap_[0-9]+$} [$inst getName]] } {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if { $input eq "NULL" } {
      set input [$inst findITerm CLK]
    }
    if { $input eq "NULL" } {
      break
    }
    set net [$input getNet]
  }
  return none
}

# tiles' registers
set tile_total 0.0
set tile_count 0
foreach {name lef libs} $block_views {
  set insertion [block_view_insertion $name $corner]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $name } {
      set pin [get_pins [$inst getName]/clk]
      set arrival [get_property $pin arrival_max_rise]
      puts [format "block %s clock pin %.1f ps, registers %.1f ps" [$inst getName] $arrival \
        [expr $arrival + $insertion]]
      set tile_total [expr $tile_total + $arrival + $insertion]
      incr tile_count
    }
  }
}
if { $tile_count == 0 } {
  puts "CLOCK TAPS FAIL: no block instances"
  exit 1
}
set target [expr $tile_total / $tile_count]
puts [format "tiles' registers %.1f ps at %s" $target $corner]

# the top's registers by tap
set groups [dict create]
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
  set arrival [get_property $pin arrival_max_rise]
  if { ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if { [[[$iterm getInst] getMaster] isBlock] } {
    continue
  }
  dict lappend groups [tap_of $iterm] $arrival
}
if { [dict size $groups] == 0 } {
  puts "CLOCK TAPS FAIL: no timed register clock pins"
  exit 1
}
dict for {tap arrivals} $groups {
  set mean [expr [tcl::mathop::+ {*}$arrivals] / [llength $arrivals]]
  set location "- -"
  set inst [$block findInst $tap]
  if { $inst ne "NULL" } {
    lassign [pin_centre [$inst findITerm Y]] x y
    set location [format "%.0f %.0f" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  puts [format "tap %s at %s um: %d registers, mean %.1f ps (%+.1f), %.1f to %.1f ps" $tap $location \
    [llength $arrivals] $mean [expr $mean - $target] [tcl::mathfunc::min {*}$arrivals] \
    [tcl::mathfunc::max {*}$arrivals]]
}
