# Derates that a timing model leaves out

# write_timing_model ignores every timing derate, while flat timing
# applies them to the level's data paths and clock tree, so a view read
# each input pin's setup up to 52 ps and its hold up to 30 ps better than
# flat timing (routing-13, tm_qsched at SS). For each input, the setup and
# hold slack of its paths is measured with the derates and without them,
# each launched by an ideal clock edge, so that the difference is the
# level's own share. The file holds one line a port: name, setup and hold
# penalty in ps. Call it after the model is written, since it changes
# the input delays and the derates.
proc view_derates {path} {
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni {clk scan_clk test_mode scan_en}} {
            lappend inputs $port
        }
    }
    set clock [lindex [all_clocks] 0]
    set_input_delay 0.0 -clock $clock $inputs
    set derated [dict create]
    foreach port $inputs {
        dict set derated [get_full_name $port] [list [get_property $port slack_max] [get_property $port slack_min]]
    }
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    foreach master {fakeregfile_64x64 fakeregfile_128x64} {
        set cells [get_lib_cells -quiet */$master]
        if {[llength $cells]} {
            set_timing_derate -cell_delay -early 1.0 $cells
            set_timing_derate -cell_delay -late 1.0 $cells
        }
    }

    # Write each input's penalties, none where a port has no path
    set handle [open $path w]
    foreach port $inputs {
        set name [get_full_name $port]
        lassign [dict get $derated $name] setup_derated hold_derated
        set setup 0.0
        set hold 0.0
        if {[string is double -strict $setup_derated] && abs($setup_derated) < 1e6} {
            set setup [expr {max(0.0, [get_property $port slack_max] - $setup_derated)}]
        }
        if {[string is double -strict $hold_derated] && abs($hold_derated) < 1e6} {
            set hold [expr {max(0.0, [get_property $port slack_min] - $hold_derated)}]
        }
        puts $handle [format "%s %.2f %.2f" $name $setup $hold]
    }
    close $handle
    if {![llength $inputs]} {
        error "view derates: no data inputs"
    }
}
