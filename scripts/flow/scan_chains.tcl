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

# Order the scan flops by placement, in rows of ROW um snaking east and
# west, and share them over the scan_in/scan_out pairs of the block. A
# chain may hold at most LIMIT flops.
proc scan_stitch_chains {{limit 400} {row 10.0}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        set band [expr {int($y / ($row * $dbu))}]
        set key [expr {$band % 2 ? -$x : $x}]
        lappend flops [list $band $key $inst]
    }
    # lsort is a stable merge sort, so the second pass keeps the order
    # within each row.
    set flops [lsort -integer -index 1 $flops]
    set flops [lsort -integer -index 0 $flops]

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
    set count [llength $flops]
    if {!$chains} {
        error "scan: [$block getName] has no scan_in ports"
    }
    set length [expr {($count + $chains - 1) / $chains}]
    if {$length > $limit} {
        error "scan: $count flops in $chains chains need $length a chain, over the limit of $limit"
    }

    set position 0
    foreach entry $inputs {
        lassign $entry index scan_in scan_out
        if {$scan_out eq "NULL"} {
            error "scan: scan_in\[$index\] has no scan_out"
        }
        set chain [lrange $flops $position [expr {$position + $length - 1}]]
        incr position $length

        # A chain must not end on an observe flop: its clock is stopped in
        # func, so the scan_out port would have no arrival there and the
        # partition's timing model no arc to it.
        set last [expr {[llength $chain] - 1}]
        for {set k $last} {$k >= 0} {incr k -1} {
            if {![clock_stopped_in_func [lindex $chain $k 2]]} break
        }
        if {$k >= 0 && $k < $last} {
            set keep [lindex $chain $k]
            set chain [lreplace $chain $k $k]
            lappend chain $keep
        }
        set previous [$scan_in getNet]
        foreach item $chain {
            set si [[lindex $item 2] findITerm SI]
            $si disconnect
            $si connect $previous
            set previous [[[lindex $item 2] findITerm QN] getNet]
        }

        # Move the scan_out port onto the last flop's output
        set old [$scan_out getNet]
        $scan_out connect $previous
        if {$old ne "NULL" && $old ne $previous} {
            foreach iterm [$old getITerms] {
                set driver [$iterm getInst]
                if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [string match TIELO* [[$driver getMaster] getName]]} {
                    odb::dbInst_destroy $driver
                }
            }
            if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
                odb::dbNet_destroy $old
            }
        }
        puts "scan: chain $index holds [llength $chain] flops"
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
    puts "scan: $count flops in $chains chains of at most $length, $removed ties removed"
}
