# Derates and early arrivals that a timing model leaves out

# write_timing_model ignores every timing derate, while flat timing
# applies them to the level's data paths and clock tree, so a view read
# each input pin's setup up to 52 ps and its hold up to 30 ps better than
# flat timing (routing-13, tm_qsched at SS). For each input, the setup and
# hold slack of its paths is measured with the derates and without them,
# each launched by an ideal clock edge, so that the difference is the
# level's own share. It is measured at each transition of the view's
# check tables, or at the session's own input drive when none is given.
# The file holds one line a port and transition: name, transition in ps
# (or "-"), setup and hold penalty in ps. Call it after the models are
# written, since it changes the input delays and transitions, and it
# leaves the derates off.
proc view_derates {path {transitions {}}} {
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni {clk scan_clk test_mode scan_en}} {
            lappend inputs $port
        }
    }
    if {![llength $inputs]} {
        error "view derates: no data inputs"
    }
    set points [expr {[llength $transitions] ? $transitions : {-}}]
    set clock [lindex [all_clocks] 0]
    set_input_delay 0.0 -clock $clock $inputs

    # Slack with the derates, then without
    set slacks [dict create]
    foreach state {derated plain} {
        if {$state eq "plain"} {
            set_timing_derate -early 1.0
            set_timing_derate -late 1.0
            foreach master {fakeregfile_64x64 fakeregfile_128x64} {
                set cells [get_lib_cells -quiet */$master]
                if {[llength $cells]} {
                    set_timing_derate -cell_delay -early 1.0 $cells
                    set_timing_derate -cell_delay -late 1.0 $cells
                }
            }
        }
        foreach point $points {
            if {$point ne "-"} {
                set_input_transition $point $inputs
            }
            foreach port $inputs {
                dict set slacks $state $point [get_full_name $port] \
                    [list [get_property $port slack_max] [get_property $port slack_min]]
            }
        }
    }

    # Write each input's penalties, none where a port has no path
    set handle [open $path w]
    foreach point $points {
        foreach port $inputs {
            set name [get_full_name $port]
            lassign [dict get $slacks derated $point $name] setup_derated hold_derated
            lassign [dict get $slacks plain $point $name] setup_plain hold_plain
            set setup 0.0
            set hold 0.0
            if {[string is double -strict $setup_derated] && abs($setup_derated) < 1e6} {
                set setup [expr {max(0.0, $setup_plain - $setup_derated)}]
            }
            if {[string is double -strict $hold_derated] && abs($hold_derated) < 1e6} {
                set hold [expr {max(0.0, $hold_plain - $hold_derated)}]
            }
            puts $handle [format "%s %s %.2f %.2f" $name $point $setup $hold]
        }
    }
    close $handle
}

# The model writer gives each output a single arc from the clock, with
# the latest arrival, and a timer takes that arc for hold as well: on
# routing-15 the views read output hold a median 19 ps and up to 32 ps
# better than flat timing (SS, clock pin at 26 ps). For each output, the
# earliest and latest arrival of its paths from the clock edge are
# measured as the model writer times them, without derates and without
# the outputs' loads. The file holds one line an output: name, early and
# late arrival of the rise, then of the fall, in ps. Call it after
# view_derates, which leaves the derates off; it removes the outputs'
# loads.
proc view_output_arrivals {path} {
    set_load 0.0 [all_outputs]
    set handle [open $path w]
    set count 0
    foreach port [all_outputs] {
        set row [list [get_full_name $port]]
        foreach edge {rise fall} {
            foreach side {min max} {
                set ends [find_timing_paths -${edge}_to $port -path_delay $side -unconstrained -group_path_count 1]
                if {![llength $ends]} break
                lappend row [format %.3f [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]]
            }
        }
        if {[llength $row] == 5} {
            puts $handle [join $row " "]
            incr count
        }
    }
    close $handle
    if {!$count} {
        error "view output arrivals: no output has a path from the clock"
    }
    return $count
}
