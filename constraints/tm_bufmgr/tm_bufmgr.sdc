# Buffer-manager partition constraints

# The flow names the repository in REPO; sign-off reads from its root.
if {[info exists ::env(REPO)]} {
    set constraint_root $::env(REPO)
} else {
    set constraint_root [pwd]
}
source $constraint_root/constraints/common.tcl

set mode [constraint_mode]

# Clock
if {$mode in {func mbist flow}} {
    set period $constraint_period_func
} else {
    set period $constraint_period_test
}
create_clock -name clk -period $period [ports_of clk]
set_clock_uncertainty -setup 32 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test controls
# test_mode and scan_en are set before a test starts and held through
# it (scan_en changes only between shift and capture, with the clock
# slow), so each mode holds them constant.
switch $mode {
    flow {
        # The flow times the test controls as data, so that their nets
        # are buffered and the scan paths of every mode get hold repair.
        # Sign-off holds them by case analysis in each mode.
    }
    func {
        set_case_analysis 0 [ports_of test_mode]
        set_case_analysis 0 [ports_of scan_en]
    }
    shift {
        set_case_analysis 1 [ports_of test_mode]
        set_case_analysis 1 [ports_of scan_en]
    }
    capture {
        set_case_analysis 1 [ports_of test_mode]
        set_case_analysis 0 [ports_of scan_en]
    }
    mbist {
        set_case_analysis 0 [ports_of test_mode]
        set_case_analysis 0 [ports_of scan_en]
        # mbist holds the BIST mode of every collar at 1. The macro select
        # behind it is a register, so the test mux itself is timed both
        # ways here and in func.
        set_case_analysis 1 [ports_of bist_mode]
    }
}

# Drive and load
# Sign-off and the flow drive every input through a buffer, as the
# sign-off configuration states, so that the flow repairs what sign-off
# times. The flow takes the top's loads from the budget file. The timing
# views are written at the budget's input transitions instead (see the
# view writer). The clock port gets its driver only at sign-off and in
# the routed ECO, because the views would count it into every arc.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [data_ports input]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [ports_of {test_mode scan_en}]
if {[info exists ::env(SIGNOFF_CORNER)] || [info exists ::SIGNOFF_CORNER] || [info exists ::eco_clock_driver]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [ports_of clk]
    set_load 6.0 [all_outputs]
} else {
    partition_loads tm_bufmgr
}

# Port budgets
partition_port_budgets tm_bufmgr clk $period
# The test controls are static, so in the flow they arrive with the clock
if {$mode eq "flow"} {
    set_input_delay {*}[at_mean_arrival clk] 0.0 [ports_of {test_mode scan_en}]
}

# Derates
ocv_derates
# The register files have only a typical view.
set_timing_derate -early -cell_delay 0.90 [lib_cells_of */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [lib_cells_of */fakeregfile_128x64]
