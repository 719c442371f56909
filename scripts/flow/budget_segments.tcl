# Cross-partition path segments against the budgets

set repo [file dirname [file dirname [file dirname [file normalize [info script]]]]]
foreach {name value} [list FLAT_MODE func FLAT_CORNER ss FLAT_SOURCE $repo/build/flow FLAT_LAYOUT routed FLAT_CLOCKS propagated] {
    if {![info exists ::env($name)]} {
        set ::env($name) $value
    }
}
if {$::env(FLAT_CORNER) ne "ss"} {
    puts "budget_segments: FAIL setup segments are measured at SS, not $::env(FLAT_CORNER)"
    exit 1
}

# Link the slice as flat timing does
set ::flat_load_only 1
source $repo/scripts/flow/flat_timing.tcl
set period [sta::time_sta_ui [[lindex [all_clocks] 0] period]]
set failures 0

# Level of a leaf pin, from its hierarchical name
proc pin_level {pin} {
    if {[regexp {^(u_qsched\d|u_bufmgr)/} $pin -> instance]} {
        return $instance
    }
    return top
}

# Split the worst setup path through the given pins into the time spent
# in each level. Report lines alternate between input and output pins,
# so every second step is a wire. A wire between two levels is counted
# to the top, and the capturing level takes the setup time.
proc path_segments {through} {
    with_output_to_variable report [list report_checks {*}$through -path_delay max -scenes ss \
        -group_path_count 1 -fields {input_pin} -digits 2]
    set points {}
    set setup {}
    set slack {}
    set capture 0
    foreach line [split $report "\n"] {
        if {[regexp {^\s*(-?[\d.]+)\s+-?[\d.]+\s+library setup time} $line -> value]} {
            set setup [expr {-$value}]
        } elseif {[regexp {^\s*(-?[\d.]+)\s+slack} $line -> value]} {
            set slack $value
        } elseif {[regexp {^\s*-?[\d.]+\s+(-?[\d.]+)\s+[v^]\s+(\S+)\s+\(} $line -> time pin]} {
            # The capture clock's pin comes after the data, earlier in time
            if {[llength $points] && $time < [lindex $points end 0]} {
                set capture 1
            }
            if {!$capture} {
                lappend points [list $time $pin]
            }
        }
    }
    if {[llength $points] < 2 || $setup eq "" || $slack eq ""} {
        return {}
    }
    set segments [dict create [pin_level [lindex $points 0 1]] 0.0]
    for {set i 1} {$i < [llength $points]} {incr i} {
        lassign [lindex $points [expr {$i - 1}]] previous_time previous_pin
        lassign [lindex $points $i] time pin
        set owner [pin_level $pin]
        if {$i % 2 == 0 && [pin_level $previous_pin] ne $owner} {
            set owner top
        }
        if {![dict exists $segments $owner]} {
            dict set segments $owner 0.0
        }
        dict set segments $owner [expr {[dict get $segments $owner] + $time - $previous_time}]
    }
    set last [pin_level [lindex $points end 1]]
    dict set segments $last [expr {[dict get $segments $last] + $setup}]
    return [list $segments $slack]
}

# Shares inside each level, from the budget file
set candidate_source [expr {1.0 - [budget_share tm_qsched output cand_valid]}]
set head_source [expr {1.0 - [budget_share tm_bufmgr output return_valid]}]
set head_sink [expr {1.0 - [budget_share tm_qsched input head_valid]}]
set link_top [budget_share tm_bufmgr input link_read_valid]
set grant_top [budget_share tm_qsched input grant_valid]
set paths {}
foreach instance {u_qsched0 u_qsched1 u_qsched2 u_qsched3} {
    lappend paths "candidate $instance" {} $instance/cand_* \
        [list $instance $candidate_source top [expr {1.0 - $candidate_source}]]
    lappend paths "head $instance" u_bufmgr/return_* $instance/head_* \
        [list u_bufmgr $head_source top [expr {1.0 - $head_source - $head_sink}] $instance $head_sink]
    lappend paths "grant $instance" {} $instance/grant_* \
        [list top $grant_top $instance [expr {1.0 - $grant_top}]]
}
lappend paths "link_read" {} u_bufmgr/link_read_* [list top $link_top u_bufmgr [expr {1.0 - $link_top}]]

# Longest segment of each level over the boundary pins of each path
foreach {name from pattern shares} $paths {
    set longest {}
    set worst_slack {}
    set pins [get_pins -quiet $pattern]
    if {![llength $pins]} {
        puts "budget_segments: FAIL no pin matches $pattern"
        incr failures
        continue
    }
    set timed 0
    foreach pin $pins {
        set through [list -through $pin]
        if {$from ne ""} {
            set through [list -through [get_pins $from] -through $pin]
        }
        set result [path_segments $through]
        if {![llength $result]} continue
        incr timed
        lassign $result segments slack
        dict for {level time} $segments {
            if {![dict exists $longest $level] || $time > [dict get $longest $level]} {
                dict set longest $level $time
            }
        }
        if {$worst_slack eq "" || $slack < $worst_slack} {
            set worst_slack $slack
        }
    }
    if {!$timed} {
        puts "budget_segments: FAIL $name: no setup path through $pattern"
        incr failures
        continue
    }

    # One line a path, each level with its share
    set line [format "budget_segments: %-20s %2d of %2d pins timed, worst slack %7.1f ps" $name $timed [llength $pins] $worst_slack]
    foreach {level share} $shares {
        if {![dict exists $longest $level]} {
            puts "budget_segments: FAIL $name: no segment in $level"
            incr failures
            continue
        }
        set time [dict get $longest $level]
        set mark [expr {$time > $share * $period ? ", over" : ""}]
        append line [format " | %s %.1f ps %.1f%% of %.0f%%%s" $level $time [expr {100.0 * $time / $period}] [expr {100.0 * $share}] $mark]
    }
    puts $line
}

puts "budget_segments: [expr {$failures ? "FAIL" : "done"}], mode $::env(FLAT_MODE) at SS, $failures failures"
exit [expr {$failures ? 1 : 0}]
