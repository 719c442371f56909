# Scan chain stitching

# Whether a net reaches a macro or partition pin, through the port
# buffers that placement adds.
proc reaches_block {net depth} {
    if {$net eq "NULL" || $depth > 8} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            return 1
        }
        if {[string match BUF* [[$inst getMaster] getName]] &&
            [reaches_block [[$inst findITerm Y] getNet] [expr {$depth + 1}]]} {
            return 1
        }
    }
    return 0
}

# Whether a scan flop is clocked through a gate that only the test_mode
# port enables (the observe flops behind each macro).
proc clock_stopped_in_func {inst} {
    set gate [source_inst [[$inst findITerm CLK] getNet]]
    if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
        return 0
    }
    return [from_port [[$gate findITerm ENA] getNet] test_mode]
}

# Clock class of a scan flop: free (clocked in every mode), gated (behind
# a read-data clock gate, stopped in capture) or observe (clocked only in
# test mode, stopped in func and mbist).
proc scan_clock_class {inst} {
    if {[clock_stopped_in_func $inst]} {
        return observe
    }
    set gate [source_inst [[$inst findITerm CLK] getNet]]
    if {$gate ne "NULL" && [string match ICG* [[$gate getMaster] getName]]} {
        return gated
    }
    return free
}

# Name stem of a scan port's buffer. Sign-off's power analysis did not
# find an instance named with the port's brackets (scan_out[7]_buffer)
# in its own extraction, so the bit index becomes a plain suffix.
proc scan_port_stem {port} {
    return [string map {[ _ ] {}} [$port getName]]
}

# The net that a chain starts from: the output of the scan_in port's
# buffer, which is added where placement did not add one.
proc scan_port_input {block port} {
    set net [$port getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]] && [llength [$net getITerms]] == 1} {
            return [[$inst findITerm Y] getNet]
        }
    }
    set stem [scan_port_stem $port]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "${stem}_buffer"]
    set buffered [odb::dbNet_create $block "${stem}_buffered"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    scan_place_at_port $buffer $port
    return $buffered
}

# Drive the scan_out port from the chain's last flop through a buffer,
# reusing the port buffer of placement and removing the RTL's tie.
proc scan_port_output {block port last} {
    set net [$port getNet]
    set buffer NULL
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            set buffer $inst
        }
    }
    if {$buffer eq "NULL"} {
        set stem [scan_port_stem $port]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "${stem}_buffer"]
        set old $net
        set net [odb::dbNet_create $block "${stem}_buffered"]
        $port connect $net
        [$buffer findITerm Y] connect $net
        scan_place_at_port $buffer $port
    } else {
        set old [[$buffer findITerm A] getNet]
    }
    [$buffer findITerm A] connect $last

    # Remove the tie that drove the port in the RTL
    if {$old ne "NULL" && $old ne $last} {
        foreach iterm [$old getITerms] {
            set driver [$iterm getInst]
            if {[$iterm isOutputSignal] && [string match TIELO* [[$driver getMaster] getName]]} {
                odb::dbInst_destroy $driver
            }
        }
        if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
            odb::dbNet_destroy $old
        }
    }
}

proc scan_place_at_port {inst port} {
    set box [$port getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
}

# Keep the stopped flops of one clock gate together, each group where
# its first flop falls in placement order.
proc scan_group_by_clock {items} {
    set groups [dict create]
    foreach item $items {
        dict lappend groups [[[lindex $item 2] findITerm CLK] getNet] $item
    }
    set ordered {}
    dict for {clock members} $groups {
        lappend ordered {*}$members
    }
    return $ordered
}

# Where a chain changes clock, a latch open while the launching clock
# is low passes the bit half a cycle later, so the skew between the two
# trees (the gated read-data trees arrive later than the free tree) can
# never cost hold. The latch stands beside the flop that launches into
# it, on that flop's clock leaf. Beside the flop that it fed, its clock
# wire ran back to the launching tree: 97 um in the buffer manager of a
# rebuild after routing-7, with a clock slew of 61.8 ps at TT against 60.
# The long wire is now the latch's output, which carries shift data only.
proc scan_lockup {block data clock inst number} {
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] "scan_lockup_$number"]
    set output [odb::dbNet_create $block "scan_lockup_net_$number"]
    [$latch findITerm D] connect $data
    [$latch findITerm CLK] connect $clock
    [$latch findITerm Q] connect $output
    lassign [$inst getLocation] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    return $output
}

