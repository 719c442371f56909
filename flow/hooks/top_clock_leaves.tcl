# Clock leaves of the top's register tree

# The tree builder's clustering can hang a few distant registers on a
# leaf. In run routing-11 three enqueue front-end registers at x = 66 um
# sat on a leaf buffer at x = 143 um, and their clock pins saw 76.6 ps of
# slew at TT against 60 ps, while every other leaf reached at most 22 um.
# Each register farther than leaf_reach from its leaf buffer therefore
# moves to the nearest leaf buffer of the same tree.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaf_reach 30.0

proc leaf_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc manhattan {inst_a inst_b} {
    lassign [$inst_a getLocation] xa ya
    lassign [$inst_b getLocation] xb yb
    return [expr {abs($xa - $xb) + abs($ya - $yb)}]
}

# Group the tree builder's leaf nets by the root that they hang from
set trees [dict create]
foreach net [$block getNets] {
    if {![regexp {^clknet_leaf_\d+_(.+)$} [$net getName] -> root]} continue
    set driver [leaf_driver $net]
    if {$driver eq "NULL"} {
        error "clock leaves: [$net getName] has no driver"
    }
    dict lappend trees $root [list $net $driver]
}
if {![dict size $trees]} {
    error "clock leaves: no leaf net of the tree builder found"
}

# Move each distant register to the nearest leaf of its tree
set moved 0
dict for {root leaves} $trees {
    set longest 0.0
    foreach leaf $leaves {
        lassign $leaf net driver
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isSequential]} continue
            set sink [$iterm getInst]
            set reach [expr {[manhattan $sink $driver] / double($dbu)}]
            if {$reach <= $leaf_reach} {
                set longest [expr {max($longest, $reach)}]
                continue
            }
            set nearest ""
            set nearest_reach $reach
            foreach other $leaves {
                set other_reach [expr {[manhattan $sink [lindex $other 1]] / double($dbu)}]
                if {$other_reach < $nearest_reach} {
                    set nearest $other
                    set nearest_reach $other_reach
                }
            }
            if {$nearest eq "" || $nearest_reach > $leaf_reach} {
                puts [format "clock leaves: %s stays on %s, %.1f um away, with no leaf within %.1f um" \
                    [$sink getName] [$net getName] $reach $leaf_reach]
                set longest [expr {max($longest, $reach)}]
                continue
            }
            $iterm disconnect
            $iterm connect [lindex $nearest 0]
            incr moved
            set longest [expr {max($longest, $nearest_reach)}]
            puts [format "clock leaves: %s from %s (%.1f um) to %s (%.1f um)" [$sink getName] [$net getName] \
                $reach [[lindex $nearest 0] getName] $nearest_reach]
        }
    }
    puts [format "clock leaves: %s, %d leaves, farthest register %.1f um from its leaf buffer" \
        $root [llength $leaves] $longest]
}
puts "clock leaves: $moved registers moved"
