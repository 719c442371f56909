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
