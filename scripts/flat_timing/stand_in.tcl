# Placed netlist of one level, standing in for the routed one
read_db $::env(STAND_IN_ODB)

# Tap cells have no timing view and would link as black boxes.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [string match TAPCELL_* [$master getName]] } {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(STAND_IN_NETLIST)
