# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

set block [ord::get_db_block]

# Read the SPEF for each corner: read once, the fast corner's hold is off
proc eco_read_spef {path} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $path
    }
}

proc eco_report {when} {
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    puts [format "eco: %s, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $when \
        [expr {min($setup, 0)}] [sta::total_negative_slack -max] [expr {min($hold, 0)}]]
    return [expr {$setup < 0 || $hold < 0}]
}

# Port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco_before.spef
eco_read_spef $::env(RESULTS_DIR)/5_eco_before.spef
if {![eco_report before]} {
    puts "eco: nothing to repair"
    write_db $::env(RESULTS_DIR)/5_route.odb
    exit
}

# Note every instance as routed, to find what the repair changes
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair on the extracted parasitics, with the routed nets' guides
# rebuilt so that the resizer can estimate the nets it changes.
remove_fillers
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_start.rpt
global_route -start_incremental
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}

# Setup by sizing and threshold swaps only: on the routed database the
# resizer's new buffer trees need global routes that it cannot rebuild
# (RSZ-0074).
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Legalize only the new and resized cells
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Unroute every net whose pins were added, resized or moved
set changed [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] old_master old_location
        if {$old_master eq $master && $old_location eq [$inst getLocation]} continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set changed [$net getName] $net
    }
}
foreach net [dict values $changed] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        incr added
    }
}
puts "eco: [dict size $changed] nets unrouted, $added instances added"

# Route the changed nets
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Timing after the ECO, on extracted parasitics
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco_after.spef
eco_read_spef $::env(RESULTS_DIR)/5_eco_after.spef
eco_report after

write_db $::env(RESULTS_DIR)/5_route.odb
