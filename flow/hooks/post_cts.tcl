# Macro clock pins, port budgets and repair after the tree

set block [ord::get_db_block]

source $::env(REPO)/scripts/flow/flow_checks.tcl

# Macro clock pins held off the tree, by instance
proc macro_clock_pins_by_inst {entries} {
    set found [dict create]
    foreach entry $entries {
        lassign $entry name pin
        dict lappend found $name $pin
    }
    return $found
}

# Whether a clock net reaches the clock port through buffers alone, so
# that no clock gate stands between the port and its sinks.
proc clock_net_ungated {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 0
}

# Leaf nets of the register tree that no clock gate drives
set ungated_leaves [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    set name [$clock_net getName]
    if {![dict exists $ungated_leaves $name]} {
        dict set ungated_leaves $name [clock_net_ungated $clock_net]
    }
}

# Give each register file a clock buffer of its own, driven like the
# leaf buffer of its nearest ungated register. The two clock pins load
# 50 fF, several times a leaf net's flops, so they would slow that leaf.
# A leaf behind the read-data clock gate would stop the macro clock with
# the gate.
set macro_buffers 0
foreach {name pins} [macro_clock_pins_by_inst $::macro_clock_pins] {
    set inst [$block findInst $name]
    set best ""
    set best_distance 1e30
    lassign [$inst getLocation] mx my
    foreach other [$block getInsts] {
        if {![string match SDFH* [[$other getMaster] getName]]} continue
        set clock_net [[$other findITerm CLK] getNet]
        if {![dict get $ungated_leaves [$clock_net getName]]} continue
        lassign [$other getLocation] x y
        set distance [expr {abs($x - $mx) + abs($y - $my)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $other
        }
    }
    if {$best eq ""} {
        error "cts: no ungated register clock for $name"
    }
    set leaf_net [[$best findITerm CLK] getNet]
    set leaf_driver [[$leaf_net getFirstOutput] getInst]
    set buffer [odb::dbInst_create $block [$leaf_driver getMaster] "clkbuf_macro_$macro_buffers"]
    set net [odb::dbNet_create $block "clknet_macro_$macro_buffers"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf_driver findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
        [$inst findITerm $pin] connect $net
    }
    set box [[$inst findITerm [lindex $pins 0]] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    puts "cts: $name clocked by [$buffer getName] beside [$leaf_driver getName]"
    incr macro_buffers
}
connect_supplies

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
