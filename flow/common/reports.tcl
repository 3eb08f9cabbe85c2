# Timing and cell reports of a stage, at the corner loaded

proc report_path { stage } {
  global build_dir
  file mkdir $build_dir/reports
  return $build_dir/reports/$stage
}

# Logic depth: cells between the launching register and the endpoint
proc path_depth { path } {
  set start [[$path start_path] pin]
  set count 0
  foreach pin [$path pins] {
    if { $pin eq $start } {
      break
    }
    if { [$pin is_driver] } {
      incr count
    }
  }
  return $count
}

# Hierarchy of an instance, with array indices folded so that all lanes or
# groups share one line
proc module_pattern { name } {
  set cut [string last / $name]
  if { $cut < 0 } {
    return "(top)"
  }
  regsub -all {\\?\[[0-9]+\\?\]} [string range $name 0 [expr $cut - 1]] {[*]} pattern
  return $pattern
}

proc report_stage_timing { stage } {
  set base [report_path $stage]

  report_worst_slack -max > $base.timing.rpt
  report_tns >> $base.timing.rpt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {fanout cap slew} >> $base.timing.rpt

  # worst paths, one line each
  set out [open $base.paths.rpt w]
  puts $out [format "%9s %6s  %-60s %s" slack_ps cells startpoint endpoint]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack] {
    set path [$path_end path]
    set start [get_full_name [[$path start_path] pin]]
    puts $out [format "%9.1f %6d  %-60s %s" [expr [$path_end slack] * 1e12] \
      [path_depth $path] $start [get_full_name [$path_end pin]]]
  }
  close $out

  # worst path into every module, and how many of its endpoints fail
  set worst [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set path [$path_end path]
    set slack [expr [$path_end slack] * 1e12]
    set key [module_pattern [get_full_name [[$path_end pin] instance]]]
    if { ![dict exists $worst $key] } {
      dict set worst $key [list $slack 0 [path_depth $path] \
        [get_full_name [[$path start_path] pin]] [get_full_name [$path_end pin]]]
    }
    if { $slack < 0 } {
      set entry [dict get $worst $key]
      dict set worst $key [lreplace $entry 1 1 [expr [lindex $entry 1] + 1]]
    }
  }
  set out [open $base.modules.rpt w]
  puts $out [format "%-50s %9s %9s %6s  %s" module slack_ps failing cells worst_path]
  set failing 0
  foreach key [lsort [dict keys $worst]] {
    lassign [dict get $worst $key] slack count depth start end
    puts $out [format "%-50s %9.1f %9d %6d  %s -> %s" $key $slack $count $depth $start $end]
    if { $count > 0 } {
      incr failing
    }
  }
  close $out

  puts "Timing of $stage: worst slack [format %.1f [sta::worst_slack -max]] ps,\
    tns [format %.1f [sta::total_negative_slack -max]] ps, $failing modules failing"
}

# Standard cells by threshold flavour. Taps and ties count, memories do not.
proc report_flavour_share { } {
  global vt_tags
  set counts [dict create]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    incr total
    set flavour [lindex [split $master _] end]
    dict incr counts $flavour
  }
  foreach flavour [lsort [dict keys $counts]] {
    set count [dict get $counts $flavour]
    puts [format "Cells of flavour %s: %d (%.1f%%)" $flavour $count [expr 100.0 * $count / $total]]
  }
}
