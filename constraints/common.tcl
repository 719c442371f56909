# Constraint helpers for every level

source /opt/signoff/sdc.tcl
source $constraint_root/flow/budgets.tcl

set constraint_period_func 1066.667
set constraint_period_test 10000.0

# Mode from SIGNOFF_MODE, func by default. The flow runs in mode flow,
# which is func with the test controls left free.
proc constraint_mode {} {
    if {[info exists ::SIGNOFF_MODE]} {
        set mode $::SIGNOFF_MODE
    } elseif {[info exists ::env(SIGNOFF_MODE)]} {
        set mode $::env(SIGNOFF_MODE)
    } else {
        set mode func
    }
    if {$mode ni {func shift capture mbist flow}} {
        error "SDC: unknown mode $mode"
    }
    return $mode
}

# Ports matching each pattern; a pattern that matches nothing is an error.
proc ports_of {patterns} {
    set found {}
    foreach pattern $patterns {
        set ports [get_ports -quiet $pattern]
        if {![llength $ports]} {
            error "SDC: no port matches $pattern"
        }
        lappend found {*}$ports
    }
    return $found
}

# Library cells matching each pattern, with the same check.
proc lib_cells_of {patterns} {
    set found {}
    foreach pattern $patterns {
        set cells [get_lib_cells -quiet $pattern]
        if {![llength $cells]} {
            error "SDC: no library cell matches $pattern"
        }
        lappend found {*}$cells
    }
    return $found
}

# Data ports without the clock and the static test controls.
proc data_ports {direction} {
    set found {}
    if {$direction eq "input"} {
        set candidates [all_inputs]
    } else {
        set candidates [all_outputs]
    }
    foreach port $candidates {
        set name [get_full_name $port]
        if {$name in {clk scan_clk test_mode scan_en}} continue
        lappend found $port
    }
    return $found
}

# Partition port delays from the budget file, grouped by share.
proc partition_port_budgets {level clock period} {
    set outside [at_mean_arrival $clock]
    foreach direction {input output} {
        set groups {}
        foreach port [data_ports $direction] {
            dict lappend groups [budget_share $level $direction [get_full_name $port]] $port
        }
        dict for {share ports} $groups {
            set delay [format %.1f [expr {$share * $period}]]
            set_${direction}_delay {*}$outside -max $delay $ports
            set_${direction}_delay {*}$outside -min 0.0 $ports
        }
    }
}

# Partition output loads from the budget file, grouped by value.
proc partition_loads {level} {
    set groups {}
    foreach port [data_ports output] {
        dict lappend groups [budget_electrical $level output [get_full_name $port]] $port
    }
    dict for {load ports} $groups {
        set_load $load $ports
    }
}

# OCV derates on cells and nets, early and late.
proc ocv_derates {} {
    set_timing_derate -early -cell_delay 0.95
    set_timing_derate -early -net_delay 0.95
    set_timing_derate -late -cell_delay 1.05
    set_timing_derate -late -net_delay 1.05
}

# Split a port list by direction.
proc all_inputs_of {ports} {
    set found {}
    foreach port $ports {
        if {[get_property $port direction] eq "input"} {
            lappend found $port
        }
    }
    return $found
}

proc all_outputs_of {ports} {
    set found {}
    foreach port $ports {
        if {[get_property $port direction] eq "output"} {
            lappend found $port
        }
    }
    return $found
}
