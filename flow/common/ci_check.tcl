# CI gate on a placed stage
source [file join [file dirname [info script]] setup.tcl]

set stage $::env(CHECK_STAGE)
set failures 0
proc verdict { ok item detail } {
  global failures
  if { $ok } {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

# Messages that the flow expects, each with its reason
set expected_warnings {
  GRT-0281 "the clock net has no tree before clock tree synthesis"
}

# stage logs
foreach log [list floorplan pdn $stage] {
  set file $build_dir/logs/$log.log
  if { ![file exists $file] } {
    verdict 0 log/$log "missing $file"
    continue
  }
  set channel [open $file]
  set unexpected {}
  foreach line [split [read $channel] \n] {
    if { [regexp {\[(WARNING|ERROR) ([A-Z]+-[0-9]+)\]} $line -> kind code] } {
      if { $kind eq "ERROR" || ![dict exists $expected_warnings $code] } {
        lappend unexpected $line
      }
    }
  }
  close $channel
  foreach line [lrange $unexpected 0 4] {
    puts "  $line"
  }
  verdict [expr [llength $unexpected] == 0] log/$log "[llength $unexpected] unexpected warnings or errors"
}

read_db $build_dir/$stage.odb
read_liberty_corners slow

# Every constraint must match something.
sta::redirect_string_begin
set sdc_error [catch { read_constraints } message]
set sdc_report [sta::redirect_string_end]
verdict [expr !$sdc_error] sdc_read "$message"
set sdc_warnings [regexp -all -line {^\[?(WARNING|Warning|ERROR|Error)} $sdc_report]
puts $sdc_report
verdict [expr $sdc_warnings == 0] sdc_matches "$sdc_warnings warnings while reading $::env(SDC_FILE)"

# Every endpoint and port constrained
sta::redirect_string_begin
check_setup -verbose
set setup_report [sta::redirect_string_end]
puts $setup_report
set setup_warnings [regexp -all -line {^\[?(WARNING|Warning)} $setup_report]
verdict [expr $setup_warnings == 0] check_setup "$setup_warnings warnings"

# Legal placement of every cell and macro, after a trial legalization that
# is not saved
foreach blockage [[ord::get_db_block] getBlockages] {
  if { [$blockage getMaxDensity] < 100 } {
    odb::dbBlockage_destroy $blockage
  }
}
set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
  if { ![$inst isPlaced] } {
    incr unplaced
  }
}
verdict [expr $unplaced == 0] placed "$unplaced instances not placed"
set legal [expr ![catch { detailed_placement } message]]
verdict $legal legalization $message
set legal [expr ![catch { check_placement -verbose } message]]
verdict $legal check_placement $message

# Supplies: every supply pin on a net, and each net one connected grid
set loose 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      incr loose
      if { $loose <= 5 } {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] has no net"
      }
    }
  }
}
verdict [expr $loose == 0] supply_pins "$loose supply pins without a net"
foreach net {VDD VSS} {
  set connected [expr ![catch { check_power_grid -net $net } message]]
  verdict $connected power_grid/$net [expr {$connected ? "connected" : $message}]
}

if { $failures > 0 } {
  puts "ci_check $level $stage: $failures failed"
  exit 1
}
puts "ci_check $level $stage: all passed"
