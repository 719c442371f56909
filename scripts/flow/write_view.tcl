# Partition timing view at one corner

source $::env(SCRIPTS_DIR)/load.tcl
set corner $::env(CORNERS)
set level $::env(DESIGN_NAME)
set view $::env(RESULTS_DIR)/${level}_$corner.lib

# Drop the data inputs' driving cells from the final SDC, since a
# driving cell would take precedence over the budget's transition
proc view_sdc {source target} {
    set handle [open $source]
    set lines [split [read $handle] "\n"]
    close $handle
    set kept {}
    set dropped 0
    foreach line $lines {
        if {[regexp {^set_driving_cell\s} $line] && ![regexp {get_ports \{?(test_mode|scan_en)\}?\]} $line]} {
            incr dropped
            continue
        }
        lappend kept $line
    }
    set handle [open $target w]
    puts $handle [join $kept "\n"]
    close $handle
    return $dropped
}
set dropped [view_sdc $::env(RESULTS_DIR)/6_final.sdc $::env(RESULTS_DIR)/6_final_view.sdc]
load_design 6_final.odb 6_final_view.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# Time the inputs at the budget's transitions
set constraint_root $::env(REPO)
source $::env(REPO)/constraints/common.tcl
partition_transitions $level
puts "write_view: $dropped driving cells dropped, inputs at the budget's transitions"

# Write the model; its arcs leave the source latency out
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $view
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$level.lef
}

# Measure the derates that the model leaves out
source $::env(REPO)/scripts/flow/view_derates.tcl
set penalties $::env(RESULTS_DIR)/${level}_${corner}_derates.txt
view_derates $penalties
puts "write_view: $view, derate penalties in $penalties"

# Add the penalties and the budget's limits to the view
if {[catch {exec tclsh $::env(REPO)/scripts/flow/view_limits.tcl $level $view $penalties} message]} {
    puts $message
    error "write_view: limits not written into $view"
}
puts $message
