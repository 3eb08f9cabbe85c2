# Long buses of the top at global route and in the ECO stage
source [file join [file dirname [info script]] buses.tcl]

proc level_route_rules { } {
  set strip [reserve_strip_layers 0.6]
  puts "Strip [join $strip {, }]: M2 capacity reduced by 0.6"
}

# Extraction reads a bus load's slew up to 1.7 times the global-route
# estimate, so at global route the buses are repaired to 55% of the limit.
# The ECO stage (the one that sets max_rounds) times on extracted
# parasitics and takes the common margin, in its first round only: after a
# round's reroute the global routes of the round's new nets are partial,
# and repair_design stopped on one of them (RSZ-0074).
proc level_net_repair { } {
  if { ![info exists ::max_rounds] } {
    repair_bus_slew 45
  } elseif { $::rounds == 1 } {
    repair_bus_slew 10
  }
}
