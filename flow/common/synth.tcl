# Yosys synthesis for both levels, run by ORFS in place of its own synth.tcl
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil

hierarchy -check -top $::env(DESIGN_NAME)

# liberty and dont-use arguments
set lib_args {}
foreach lib $::env(LIB_FILES) {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $cell
}
set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]

# coarse synthesis, every module kept
synth -run :fine
keep_hierarchy
synth -flatten -run coarse:fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

chformal -remove
delete t:\$print
renames -wire
opt -purge

if { [env_var_exists_and_non_empty ADDER_MAP_FILE] } {
  extract_fa
  techmap -map $::env(ADDER_MAP_FILE)
  techmap
  opt -fast -purge
}
techmap -map $::env(LATCH_MAP_FILE)

# Registers that share one enable over SYNTH_CLOCK_GATE_MIN_FLOPS bits get an
# ICG. Its SE is tied low here and moved to test_mode in the floorplan stage,
# because the flat netlist is the first place where test_mode reaches every module.
if { $::env(SYNTH_CLOCK_GATE_MIN_FLOPS) > 0 } {
  clockgate -pos ICGx1_ASAP7_75t_$::env(PRIMARY_VT_TAG) ENA:CLK:GCLK -tie_lo SE \
    -min_net_size $::env(SYNTH_CLOCK_GATE_MIN_FLOPS)
}

# flops and logic
dfflibmap {*}$lib_args {*}$dont_use_args
opt
setundef -zero

set constraints [open $::env(OBJECTS_DIR)/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constraints "set_load $::env(ABC_LOAD_IN_FF)"
close $constraints
set abc_script $::env(SCRIPTS_DIR)/abc_speed.script
if { $::env(ABC_AREA) } {
  set abc_script $::env(SCRIPTS_DIR)/abc_area.script
}
set period [string trim [exec cat $::env(SDC_FILE_CLOCK_PERIOD)]]
abc -script $abc_script {*}$lib_args {*}$dont_use_args \
  -constr $::env(OBJECTS_DIR)/abc.constr -D $period

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# The frontend hands a black box's localparams and genvars to its instances
# as parameters, which the netlist readers downstream reject.
foreach box [env_var_or_empty SYNTH_BLACKBOXES] {
  set text [tee -q -s result.string dump */t:$box]
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $text] {
    setparam -unset $name */t:$box
  }
}

# reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
