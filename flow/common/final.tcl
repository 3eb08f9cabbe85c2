# Fill, supplies, and the level's netlist, DEF and parasitics
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/reports.tcl

# A level with a last-fix stage (flow/LEVEL/patch.tcl) is filled after it.
set source eco
if { [file exists $flow_dir/$level/patch.tcl] } {
  set source patch
}
load_stage $source {slow fast}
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

# The scan stitch names its port buffers and their nets after the ports,
# brackets and all. The SPEF writer escapes such brackets and the netlist
# writers do not, so extraction left those nets without parasitics. They
# are renamed with underscores.
set renamed 0
set block [ord::get_db_block]
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  if { ![regexp {(^|[^\\])\[} $name] || [$block findBTerm $name] ne "NULL" } {
    continue
  }
  $object rename [string map {[ _ ] ""} $name]
  incr renamed
}
puts "Renamed $renamed cells and nets with unescaped brackets"

# The DEF and database are written before extraction, which drops the
# router's patches.
save_stage final
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_power.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_extracted $build_dir/final.spef
report_stage_timing final
report_worst_slack -min -digits 1
report_design_area
report_flavour_share
