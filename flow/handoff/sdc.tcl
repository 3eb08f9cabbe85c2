# Sign-off constraints of a routed level in one mode, written as plain SDC
source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/handoff/blocks.tcl

set mode $::env(SDC_MODE)
set handoff_sdc $::env(HANDOFF_DIR)/$level.$mode.sdc

read_db $build_dir/final.odb
read_liberty_corners {slow fast}
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final.spef
}

# The project's SDC measures the mean clock arrival at the registers for its
# port budgets, so it is read on the routed tree. The written SDC names the
# register nearest the mean as each budget's reference pin.
# SDC_SOURCE=handoff reads the written file back instead, in a session of
# its own, for the comparison below.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
if { $::env(SDC_SOURCE) eq "project" } {
  read_sdc $::env(SDC_FILE)
  write_sdc -no_timestamp -digits 4 $handoff_sdc
} else {
  read_sdc $handoff_sdc
}
set_propagated_clock [all_clocks]

# Clock arrival, for the chip's balance
if { $::env(SDC_SOURCE) eq "project" && $mode eq "func" } {
  set clock_report $::env(HANDOFF_DIR)/$level.clock.rpt
  set out [open $clock_report w]
  puts $out "Clock arrival in $level from its clk pin, ps, midway between early and late"
  foreach corner {slow fast} {
    puts $out [format "%s: mean over the level's own registers %.1f" $corner [mean_clock_arrival clk $corner]]
  }
  foreach name [array names ::clock_arrival::chosen] {
    set arrival [::clock_arrival::at_vertex [lindex [$::clock_arrival::chosen($name) vertices] 0] rise]
    dict for {corner seconds} [dict get $arrival clk] {
      puts $out [format "%s: reference pin %s %.1f" $corner [lindex [split $name ,] 1] [expr $seconds * 1e12]]
    }
  }
  foreach pin [get_pins -quiet u_tile*/clk] {
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict for {corner seconds} [dict get $arrival clk] {
      puts $out [format "%s: %s %.1f" $corner [get_full_name $pin] [expr $seconds * 1e12]]
    }
  }
  close $out
  foreach corner {slow fast} {
    report_clock_latency -include_internal_latency -scenes $corner -digits 1 >> $clock_report
  }
}

# Worst slack and total negative slack at each corner and check. The
# written SDC must give the same figures as the project's.
set summary {}
foreach corner {slow fast} {
  foreach side {max min} {
    lappend summary [format "%s %s worst %.1f total %.1f" $corner $side \
      [worst_slack -corner $corner -$side] [total_negative_slack -corner $corner -$side]]
  }
}
set summary_file $::env(HANDOFF_RAW_DIR)/$level.$mode.$::env(SDC_SOURCE).slack
file mkdir [file dirname $summary_file]
set out [open $summary_file w]
puts $out [join $summary \n]
close $out
puts [join $summary \n]

if { $::env(SDC_SOURCE) eq "handoff" } {
  set expected [string trim [read [open $::env(HANDOFF_RAW_DIR)/$level.$mode.project.slack]]]
  if { $expected ne [join $summary \n] } {
    puts "FAIL: $handoff_sdc times the level otherwise than $::env(SDC_FILE) in $mode"
    puts "project:\n$expected"
    exit 1
  }
  puts "Written SDC in $mode gives the project's worst and total negative slack"
}
