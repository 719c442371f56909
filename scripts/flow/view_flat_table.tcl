# View against flat slack at the partition pins

set out [lindex $argv 0]
set copies {u_qsched0 u_qsched1 u_qsched2 u_qsched3 u_bufmgr}
set failures 0

proc fail {message} {
    global failures
    puts "view_flat: FAIL $message"
    incr failures
}

# Group a port by its leading word, or by two for the link ports
proc port_group {port} {
    regsub {\[\d+\]$} $port {} base
    if {[regexp {^(link_read|link_write)_} $base -> prefix]} {
        return ${prefix}_*
    }
    if {$base ni {rst_n scan_in scan_out} && [regexp {^([a-z]+)_} $base -> word]} {
        return ${word}_*
    }
    return $base
}

# Read the four sessions' records
set pins {}
foreach timer {view flat} {
    foreach corner {ss ff} {
        set path $out/${timer}_$corner.tsv
        if {![file readable $path]} {
            fail "no record $path"
            continue
        }
        set file [open $path]
        set lines [split [string trim [read $file]] \n]
        close $file
        if {[lindex $lines 0] ne [join {pin direction setup hold loads logic unclocked} \t]} {
            fail "$path does not begin with the expected header"
            continue
        }
        set seen($timer,$corner) {}
        foreach line [lrange $lines 1 end] {
            set fields [split $line \t]
            if {[llength $fields] != 7} {
                fail "$path: cannot read the line '$line'"
                continue
            }
            lassign $fields pin direction setup hold loads logic unclocked
            foreach value [list $setup $hold] {
                if {$value ne "none" && ![string is double -strict $value]} {
                    fail "$path: slack '$value' of $pin is no number"
                }
            }
            dict set record $pin $timer,$corner [dict create direction $direction setup $setup hold $hold loads $loads logic $logic unclocked $unclocked]
            dict set seen($timer,$corner) $pin 1
            if {$pin ni $pins} {
                lappend pins $pin
            }
        }
    }
}
if {$failures} {
    exit 1
}

# Check that every session lists the same pins
foreach key [array names seen] {
    set missing [lmap pin $pins {expr {[dict exists $seen($key) $pin] ? [continue] : $pin}}]
    if {[llength $missing]} {
        fail "[string map {, { at }} $key] lacks [llength $missing] pins ([lrange $missing 0 2])"
    }
}
if {$failures} {
    exit 1
}

# Compare SS setup and FF hold pin by pin. A pin may lack slack in both
# timers only if flat timing finds no load beyond it, a constant on it,
# or it is a scan pin left unconstrained. It may lack slack in flat
# timing alone where every register launching into it has its clock
# stopped in func mode, which the views, written in the flow's mode,
# cannot know.
set checks {setup ss hold ff}
set gaps(setup) {}
set gaps(hold) {}
set rows {}
set skipped 0
set views_only {}
foreach pin $pins {
    set copy [lindex [split $pin /] 0]
    set port [string range $pin [string length $copy/] end]
    set group [port_group $port]
    set direction [dict get $record $pin flat,ss direction]
    set row [list $copy $port $group $direction]
    set notes {}
    foreach {kind corner} $checks {
        set view [dict get $record $pin view,$corner $kind]
        set flat [dict get $record $pin flat,$corner $kind]
        set loads [dict get $record $pin flat,$corner loads]
        set logic [dict get $record $pin flat,$corner logic]
        set unclocked [dict get $record $pin flat,$corner unclocked]
        if {$view ne "none" && $flat ne "none"} {
            lappend row $view $flat [expr {$view - $flat}]
            dict lappend gaps($kind) $copy,$group [list $pin $view $flat [expr {$view - $flat}]]
            continue
        }
        lappend row $view $flat none
        if {$flat eq "none" && $unclocked ne "-"} {
            lappend notes "launched only by [string map {, { }} $unclocked], unclocked in func"
            if {$view ne "none"} {
                dict set views_only $pin $unclocked
            }
            incr skipped
            continue
        }
        if {$view eq "none" && $flat eq "none"} {
            if {$loads == 0} {
                lappend notes "no load beyond the pin"
                incr skipped
                continue
            }
            if {$logic in {0 1}} {
                lappend notes "held at $logic"
                incr skipped
                continue
            }
            if {[port_group $port] in {scan_in scan_out}} {
                lappend notes "scan pin unconstrained"
                incr skipped
                continue
            }
        }
        set which [expr {$view eq "none" ? ($flat eq "none" ? "either timer" : "the views") : "flat timing"}]
        lappend notes "no $kind slack at [string toupper $corner] in $which"
        fail "$pin has no $kind slack at [string toupper $corner] in $which"
    }
    lappend row [join [lsort -unique $notes] {, }]
    lappend rows $row
}

proc slack {value} {
    if {$value eq "none"} {
        return none
    }
    return [format %+.1f $value]
}

# Write the table of every pin
set table [open $out/view_flat_pins.txt w]
puts $table "Slack of setup at SS and hold at FF in func mode, in ps. The gap is view minus flat."
puts $table ""
puts $table [format "%-10s %-24s %-14s %-6s | %9s %9s %9s | %9s %9s %9s | %s" \
    copy pin group dir "SS view" "SS flat" "SS gap" "FF view" "FF flat" "FF gap" note]
