# Pin placement helpers

# Name of a port bit split into base and index, for ordering.
proc pin_sort_key {name} {
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
        return [list $base $index]
    }
    return [list $name -1]
}

proc pin_compare {a b} {
    lassign [pin_sort_key $a] base_a index_a
    lassign [pin_sort_key $b] base_b index_b
    set order [string compare $base_a $base_b]
    if {$order != 0} {
        return $order
    }
    return [expr {$index_a - $index_b}]
}

# Track pitch and offset of a layer in the direction along an edge.
proc pin_track {layer edge} {
    set block [ord::get_db_block]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [$block findTrackGrid $tech_layer]
    if {$edge in {south north}} {
        set origins [$grid getGridX]
    } else {
        set origins [$grid getGridY]
    }
    set dbu [$block getDbUnitsPerMicron]
    set first [expr {[lindex $origins 0] / double($dbu)}]
    set pitch [expr {([lindex $origins 1] - [lindex $origins 0]) / double($dbu)}]
    return [list $first $pitch]
}

# Place every port of the block by the order table; fail on a port that
# no line names and on a pattern that names no port.
proc place_level_pins {order} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set x0 [expr {[$die xMin] / double($dbu)}]
    set y0 [expr {[$die yMin] / double($dbu)}]
    set x1 [expr {[$die xMax] / double($dbu)}]
    set y1 [expr {[$die yMax] / double($dbu)}]

    # Assign ports to lines, first match wins
    set free {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$net getSigType] in {POWER GROUND}} continue
        lappend free [$bterm getName]
    }
    set free [lsort -command pin_compare $free]
    set lines {}
    foreach {edge span layer patterns} $order {
        set ports {}
        foreach pattern $patterns {
            set matched {}
            set rest {}
            foreach name $free {
                if {[string match $pattern $name]} {
                    lappend matched $name
                } else {
                    lappend rest $name
                }
            }
            if {![llength $matched]} {
                error "pin order: pattern $pattern on the $edge edge names no port of $::env(DESIGN_NAME)"
            }
            lappend ports {*}$matched
            set free $rest
        }
        lappend lines [list $edge $span $layer $ports]
    }
    if {[llength $free]} {
        error "pin order: no line names [llength $free] ports of $::env(DESIGN_NAME): [lrange $free 0 9]"
    }

    # Place each line's ports on the layer's tracks
    set placed 0
    foreach line $lines {
        lassign $line edge span layer ports
        if {$edge in {south north}} {
            set start $x0
            set length [expr {$x1 - $x0}]
        } else {
            set start $y0
            set length [expr {$y1 - $y0}]
        }
        lassign [pin_track $layer $edge] first pitch
        set count [llength $ports]
        if {$span eq "centre"} {
            set step [expr {4 * $pitch}]
            set from [expr {$start + $length / 2.0 - $step * $count / 2.0}]
        } else {
            lassign $span low high
            set from [expr {$start + $low * $length}]
            set step [expr {($high - $low) * $length / $count}]
        }
        if {$step < 2 * $pitch} {
            error "pin order: $count ports on the $edge edge need [expr {2 * $pitch * $count}] um, the span has [expr {$step * $count}]"
        }
        set index 0
        foreach name $ports {
            set along [expr {$from + ($index + 0.5) * $step}]
            set along [expr {$first + round(($along - $first) / $pitch) * $pitch}]
            switch $edge {
                south { set location [list $along $y0]; set size {0.024 0.24} }
                north { set location [list $along $y1]; set size {0.024 0.24} }
                west  { set location [list $x0 $along]; set size {0.24 0.024} }
                east  { set location [list $x1 $along]; set size {0.24 0.024} }
            }
            place_pin -pin_name $name -layer $layer -location $location \
                -pin_size $size -force_to_die_boundary
            incr index
            incr placed
        }
        puts "pins: [llength $ports] on the $edge edge, $layer, span $span"
    }
    puts "pins: $placed placed for $::env(DESIGN_NAME)"
}
