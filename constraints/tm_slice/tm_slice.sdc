# Slice top constraints

# The flow names the repository in REPO; sign-off reads from its root.
if {[info exists ::env(REPO)]} {
    set constraint_root $::env(REPO)
} else {
    set constraint_root [pwd]
}
source $constraint_root/constraints/common.tcl

set mode [constraint_mode]

# Clocks
# The root mux selects scan_clk by test_mode, so each mode has one clock.
if {$mode in {func mbist flow}} {
    set clock clk
    set period $constraint_period_func
} else {
    set clock scan_clk
    set period $constraint_period_test
}
create_clock -name $clock -period $period [ports_of $clock]
set_clock_uncertainty -setup 32 [get_clocks $clock]
set_clock_uncertainty -hold 8 [get_clocks $clock]

# Test controls
# test_mode and scan_en come from the tester, which sets them before a
# test and holds them through it (scan_en changes only between shift
# and capture, with the clock slow), so each mode holds them constant.
# mbist holds the same values as func. Its BIST selects are registers
# in the sequencer and the collars, which case analysis cannot name, so
# mbist times the same paths as func.
# The clock that a mode does not use is held low at its pin, as the
# tester and the clock source do.
switch $mode {
    flow {
        # The flow times the test controls as data, so that their nets
        # are buffered and the scan paths of every mode get hold repair.
        # Sign-off holds them by case analysis in each mode.
        set_case_analysis 0 [ports_of scan_clk]
    }
    func - mbist {
        set_case_analysis 0 [ports_of test_mode]
        set_case_analysis 0 [ports_of scan_en]
        set_case_analysis 0 [ports_of scan_clk]
    }
    shift {
        set_case_analysis 1 [ports_of test_mode]
        set_case_analysis 1 [ports_of scan_en]
        set_case_analysis 0 [ports_of clk]
    }
    capture {
        set_case_analysis 1 [ports_of test_mode]
        set_case_analysis 0 [ports_of scan_en]
        set_case_analysis 0 [ports_of clk]
    }
}

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 6.0 [all_outputs]

# The flow repairs the top's slew to 200 ps. Routing-3 left 14 pins over
# the Liberty limit of 320 ps (up to 358 ps) on long test nets in the
# strip and the band, whose estimate before routing read a quarter low.
if {$mode eq "flow"} {
    set_max_transition 200 [current_design]
}

# Port budgets
if {[info exists ::env(FLAT_PORT_REFERENCE)]} {
    # Flat timing names the top register that the top's own mean gives,
    # because the mean over every partition register lies a tree later.
    set outside [list -clock $clock -reference_pin [get_pins $::env(FLAT_PORT_REFERENCE)]]
} else {
    set outside [at_mean_arrival $clock]
}
# The test controls are static, so in the flow they arrive with the clock
if {$mode eq "flow"} {
    set_input_delay {*}$outside 0.0 [ports_of {test_mode scan_en}]
}
if {$mode in {func mbist flow}} {
    # South-edge streams, reset and test status
    set streams [ports_of {alloc_* enq_* deq_* cfg_in_* cfg_out_* rst_n test_bist_*}]
    set_input_delay {*}$outside -max [expr {$budget_top_streams * $period}] [all_inputs_of $streams]
    set_input_delay {*}$outside -min 0.0 [all_inputs_of $streams]
    set_output_delay {*}$outside -max [expr {$budget_top_streams * $period}] [all_outputs_of $streams]
    set_output_delay {*}$outside -min 0.0 [all_outputs_of $streams]

    # Egress credits on the east edge, registered there
    set credits [ports_of credit_return*]
    set_input_delay {*}$outside -max [expr {$budget_top_credits * $period}] $credits
    set_input_delay {*}$outside -min 0.0 $credits

    # Scan ports carry data only in shift, but SI is timed in every mode
    set scan [ports_of {scan_in_* scan_out_*}]
} else {
    # The tester drives and strobes every data port against scan_clk
    set scan [concat [data_ports input] [data_ports output]]
}
set_input_delay {*}$outside -max [expr {$budget_top_test * $period}] [all_inputs_of $scan]
set_input_delay {*}$outside -min 0.0 [all_inputs_of $scan]
set_output_delay {*}$outside -max [expr {$budget_top_test * $period}] [all_outputs_of $scan]
set_output_delay {*}$outside -min 0.0 [all_outputs_of $scan]

# Derates
ocv_derates