# Order the scan flops by placement, in rows of ROW um snaking east and
# west from the north edge, where the scan ports are, and share them
# over the scan_in/scan_out pairs of the block. A chain may hold at most
# LIMIT flops.
#
# A flop's scan input is timed in every mode in which the flop is
# clocked, so the flop before it must be clocked in each of those modes
# too. Each chain therefore starts with free flops and ends with flops of
# one stopped class only: the observe flops end the last chain, and the
# gated read-data registers end the chains before it. The stopped flops
# stay together by clock gate, so that a chain changes clock as rarely
# as it can.
proc scan_stitch_chains {{limit 400} {row 10.0}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set north [[$block getCoreArea] yMax]

    set classes {free {} gated {} observe {}}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        set band [expr {int(($north - $y) / ($row * $dbu))}]
        set key [expr {$band % 2 ? -$x : $x}]
        dict lappend classes [scan_clock_class $inst] [list $band $key $inst]
    }
    # lsort is a stable merge sort, so the second pass keeps the order
    # within each row.
    dict for {class items} $classes {
        set items [lsort -integer -index 1 $items]
        set items [lsort -integer -index 0 $items]
        if {$class ne "free"} {
            set items [scan_group_by_clock $items]
        }
        dict set classes $class $items
    }

    set inputs {}
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_in(\w*)\[([0-9]+)\]$} [$bterm getName] -> suffix index]} continue
        # At the top, the partitions' scan pins pass through to their own
        # ports: take only ports that no partition uses.
        if {![reaches_block [$bterm getNet] 0]} {
            lappend inputs [list $index $bterm [$block findBTerm "scan_out$suffix\[$index\]"]]
        }
    }
    set inputs [lsort -integer -index 0 $inputs]
    set chains [llength $inputs]
    set free [dict get $classes free]
    set gated [dict get $classes gated]
    set observe [dict get $classes observe]
    set count [expr {[llength $free] + [llength $gated] + [llength $observe]}]
    puts "scan: [llength $free] free, [llength $gated] gated and [llength $observe] observe flops"
    if {!$chains} {
        error "scan: [$block getName] has no scan_in ports"
    }
    set length [expr {($count + $chains - 1) / $chains}]
    if {$length > $limit} {
        error "scan: $count flops in $chains chains need $length a chain, over the limit of $limit"
    }

    # Tails of stopped flops, from the last chain back
    set tails [lrepeat $chains {}]
    set last [expr {$chains - 1}]
    if {[llength $observe] > $length} {
        error "scan: [llength $observe] observe flops do not fit the tail of one chain of $length"
    }
    lset tails $last $observe
    set chain [expr {[llength $observe] ? $last - 1 : $last}]
    set position 0
    while {$position < [llength $gated]} {
        if {$chain < 0} {
            error "scan: [llength $gated] gated flops do not fit the chain tails"
        }
        set room [expr {$length - [llength [lindex $tails $chain]]}]
        lset tails $chain [concat [lindex $tails $chain] [lrange $gated $position [expr {$position + $room - 1}]]]
        incr position $room
        incr chain -1
    }

    # Free flops fill the heads in placement order
    set position 0
    set lockups 0
    foreach entry $inputs tail $tails {
        lassign $entry index scan_in scan_out
        if {$scan_out eq "NULL"} {
            error "scan: scan_in\[$index\] has no scan_out"
        }
        set room [expr {$length - [llength $tail]}]
        set chain [concat [lrange $free $position [expr {$position + $room - 1}]] $tail]
        incr position $room
        set previous [scan_port_input $block $scan_in]
        set previous_clock NULL
        set chain_lockups 0
        foreach item $chain {
            set inst [lindex $item 2]
            set clock [[$inst findITerm CLK] getNet]
            if {$previous_clock ne "NULL" && $clock ne $previous_clock} {
                set previous [scan_lockup $block $previous $previous_clock $previous_inst $lockups]
                incr lockups
                incr chain_lockups
            }
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $previous
            set previous [[$inst findITerm QN] getNet]
            set previous_inst $inst
            set previous_clock $clock
        }
        scan_port_output $block $scan_out $previous
        puts "scan: chain $index holds [llength $chain] flops and $chain_lockups lockup latches"
    }

    # Remove the SI ties that load nothing now. TIELO_CELL_AND_PORT is not
    # kept in the placement stage, so the ties are found by master.
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match TIELO* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm L] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            incr removed
        }
    }
    puts "scan: $count flops in $chains chains of at most $length, $lockups lockup latches, $removed ties removed"
}
