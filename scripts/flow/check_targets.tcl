# SLVT share, utilization and drop budget of the levels

package require json

set flow $::env(TARGETS_FLOW)
set database $::env(TARGETS_DATABASE)
set failures 0

proc fail {message} {
    global failures
    puts "check_targets: FAIL $message"
    incr failures
}

proc pass {message} {
    puts "check_targets: ok   $message"
}

# Targets
set slvt_limit 28.0
set utilization_limit 70.0
set utilization_start {tm_qsched 54 tm_bufmgr 52}
set drop_limit 3.0
set copies {tm_qsched 4 tm_bufmgr 1 tm_slice 1}

# Count the cells of each level. Fill, decap and tap cells are physical
# only and count neither as cells nor in the utilization.
set total_cells 0
set total_slvt 0
set counted 0
foreach level {tm_qsched tm_bufmgr tm_slice} {
    set file $flow/$level/results/asap7/$level/base/$database
    if {![file exists $file]} {
        fail "$level: no database $file"
        continue
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    set block [[$db getChip] getBlock]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set slvt 0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {[$master isFiller] || [string match TAPCELL* [$master getName]]} continue
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {([$core xMax] - [$core xMin]) * double([$core yMax] - [$core yMin]) / $dbu / $dbu}]
    odb::dbDatabase_destroy $db
    if {!$cells} {
        fail "$level: no cells in $file"
        continue
    }
    puts "check_targets: $level from $file"

    # SLVT share of the level, and of the slice with every copy
    set share [expr {100.0 * $slvt / $cells}]
    set line [format "%s SLVT %d of %d cells, %.1f%%, limit %.0f%%" $level $slvt $cells $share $slvt_limit]
    if {$share > $slvt_limit} {
        fail $line
    } else {
        pass $line
    }
    incr counted
    set count [dict get $copies $level]
    incr total_cells [expr {$count * $cells}]
    incr total_slvt [expr {$count * $slvt}]

    # Utilization of a partition's core, macros included
    if {[dict exists $utilization_start $level]} {
        set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
        set line [format "%s utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2, started at %d%%), limit %.0f%%" \
            $level $utilization $cell_area $macro_area $core_area [dict get $utilization_start $level] $utilization_limit]
        if {$utilization > $utilization_limit} {
            fail $line
        } else {
            pass $line
        }
    }
}
if {$counted < 3} {
    fail "slice SLVT share not taken, [expr {3 - $counted}] of the levels could not be counted"
} else {
    set share [expr {100.0 * $total_slvt / $total_cells}]
    set line [format "slice SLVT %d of %d cells with every copy, %.1f%%, limit %.0f%%" $total_slvt $total_cells $share $slvt_limit]
    if {$share > $slvt_limit} {
        fail $line
    } else {
        pass $line
    }
}

# Static drop of each rail from each level's sign-off report. A
# partition's drop adds to the top's on the same rail, because the top
# grid feeds the partition's pins. The top's worst point on a rail stands
# for its drop at the partition's pins, which can only be smaller.
foreach level {tm_qsched tm_bufmgr tm_slice} {
    set report $::env(TARGETS_REPORT_$level)
    if {![file exists $report]} {
        fail "$level: no sign-off report $report"
        continue
    }
    set channel [open $report]
    set text [read $channel]
    close $channel
    if {[catch {json::json2dict $text} content]} {
        fail "$level: $report is not JSON: $content"
        continue
    }
    if {![dict exists $content checks ir items]} {
        fail "$level: $report has no drop items (checks ir items)"
        continue
    }
    set verdict [expr {[dict exists $content verdict] ? [dict get $content verdict] : "none"}]
    set rails($level) {}
    foreach item [dict get $content checks ir items] {
        set name [dict get $item name]
        if {![string match drop/* $name]} {
            continue
        }
        set rail [string range $name 5 end]
        if {![regexp {^\s*([0-9.eE+-]+) %} [dict get $item text] -> value] || ![string is double -strict $value]} {
            fail "$level: $rail drop not read from \"[dict get $item text]\""
            continue
        }
        set drop($level,$rail) $value
        lappend rails($level) $rail
        puts [format "check_targets: %s %s drop %.2f%% from %s (verdict %s)" $level $rail $value $report $verdict]
    }
    if {$rails($level) eq {}} {
        fail "$level: $report gives no drop of any rail"
    }
}
foreach level {tm_qsched tm_bufmgr} {
    if {![info exists rails($level)] || ![info exists rails(tm_slice)]} {
        fail "$level: drop budget not checked, a report is missing"
        continue
    }
    foreach rail $rails($level) {
        if {![info exists drop(tm_slice,$rail)]} {
            fail "$level: $rail drop budget not checked, tm_slice gives no $rail drop"
            continue
        }
        set sum [expr {$drop($level,$rail) + $drop(tm_slice,$rail)}]
        set line [format "%s %s drop %.2f%% + tm_slice %.2f%% = %.2f%%, limit %.0f%%" $level $rail $drop($level,$rail) $drop(tm_slice,$rail) $sum $drop_limit]
        if {$sum > $drop_limit} {
            fail $line
        } else {
            pass $line
        }
    }
}

puts "check_targets: [expr {$failures ? "FAIL" : "PASS"}] $database, $failures misses"
exit [expr {$failures ? 1 : 0}]
