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

# Extract the routed wires in a session of its own: extraction drops the
# router's patches from the database, which sign-off then finds missing
# from the GDS.
if {$::env(ECO_STEP) eq "extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/5_eco.spef
    exit
}
eco_read_spef $::env(RESULTS_DIR)/5_eco.spef

# Port budgets count from the built tree. The constraints follow the
# parasitics, as in sign-off, so that the reference register of the port
# budgets is chosen on the routed tree.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
if {![eco_report before]} {
    puts "eco: nothing to repair"
    write_db $::env(RESULTS_DIR)/5_route.odb
    exit
}

# Note every instance as routed, to find what the repair changes
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [[$inst getMaster] getWidth]]
}

# Repair setup by swapping the cells of each failing path to their SLVT
# twins, which have the same layout but for the implant, so that no wire
# moves. repair_timing crashed on this database (signal 11), and its
# moves that change placement needed the changed nets routed again; the
# router, given fresh guides beside the old wires, reported 836,161
# violations and went on rerouting the whole block. Hold is repaired
# before routing, with a 15 ps margin.
proc slvt_twin {inst} {
    set master [$inst getMaster]
    if {![regsub {_ASAP7_75t_(L|R)$} [$master getName] {_ASAP7_75t_SL} twin]} {
        return NULL
    }
    set twin_master [[ord::get_db] findMaster $twin]
    if {$twin_master eq "NULL" || [$twin_master getWidth] != [$master getWidth]} {
        return NULL
    }
    return $twin_master
}

# A path's pins start at the launching clock. Its tree keeps its cells:
# in routing-8 the swaps took 29 of the top's 90 clock cells to SLVT,
# the root mux and its delay buffers among them, and the top's registers
# came out about 85 ps before the partitions' (12 cells in the buffer
# manager, 23 in the scheduler).
proc eco_drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# Swap down to 10 ps of slack, not to zero: in routing-4 the scheduler
# read +3.1 ps here and -4.4 ps in sign-off, which takes its port
# budgets from the tree and its own extraction
set swap_margin 10.0
set swapped 0
for {set round 0} {$round < 100} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 100 -slack_max $swap_margin]
    if {![llength $ends]} break
    set round_swaps 0
    foreach path_end $ends {
        # Map each pin through the database, because a timer name of a
        # register on a bus keeps no escapes and findInst misses it.
        foreach pin [[$path_end path] pins] {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL"} continue
            set inst [$iterm getInst]
            if {[$inst isDoNotTouch] || [eco_drives_clock $inst]} continue
            set twin [slvt_twin $inst]
            if {$twin eq "NULL"} continue
            $inst swapMaster $twin
            incr round_swaps
        }
    }
    incr swapped $round_swaps
    if {!$round_swaps} break
}

# Count what changed
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        error "eco: $name was added, which would need routing"
    }
    lassign [dict get $before $name] old_master old_location old_width
    if {$old_location ne [$inst getLocation] || $old_width != [[$inst getMaster] getWidth]} {
        error "eco: $name moved or changed width, which would need routing"
    }
    if {$old_master ne [[$inst getMaster] getName]} {
        incr resized
    }
}
puts "eco: $resized cells swapped to SLVT in $round rounds"

# Supplies of the swapped cells
global_connect

write_db $::env(RESULTS_DIR)/5_route.odb

# Timing after the swaps, on the same wires
eco_report after
