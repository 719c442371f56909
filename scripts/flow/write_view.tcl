# Partition timing view at one corner

source $::env(SCRIPTS_DIR)/load.tcl
set corner $::env(CORNERS)
set level $::env(DESIGN_NAME)
set view $::env(RESULTS_DIR)/${level}_$corner.lib
set started [clock seconds]

proc elapsed {} {
    return "[expr {[clock seconds] - $::started}] s"
}

# Drop the data inputs' driving cells from the final SDC, since a
# driving cell would take precedence over the input transitions below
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
set constraint_root $::env(REPO)
source $::env(REPO)/constraints/common.tcl
puts "write_view: $level at $corner loaded, $dropped driving cells dropped ([elapsed])"

# Clock pin at the transition that the top's tree delivers
lassign [budget_clock_transition $corner] early late
set_input_transition -min $early [get_ports clk]
set_input_transition -max $late [get_ports clk]
puts "write_view: clk at $early ps early and $late ps late"

# One model at each transition of the check tables; its arcs leave the
# source latency out
set_clock_latency -source 0 [all_clocks]
set models {}
foreach transition $budget_view_transitions {
    set model $::env(RESULTS_DIR)/${level}_${corner}_[format %g $transition]ps.lib
    set_input_transition $transition [data_ports input]
    write_timing_model -scene $corner $model
    lappend models [format %g $transition]=$model
    puts "write_view: model with the inputs at $transition ps ([elapsed])"
}
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$level.lef
}

# Measure what the models leave out
source $::env(REPO)/scripts/flow/view_derates.tcl
set penalties $::env(RESULTS_DIR)/${level}_${corner}_derates.txt
view_derates $penalties $budget_view_transitions
puts "write_view: derate penalties in $penalties ([elapsed])"
set arrivals $::env(RESULTS_DIR)/${level}_${corner}_arrivals.txt
set count [view_output_arrivals $arrivals]
puts "write_view: early and late arrivals of $count outputs in $arrivals ([elapsed])"

# Assemble the view with the penalties and the budget's limits
if {[catch {exec tclsh $::env(REPO)/scripts/flow/view_limits.tcl $level $view $penalties $arrivals {*}$models} message]} {
    puts $message
    error "write_view: $view not written"
}
puts $message
puts "write_view: $view written ([elapsed])"
