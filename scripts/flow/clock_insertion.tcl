# Clock insertion delay of a routed partition, for the top's balance

# The timing view gives the top a minimum and a maximum tree latency
# from the abstract, which missed the registers' own spread: in
# routing-9 tm_qsched's view gave 197.7 and 239.7 ps, and the flat slice
# clocked its registers from 210 to 247 ps after the pin. The top's
# clock balance reads these figures instead, taken with the level's own
# constraints at the slow corner as the top measures itself.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set out $::env(INSERTION_FILE)

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
read_spef $::env(RESULTS_DIR)/6_final.spef

# Register and register-file clock pins. Scan lockup latches are
# test-only, and observation flops have no clock in func.
set arrivals {}
foreach pin [all_registers -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match DHL* $master] || [string match DLL* $master]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
    lappend arrivals $arrival
}
if {![llength $arrivals]} {
    puts "clock_insertion: FAIL no register has a clock arrival"
    exit 1
}
set port [get_property [[sta::top_instance] find_pin clk] arrival_max_rise]
set sorted [lsort -real $arrivals]
set total 0.0
foreach arrival $arrivals {
    set total [expr {$total + $arrival}]
}
set low [expr {[lindex $sorted 0] - $port}]
set high [expr {[lindex $sorted end] - $port}]
set mean [expr {$total / [llength $arrivals] - $port}]

# Write min, max and mean in ps, one line
set handle [open $out w]
puts $handle [format "%.1f %.1f %.1f" $low $high $mean]
close $handle
puts [format "clock_insertion: %d clock pins, insertion min %.1f max %.1f mean %.1f ps, written to %s" \
    [llength $arrivals] $low $high $mean $out]
