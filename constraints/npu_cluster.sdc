# npu_cluster constraints, in ps and fF

# Mode and use
# Sign-off sets SIGNOFF_MODE to func or shift. The flow leaves it unset, which gives func, and sets NPU_SDC_USE to
# flow (scan_en and test_mode free, and the resets timed as synchronous inputs) or view (the same, and no port
# drivers, for writing the timing views).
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

# The memories ship one Liberty view for every corner, so they get 10% each way in place of 5%. The tile's
# memories count only in flat timing with the tile's netlist, and the flow may not load them.
set single_view [concat [get_lib_cells */fakeram_256x128] [get_lib_cells -quiet {*/fakeram_256x64 */fakeregfile_64x64}]]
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

if {$sdc_mode eq "func"} {
    set link_delay 380
    set result_delay 425
    set axi_delay 940
    set phase_delay 380
} else {
    set link_delay [expr {0.30 * $clk_period}]
    set result_delay [expr {0.30 * $clk_period}]
    set axi_delay [expr {0.30 * $clk_period}]
    set phase_delay [expr {0.30 * $clk_period}]
}
set test_delay [expr {0.30 * $clk_period}]

# Resets
set resets [get_ports {rst_n axi_rst_n}]
if {$sdc_use in {flow view}} {
    # The flow times the resets from the clock edge, as the synchronizer outputs that drive the same nets in
    # func. That asks no more of the reset trees than func does, and it repairs the hold and removal paths that
    # shift needs.
    set_input_delay {*}$outside 0 $resets
} elseif {$sdc_mode eq "func"} {
    # rst_n and axi_rst_n assert asynchronously and in func reach only the clear pins of their two-stage
    # synchronizers. We bound the wire to the synchronizers to one cycle and drop the removal check, which the
    # second stage makes harmless.
    set_max_delay -ignore_clock_latency $clk_period -from $resets
    set_false_path -hold -from $resets
} else {
    # In shift test_mode bypasses the synchronizers, so the resets are plain inputs from the tester.
    set_input_delay {*}$outside -max $test_delay $resets
    set_input_delay {*}$outside -min 0 $resets
}

# West link
set link_inputs [get_ports -filter "direction == input" lnk_*]
set link_outputs [get_ports -filter "direction == output" lnk_*]
set_input_delay {*}$outside -max $link_delay $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max $link_delay $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# East result bus
set result_outputs [get_ports res_*]
set_output_delay {*}$outside -max $result_delay $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

# AXI4-Lite slave
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$outside -max $axi_delay $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max $axi_delay $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

if {$sdc_mode eq "func"} {
    # The AXI registers sample s_axi_ inputs and change s_axi_ outputs only on edges that end a cycle with
    # axi_clk_en high, every second edge, so the ports have two core cycles. Hold stays on the launch edge.
    # The testbench holds this true: it randomizes the AXI inputs in unqualified cycles and asserts that the
    # AXI outputs change only on qualified edges.
    set_multicycle_path -setup 2 -from $axi_inputs
    set_multicycle_path -hold 1 -from $axi_inputs
    set_multicycle_path -setup 2 -to $axi_outputs
    set_multicycle_path -hold 1 -to $axi_outputs
}

# AXI clock phase
# axi_clk_en changes in every core cycle, so it has its own single-cycle budget.
set_input_delay {*}$outside -max $phase_delay [get_ports axi_clk_en]
set_input_delay {*}$outside -min 0 [get_ports axi_clk_en]

# Scan
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max $test_delay $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max $test_delay [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# scan_en and test_mode change only in shift, where the clock period is 10 ns, so the flow, which times them in the
# functional clock, gives their setup ten cycles. Their hold stays on the same edge. Sign-off holds both by case
# analysis in func and times shift at its own period, so this applies to the flow only.
if {$sdc_use eq "flow"} {
    set_multicycle_path -setup 10 -from [get_ports {scan_en test_mode}]
    set_multicycle_path -hold 9 -from [get_ports {scan_en test_mode}]
}

# The tiles' scan inputs come from the scan_in ports, which change only in shift as well, so the flow gives that
# setup ten cycles too. Their hold stays on the same edge.
if {$sdc_use eq "flow"} {
    set_multicycle_path -setup 10 -to [get_pins u_tile*/scan_in*]
    set_multicycle_path -hold 9 -to [get_pins u_tile*/scan_in*]
}

# In func scan_en is low, so every scan flop in a tile takes its D input and a tile's scan inputs reach no register.
# The tile's equivalence check with scan_en = 0 against its RTL, where scan_in is unread, shows this. The paths
# through them are therefore false in func, and shift times them at its own period. They are named by -through, since
# the pins are endpoints where the tile is a timing view and hierarchical pins where it is linked in as a netlist.
if {$sdc_mode eq "func" && $sdc_use eq "signoff"} {
    set_false_path -through [get_pins u_tile*/scan_in*]
}
