# Fill, supplies, and the level's netlist, DEF and parasitics
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/reports.tcl

load_stage eco {slow fast}
set ::clock_tree_built 1
read_constraints

# fillers only, since decaps added after routing can break spacing to wires
# Each flavour needs fillers of its own implant.
set fill_cells {}
foreach vt $vt_tags {
  foreach name {FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
check_placement
global_connect

# The DEF and database are written before extraction, which drops the
# router's patches.
save_stage final
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_power.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final.spef
}
report_stage_timing final
report_worst_slack -min -digits 1
report_design_area
report_flavour_share
