# Netlist edits of the floorplan stage

# Clock gates inferred in synthesis come with SE tied low. A gate whose test
# enable is low stops the shift clock of its registers, so every gate's SE is
# moved to test_mode, and a tie cell left without loads is removed.
proc connect_gate_test_enables { } {
  set block [ord::get_db_block]
  set test_net [$block findNet test_mode]
  if { $test_net eq "NULL" } {
    error "no test_mode net in [$block getName]"
  }
  set moved 0
  set old_nets {}
  foreach inst [$block getInsts] {
    if { ![string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    set enable [$inst findITerm SE]
    set net [$enable getNet]
    if { $net eq $test_net } {
      continue
    }
    if { $net ne "NULL" } {
      lappend old_nets $net
    }
    $enable disconnect
    $enable connect $test_net
    incr moved
  }
  foreach net [lsort -unique $old_nets] {
    remove_unloaded_tie $net
  }
  puts "Clock gates moved to test_mode: $moved"
  return $moved
}

proc remove_unloaded_tie { net } {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if { $loads > 0 || [llength [$net getBTerms]] > 0 } {
    return
  }
  foreach inst $drivers {
    if { [string match TIE* [[$inst getMaster] getName]] } {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}
