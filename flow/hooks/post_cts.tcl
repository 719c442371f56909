# Macro clock pins, port budgets and repair after the tree

set block [ord::get_db_block]

# Hang each macro clock pin on the leaf net of the nearest register
# that is not behind a clock gate
foreach entry $::macro_clock_pins {
    lassign $entry name pin net_name
    set inst [$block findInst $name]
    set best ""
    set best_distance 1e30
    lassign [$inst getLocation] mx my
    set root [$block findNet $net_name]
    set leaf_net $root
    foreach other [$block getInsts] {
        if {![string match SDFH* [[$other getMaster] getName]]} continue
        set clock_net [[$other findITerm CLK] getNet]
        set driver [$clock_net getFirstOutput]
        if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} continue
        lassign [$other getLocation] x y
        set distance [expr {abs($x - $mx) + abs($y - $my)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $other
        }
    }
    if {$best ne ""} {
        set leaf_net [[$best findITerm CLK] getNet]
    }
    [$inst findITerm $pin] connect $leaf_net
}

# Keep the clock gates and the clock mux out of timing repair
foreach name $::clock_cells_kept {
    [$block findInst $name] setDoNotTouch 1
}

# Port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
