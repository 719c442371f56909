# Partition timing view at one corner

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set corner $::env(CORNERS)
set level $::env(DESIGN_NAME)
set view $::env(RESULTS_DIR)/${level}_$corner.lib

# Write the model; its arcs leave the source latency out
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $view
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$level.lef
}

# Measure the derates that the model leaves out. write_timing_model
# ignores every timing derate, while flat timing applies them to the
# partition's data paths and clock tree, so the view read each input
# pin's setup up to 52 ps and its hold up to 30 ps better than flat
# timing (routing-13, tm_qsched at SS). Each input is launched by an
# ideal clock edge here, so the figure is the partition's own share.
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk test_mode scan_en}} {
        lappend inputs $port
    }
}
set_input_delay 0.0 -clock [get_clocks clk] $inputs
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

# Write each input's setup and hold penalty, in ps
set penalties $::env(RESULTS_DIR)/${level}_${corner}_derates.txt
set handle [open $penalties w]
set counted 0
foreach port $inputs {
    set name [get_full_name $port]
    lassign [dict get $derated $name] setup_derated hold_derated
    set setup_plain [get_property $port slack_max]
    set hold_plain [get_property $port slack_min]
    set setup 0.0
    set hold 0.0
    if {[string is double -strict $setup_derated] && abs($setup_derated) < 1e6} {
        set setup [expr {max(0.0, $setup_plain - $setup_derated)}]
    }
    if {[string is double -strict $hold_derated] && abs($hold_derated) < 1e6} {
        set hold [expr {max(0.0, $hold_plain - $hold_derated)}]
    }
    puts $handle [format "%s %.2f %.2f" $name $setup $hold]
    incr counted
}
close $handle
puts "write_view: $view, derate penalties of $counted inputs in $penalties"

# Add the penalties and the budget's limits to the view
if {[catch {exec tclsh $::env(REPO)/scripts/flow/view_limits.tcl $level $view $penalties} message]} {
    puts $message
    error "write_view: limits not written into $view"
}
puts $message
