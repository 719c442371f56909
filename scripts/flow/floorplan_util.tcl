# Floorplan helpers

proc core_box {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    return [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
                 [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
}

proc die_box {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    return [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
                 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
}

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-6) * $step}]
}

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-6) * $step}]
}

# Natural order of names, so that [10] follows [9].
proc natural_compare {a b} {
    set split_a [regexp -all -inline {\d+|\D+} $a]
    set split_b [regexp -all -inline {\d+|\D+} $b]
    foreach x $split_a y $split_b {
        if {$x eq $y} continue
        if {$x eq ""} { return -1 }
        if {$y eq ""} { return 1 }
        if {[string is digit $x] && [string is digit $y]} {
            return [expr {$x < $y ? -1 : 1}]
        }
        return [string compare $x $y]
    }
    return 0
}

proc macros_by_name {{master_pattern *}} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [string match $master_pattern [$master getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command macro_compare $found]
}

proc macro_compare {a b} {
    return [natural_compare [$a getName] [$b getName]]
}

# Macros grouped by the bank index in their names, in bank order. Names
# without one are taken six at a time in name order.
proc macros_by_bank {} {
    set groups {}
    set index 0
    foreach inst [macros_by_name] {
        if {![regexp {bank\w*?\[?([0-9]+)} [string map {\\ ""} [$inst getName]] -> bank]} {
            set bank [expr {$index / 6}]
            puts "macros: no bank index in [$inst getName], taken as bank $bank"
        }
        dict lappend groups $bank $inst
        incr index
    }
    set banks {}
    foreach bank [lsort -integer [dict keys $groups]] {
        lappend banks [dict get $groups $bank]
    }
    return $banks
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Place a macro with its lower-left corner at x y, fixed.
proc place_macro_at {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    puts [format "macros: %s at %.3f %.3f %s" [$inst getName] $x $y $orient]
}

# Partition row: qsched0, qsched1, bufmgr, qsched2, qsched3 above the
# band, centred, with equal channels. The east pair is mirrored so that
# every scheduler's candidate and head pins face the buffer manager.
proc place_partitions {} {
    set schedulers [macros_by_name tm_qsched]
    set managers [macros_by_name tm_bufmgr]
    if {[llength $schedulers] != 4 || [llength $managers] != 1} {
        error "macros: expected 4 tm_qsched and 1 tm_bufmgr, found [llength $schedulers] and [llength $managers]"
    }
    lassign $schedulers q0 q1 q2 q3
    set row [list $q0 R0 $q1 R0 [lindex $managers 0] R0 $q2 MY $q3 MY]

    lassign [die_box] die_x0 die_y0 die_x1 die_y1
    set channel $::env(PARTITION_CHANNEL)
    set width [expr {4 * $channel}]
    foreach {inst orient} $row {
        set width [expr {$width + [lindex [macro_size $inst] 0]}]
    }
    set x [snap_down [expr {$die_x0 + ($die_x1 - $die_x0 - $width) / 2.0}] 1.728]
    set y [snap_up [expr {$die_y0 + $::env(PARTITION_BAND)}] 2.16]
    foreach {inst orient} $row {
        place_macro_at $inst $x $y $orient
        set x [expr {$x + [lindex [macro_size $inst] 0] + $channel}]
    }
}
