# Cells of a level's database by origin, from the names and masters that
# the flow gives them: tap cells, clock tree, scan (lockup latches and the
# scan ports' buffers), hold buffers, the repairs' other buffers, and the
# logic that synthesis mapped (the rest). Fill and decap cells are left
# out; macros and blocks are counted apart.
# LEVEL=npu_tile BUILD_DIR=build/npu_tile STAGE=final openroad -no_init -exit cell_breakdown.tcl
set db $::env(BUILD_DIR)/$::env(STAGE).odb
if { ![file readable $db] } {
  error "missing $db"
}
read_db $db
set block [ord::get_db_block]

proc origin { inst } {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set leaf [lindex [split $name /] end]
  if { [[$inst getMaster] isBlock] } {
    return macro
  }
  if { [regexp {^(FILLER|DECAP)} $master] } {
    return fill
  }
  if { [regexp {^TAPCELL} $master] } {
    return tap
  }
  if { [regexp {^hold} $leaf] } {
    return hold
  }
  if { [regexp {^scan_} $name] } {
    return scan
  }
  # clock buffers, taps, delay stages, the copies of split clock gates and
  # the tree builder's own cells
  if { [regexp {^(clk|clkbuf|clkload|cts)} $leaf] || [regexp {_copy[0-9_]*$} $leaf] } {
    return clock
  }
  set output [$inst findITerm Y]
  if { $output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK" } {
    return clock
  }
  # buffers and gates of the placement, tree and route repairs
  if { [regexp {^(place|wire|max_length|load_slew|rebuffer|split|input|output|clone|gain|sizeup|rsz|repair|ANTENNA|net)[0-9_]} $leaf] } {
    return repair
  }
  return logic
}

set counts [dict create]
set areas [dict create]
foreach inst [$block getInsts] {
  set kind [origin $inst]
  set master [$inst getMaster]
  dict incr counts $kind
  if { ![dict exists $areas $kind] } {
    dict set areas $kind 0.0
  }
  dict set areas $kind [expr [dict get $areas $kind] + [$master getWidth] * [$master getHeight] / 1e6]
}
if { ![dict exists $counts logic] } {
  error "no logic cell in $db"
}
set total 0
set total_area 0.0
puts "Cell breakdown of $db"
foreach kind {logic scan clock hold repair tap macro fill} {
  set count [expr { [dict exists $counts $kind] ? [dict get $counts $kind] : 0 }]
  set area [expr { [dict exists $areas $kind] ? [dict get $areas $kind] : 0.0 }]
  puts [format "  %-8s %7d cells %10.1f um2" $kind $count $area]
  if { $kind ni {macro fill} } {
    incr total $count
    set total_area [expr $total_area + $area]
  }
}
puts [format "CELL BREAKDOWN: %d standard cells with taps, %.1f um2" $total $total_area]
