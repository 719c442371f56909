# Port budget limits in a partition timing view

# Usage: tclsh view_limits.tcl LEVEL VIEW.lib [PENALTIES]
# Each input pin of a partition takes its budgeted transition as
# max_transition and each output pin its budgeted load as
# max_capacitance, so that the top's repair holds the drive and load at
# which the view was written. A
# penalties file (port, setup ps, hold ps) adds to the pin's setup and
# hold constraints the derates that the model writer leaves out.
lassign $argv level view penalty_file
set repo [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $repo/flow/budgets.tcl
set budgeted [dict exists $budget_electrical $level]

set handle [open $view]
set text [read $handle]
close $handle
if {![regexp {time_unit\s*:\s*"1ps"} $text] || ![regexp {capacitive_load_unit\s*\(1,\s*fF\)} $text]} {
    puts "view_limits: FAIL $view is not in ps and fF"
    exit 1
}

# Read the penalties
set penalties [dict create]
if {$penalty_file ne ""} {
    set handle [open $penalty_file]
    foreach line [split [read $handle] "\n"] {
        if {[string trim $line] eq ""} continue
        if {[llength $line] != 3 || ![string is double -strict [lindex $line 1]] || ![string is double -strict [lindex $line 2]]} {
            puts "view_limits: FAIL unreadable line in $penalty_file: $line"
            exit 1
        }
        dict set penalties [lindex $line 0] [lrange $line 1 2]
    }
    close $handle
    if {![dict size $penalties]} {
        puts "view_limits: FAIL no penalties in $penalty_file"
        exit 1
    }
}

# Add a value to every number of a values() line
proc shift_values {line amount} {
    regexp {^(\s*values\()(.*)(\);\s*)$} $line -> head body tail
    set numbers {}
    foreach field [split [string map {\" ""} $body] ,] {
        lappend numbers [format %.5f [expr {[string trim $field] + $amount}]]
    }
    return "$head\"[join $numbers {, }]\"$tail"
}

# Walk the pins: limits after each direction, penalties on the checks
set result {}
set pin {}
set check {}
set limited 0
set counts [dict create input 0 output 0 shifted 0]
set seen [dict create]
foreach line [split $text "\n"] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
        set pin $name
        set check {}
        set limited 0
        dict set seen $name 1
    } elseif {[regexp {^\s*bus\(} $line]} {
        set pin {}
    } elseif {[regexp {timing_type : (setup|hold)_} $line -> kind]} {
        set check $kind
    } elseif {$check ne "" && [dict exists $penalties $pin] && [regexp {^\s*values\(} $line]} {
        lassign [dict get $penalties $pin] setup hold
        set line [shift_values $line [expr {$check eq "setup" ? $setup : $hold}]]
        dict incr counts shifted
    }
    lappend result $line
    if {$pin eq "" || $limited || ![regexp {^(\s*)direction : (input|output);} $line -> indent direction]} continue
    set limited 1
    set port [lindex [split $pin {[}] 0]
    if {$budgeted && $port ni {clk test_mode scan_en VDD VSS}} {
        set value [budget_electrical $level $direction $port]
        if {$direction eq "input"} {
            lappend result "${indent}max_transition : $value;"
        } else {
            lappend result "${indent}max_capacitance : $value;"
        }
        dict incr counts $direction
    }
}
if {$budgeted && ([dict get $counts input] == 0 || [dict get $counts output] == 0)} {
    puts "view_limits: FAIL no signal pins found in $view"
    exit 1
}

# Every penalty must name a pin of the view
set missed 0
dict for {name values} $penalties {
    if {![dict exists $seen $name]} {
        puts "view_limits: FAIL the view has no pin $name"
        incr missed
    }
}
if {$missed} {
    exit 1
}

set handle [open $view w]
puts -nonewline $handle [join $result "\n"]
close $handle
puts "view_limits: $view, [dict get $counts input] input transitions and [dict get $counts output] output loads limited, [dict get $counts shifted] check values given the derates"
