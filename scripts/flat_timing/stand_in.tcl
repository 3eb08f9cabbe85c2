# Placed netlist and placement-estimated parasitics of one level, standing in for the routed views
read_db $::env(STAND_IN_ODB)
write_verilog $::env(STAND_IN_NETLIST)

# Parasitics from the placement, one estimate for both corners
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L SL} {
  foreach file [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}VT_SS_nldm_2*]] {
    read_liberty $file
  }
}
foreach macro {fakeram_256x64 fakeregfile_64x64 fakeram_256x128} {
  read_liberty $lib_dir/$macro.lib
}
if { $::env(STAND_IN_BLOCK_LIB) ne "" } {
  read_liberty $::env(STAND_IN_BLOCK_LIB)
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement -spef_file $::env(STAND_IN_SPEF)
