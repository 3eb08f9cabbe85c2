# npu_tile constraints, in ps and fF

# Mode and use
# Sign-off sets SIGNOFF_MODE to func or shift. The flow leaves it unset, which gives func, and sets NPU_SDC_USE to
# flow (scan_en and test_mode free) or view (free too, and no port drivers, for writing the timing views).
if {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
    set sdc_use signoff
} else {
    set sdc_mode func
    set sdc_use signoff
    if {[info exists ::env(NPU_SDC_USE)]} {
        set sdc_use $::env(NPU_SDC_USE)
    }
}
if {$sdc_mode ni {func shift} || $sdc_use ni {signoff flow view}} {
    error "unknown mode $sdc_mode or use $sdc_use"
}

# Clock
set clk_period 943.4
if {$sdc_mode eq "shift"} {
    set clk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories ship one Liberty view for every corner, so they get 10% each way in place of 5%.
set single_view [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $single_view
set_timing_derate -late -cell_delay 1.10 $single_view

# Test pins
set test_state [expr {$sdc_mode eq "shift" ? 1 : 0}]
if {$sdc_use eq "signoff"} {
    # scan_en and test_mode are static in each mode, both low in func and both high in shift. The flow leaves
    # them free so that one run closes the shift paths too and repairs their hold.
    set_case_analysis $test_state [get_ports scan_en]
    set_case_analysis $test_state [get_ports test_mode]
}

# Drivers and loads
# The timing views are written without drivers, because write_timing_model would count the clock driver into every arc.
if {$sdc_use ne "view"} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Data ports
# Every data pin has its register beside it, and the tile keeps about 250 ps of the cycle on its own side of that
# register. The top gets the rest: 943.4 - 250 = 693.4 ps, written as 690 ps. In shift the budget is 30% of the period.
set data_delay 690
if {$sdc_mode eq "shift"} {
    set data_delay [expr {0.30 * $clk_period}]
}
set data_inputs [get_ports {act_* wgt_* cfg_*}]
set data_outputs [get_ports {sts_* res_*}]
set_input_delay {*}$outside -max $data_delay $data_inputs

# Each data pin is driven by a mouth station flop of the top (SDFHx1, clock to QN at least 34.5 ps at FF into the
# 2.88 fF of pin and wire, 32.7 ps with the early derate), clocked by the top's tree within 10 ps of the mean of this
# tile's registers. Its data cannot come earlier than 22.7 ps after the mean, taken as 20 ps in both modes. Flat
# timing checks the launch at every pin of every tile.
set data_min_delay 20
set_input_delay {*}$outside -min $data_min_delay $data_inputs

# The three valid pins also enable the clock gates of their input registers, and a gate is clocked about 150 ps
# ahead of the registers it feeds, so the split is 400 ps outside. The top drives them from the mouth station
# register directly above the pins.
set valid_delay 400
if {$sdc_mode eq "shift"} {
    set valid_delay [expr {0.30 * $clk_period}]
}
set_input_delay {*}$outside -max $valid_delay [get_ports {act_valid wgt_valid cfg_start}]
set_output_delay {*}$outside -max $data_delay $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# Core reset
# rst_n comes from a register of the top beside the tile and fans out to every register here, so the split is the
# other way round: 250 ps outside. In shift the budget is 30% of the period.
set reset_delay 250
if {$sdc_mode eq "shift"} {
    set reset_delay [expr {0.30 * $clk_period}]
}
set_input_delay {*}$outside -max $reset_delay [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan
# scan_en and test_mode come through the top's buffer tree from its own ports, which have 30% of the period, so half
# the period is outside. scan_in comes from the top's scan_in port (30% outside the top, and the wire). scan_out goes
# into a lockup latch of the top that opens on the falling edge, so it must be there by mid-cycle. Both get 55%.
set test_delay [expr {0.50 * $clk_period}]
set chain_delay [expr {0.55 * $clk_period}]
set_input_delay {*}$outside -max $test_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max $chain_delay [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $chain_delay [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# scan_en and test_mode change only in shift, where the clock period is 10 ns, so the flow, which times them in the
# functional clock, gives their setup ten cycles. Their hold stays on the same edge. Sign-off holds both by case
# analysis in func and times shift at its own period, so this applies to the flow only.
if {$sdc_use eq "flow"} {
    set_multicycle_path -setup 10 -from [get_ports {scan_en test_mode}]
    set_multicycle_path -hold 9 -from [get_ports {scan_en test_mode}]
}
