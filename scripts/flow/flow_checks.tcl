# Flow checks that stop a run

# Fail on any unconstrained endpoint, unclocked register, missing port
# delay, combinational loop or clock problem that check_setup finds.
#
# One kind of unconstrained endpoint is expected and traced here rather
# than waived by name: the observe flops behind each macro are clocked
# through a gate enabled by test_mode, which func and mbist hold at 0, so
# the scan input that follows each of them in a chain has no arrival in
# those modes. Every other unconstrained endpoint fails the run.
proc flow_check_constraints {stage} {
    puts "check: constraints after $stage"
    set failed 0
    set errors [sta::check_timing_cmd 1 1 1 1 0 1 1]
    foreach error $errors {
        puts "check: [lindex $error 0]"
        foreach object [lrange $error 1 10] {
            puts "check:   $object"
        }
        incr failed
    }
    set traced 0
    foreach error [sta::check_timing_cmd 0 0 0 0 1 0 0] {
        foreach object [lrange $error 1 end] {
            if {[behind_stopped_observe $object]} {
                incr traced
            } else {
                puts "check: unconstrained endpoint $object"
                incr failed
            }
        }
    }
    if {$failed} {
        error "check: constraints are not clean after $stage"
    }
    puts "check: constraints clean ($traced scan inputs behind observe flops stopped by test_mode)"
}

# Whether PIN is a scan input or scan output fed by a flop whose clock
# gate is enabled only by the test_mode port.
proc behind_stopped_observe {pin} {
    set block [ord::get_db_block]
    if {[regexp {^(.*)/SI$} $pin -> name]} {
        # The timer reports bus indices bare, the database keeps them escaped
        set inst [$block findInst [string map {\[ \\[ \] \\]} $name]]
        if {$inst eq "NULL"} {
            return 0
        }
        set net [[$inst findITerm SI] getNet]
    } else {
        set bterm [$block findBTerm $pin]
        if {$bterm eq "NULL" || ![string match scan_out* $pin]} {
            return 0
        }
        set net [$bterm getNet]
    }
    set driver [source_inst $net]
    if {$driver eq "NULL" || ![string match SDFH* [[$driver getMaster] getName]]} {
        return 0
    }
    set gate [source_inst [[$driver findITerm CLK] getNet]]
    if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
        return 0
    }
    return [from_port [[$gate findITerm ENA] getNet] test_mode]
}

# Driving instance of a net, looking through buffers and inverters.
proc source_inst {net} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}

# Whether a net comes from the named port, through buffers only.
proc from_port {net port} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return 1
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

# Fail on a macro that lies outside the core, off the manufacturing
# grid, overlaps another, or is not fixed.
proc flow_check_macros {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set grid [$tech getManufacturingGrid]
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set errors 0
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            puts "check: macro $name is [$inst getPlacementStatus], not fixed"
            incr errors
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "check: macro $name lies outside the core"
            incr errors
        }
        lassign [$inst getLocation] x y
        if {$grid > 0 && ($x % $grid || $y % $grid)} {
            puts "check: macro $name is off the manufacturing grid"
            incr errors
        }
    }
    set count [llength $macros]
    for {set i 0} {$i < $count} {incr i} {
        set a [[lindex $macros $i] getBBox]
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            set b [[lindex $macros $j] getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
                [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                puts "check: macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
                incr errors
            }
        }
    }
    if {$errors} {
        error "check: $errors illegal macro placements"
    }
    puts "check: $count macros legal"
}

# Fail on a supply pin of any instance that is on no supply net, and on
# a supply net without grid wires. check_power_grid would trace the grid
# too, but it ran for minutes and grew past 8 GB on a small partition.
proc flow_check_supplies {} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                if {$open < 10} {
                    puts "check: [$inst getName]/[[$iterm getMTerm] getName] is on no $type net"
                }
                incr open
            }
        }
    }
    if {$open} {
        error "check: $open supply pins unconnected"
    }
    # Every supply net must carry grid wires
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        if {![llength [$net getSWires]]} {
            error "check: supply net [$net getName] has no grid"
        }
    }
    puts "check: supplies connected"
}

# global_connect skips cells marked dont_touch (ODB-0383), which leaves
# the clock gates and clock mux unpowered: release them around it.
proc connect_supplies {} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isDoNotTouch]} {
            lappend held $inst
            $inst setDoNotTouch 0
        }
    }
    global_connect
    foreach inst $held {
        $inst setDoNotTouch 1
    }
}
