# duc_band timing constraints (ps, fF)

# Mode
# signoff names the mode in SIGNOFF_MODE (func or shift). The implementation
# flow leaves it unset and is timed like func, except that scan_en stays free
# so that the scan shift paths get their hold repair.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
if {$mode ni {flow func shift}} {
    error "duc_band.sdc: unknown mode $mode"
}

# Clock
# In shift the top's test clock mux puts scan_clk on the same pin.
if {$mode eq "shift"} {
    set clock_name scan_clk
    set period 10000.0
} else {
    set clock_name core_clk
    set period 930.0
}
create_clock -name $clock_name -period $period [get_ports core_clk]
set_clock_uncertainty -setup 30.0 [get_clocks $clock_name]
set_clock_uncertainty -hold 8.0 [get_clocks $clock_name]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks $clock_name]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
if {$mode eq "shift"} {
    # test_mode is a static pin that the top holds high for the whole scan test.
    set_case_analysis 1 [get_ports test_mode]
} else {
    # test_mode is a static pin that the top holds low in functional operation.
    set_case_analysis 0 [get_ports test_mode]
}
if {$mode eq "func"} {
    # scan_en is held low by the top outside scan test. The flow leaves it free,
    # and the shift mode times it as a port.
    set_case_analysis 0 [get_ports scan_en]
}

# Port electrical environment
# Every partition pin is driven by, or drives, a register of the top a few
# tens of microns away.
set data_inputs [all_inputs -no_clocks]
set_load 8.0 [all_outputs]

# The partition's timing views are written without the driving cell, because
# write_timing_model adds the clock port's drive to every arc and the top
# times its own drivers anyway.
if {![info exists ::env(BAND_TIMING_VIEW)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# Port budgets
# Every input is registered at its pin and every output leaves a flop, so a
# crossing between the top and the partition is one register-to-register
# path of 930 ps less the 30 ps uncertainty. The partition's own share is a
# pin-to-flop or flop-to-pin path with a port buffer, under 150 ps at SS.
# The top's share holds its clock-to-Q, the SEC-DED decoder in front of
# s_data and up to 40 um of wire across the stream channel or the strip
# under the partition. We split the period in half, which leaves each side
# more than it needs. The minimum delays are zero, so hold is closed at the
# partition's own registers without credit from the top's wire. In shift the
# 10 ns scan_clk is split the same way.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock_name]
set budget [expr {0.5 * $period}]
set_input_delay {*}$outside -max $budget $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