foreach row $rows {
    lassign $row copy port group direction setup_view setup_flat setup_gap hold_view hold_flat hold_gap note
    puts $table [format "%-10s %-24s %-14s %-6s | %9s %9s %9s | %9s %9s %9s | %s" \
        $copy $port $group $direction [slack $setup_view] [slack $setup_flat] [slack $setup_gap] \
        [slack $hold_view] [slack $hold_flat] [slack $hold_gap] $note]
}
close $table
puts "view_flat: [llength $rows] pins tabled in $out/view_flat_pins.txt, $skipped checks without a path"

# Find the worst flat slack and the largest gap over a list of pins
proc extremes {entries} {
    set worst {}
    set largest {}
    set smallest {}
    foreach entry $entries {
        lassign $entry pin view flat gap
        if {$worst eq "" || $flat < [lindex $worst 2]} {
            set worst $entry
        }
        if {$largest eq "" || $gap > [lindex $largest 3]} {
            set largest $entry
        }
        if {$smallest eq "" || $gap < [lindex $smallest 3]} {
            set smallest $entry
        }
    }
    return [list $worst $largest $smallest]
}

proc port_of {pin} {
    return [lindex [split $pin /] end]
}

# Summarize by copy and port group
set summary [open $out/view_flat_summary.txt w]
set heading [format "%-10s %-14s %5s | %9s %-24s %9s %-24s | %9s %-24s %9s %-24s" \
    copy group pins "SS flat" "worst at" "SS gap" "largest at" "FF flat" "worst at" "FF gap" "largest at"]
puts $summary "Worst flat slack and largest view minus flat slack by port group, in ps"
puts $summary ""
puts $summary $heading
puts $heading
foreach copy $copies {
    set groups [lsort -unique [lmap row $rows {expr {[lindex $row 0] eq $copy ? [lindex $row 2] : [continue]}}]]
    foreach group $groups {
        set line [format "%-10s %-14s" $copy $group]
        set count 0
        set cells {}
        foreach kind {setup hold} {
            if {![dict exists $gaps($kind) $copy,$group]} {
                append cells [format " | %9s %-24s %9s %-24s" none - none -]
                continue
            }
            set entries [dict get $gaps($kind) $copy,$group]
            set count [expr {max($count, [llength $entries])}]
            lassign [extremes $entries] worst largest
            append cells [format " | %9s %-24s %9s %-24s" [slack [lindex $worst 2]] [port_of [lindex $worst 0]] \
                [slack [lindex $largest 3]] [port_of [lindex $largest 0]]]
        }
        set line [format "%s %5d%s" $line $count $cells]
        puts $summary $line
        puts $line
    }
}

# Pins that only the views time
if {[dict size $views_only]} {
    puts $summary ""
    puts $summary "Pins with slack on the views only, launched by registers whose clock func mode stops"
    dict for {pin registers} $views_only {
        puts $summary [format "  %-24s %s" $pin [string map {, { }} $registers]]
    }
    puts "view_flat: [dict size $views_only] pins have slack on the views only, their launching registers unclocked in func"
}

# Overall worst figures
puts $summary ""
foreach kind {setup hold} corner {SS FF} {
    set entries [concat {*}[dict values $gaps($kind)]]
    if {![llength $entries]} {
        fail "no pin has $kind slack in both timers at $corner"
        continue
    }
    lassign [extremes $entries] worst largest smallest
    set optimistic [llength [lmap entry $entries {expr {[lindex $entry 3] > 0 ? 1 : [continue]}}]]
    foreach {label entry} [list "worst flat" $worst "largest gap" $largest "smallest gap" $smallest] {
        lassign $entry pin view flat gap
        set line [format "view_flat: %s %s %-12s %+7.1f ps at %-28s (view %+.1f, flat %+.1f)" \
            $corner $kind $label [expr {$label eq "worst flat" ? $flat : $gap}] $pin $view $flat]
        puts $summary [string range $line [string length "view_flat: "] end]
        puts $line
    }
    set line "view_flat: $corner $kind the views read $optimistic of [llength $entries] pins better than flat timing"
    puts $summary [string range $line [string length "view_flat: "] end]
    puts $line
}
# Agreement of setup and hold at both corners, by direction. A gap
# above zero reads the pin better on the views than flat.
puts $summary ""
foreach corner {ss ff} {
    foreach kind {setup hold} {
        foreach direction {input output} {
            set entries {}
            foreach pin $pins {
                if {[dict get $record $pin flat,ss direction] ne $direction} continue
                set view [dict get $record $pin view,$corner $kind]
                set flat [dict get $record $pin flat,$corner $kind]
                if {"none" ni [list $view $flat]} {
                    lappend entries [list [expr {$view - $flat}] $pin]
                }
            }
            if {![llength $entries]} continue
            set entries [lsort -real -index 0 $entries]
            set count [llength $entries]
            set middle [expr {$count / 2}]
            set median [lindex $entries $middle 0]
            if {$count % 2 == 0} {
                set median [expr {($median + [lindex $entries $middle-1 0]) / 2.0}]
            }
            set within [llength [lmap entry $entries {expr {abs([lindex $entry 0]) <= 10.0 ? 1 : [continue]}}]]
            lassign [lindex $entries 0] low low_pin
            lassign [lindex $entries end] high high_pin
            set line [format "view_flat: %s %s %ss: gap median %+.1f ps, from %+.1f at %s to %+.1f at %s, %d of %d within 10 ps" \
                [string toupper $corner] $kind $direction $median $low $low_pin $high $high_pin $within $count]
            puts $summary [string range $line [string length "view_flat: "] end]
            puts $line
        }
    }
}
close $summary
puts "view_flat: summary in $out/view_flat_summary.txt"
exit [expr {$failures ? 1 : 0}]
