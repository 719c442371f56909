# Port budget limits, check tables and early arcs in a timing view

# Usage: tclsh view_limits.tcl LEVEL VIEW.lib PENALTIES ARRIVALS [TRANSITION=MODEL.lib ...]
#
# With models, VIEW is written from them. The first gives every pin,
# and each input's setup and hold checks become tables over the
# constrained pin's transition, one point a model, so that the top looks
# each check up at the slew that it delivers. Without models, VIEW is
# rewritten in place and its checks stay scalar.
#
# The penalties file (port, transition or "-", setup ps, hold ps) adds
# to each check value the derates that the model writer leaves out,
# measured at that point of the table, or at the session's own drive
# for "-". The arrivals file (port, early and late rise, early and late
# fall, ps) gives each output a second arc from the clock beside the
# model writer's, which holds the latest arrival only: the same tables
# moved earlier by the difference, which the top takes for hold. The
# early arc carries sdf_cond only because OpenSTA keeps one of two
# timing groups with the same pins and type.
#
# Each input pin of a partition takes its budgeted transition as
# max_transition and each output pin its budgeted load as
# max_capacitance, so that the top's repair holds the drive and load
# that the budget promises.
if {[llength $argv] < 4} {
    puts "usage: tclsh view_limits.tcl LEVEL VIEW.lib PENALTIES ARRIVALS \[TRANSITION=MODEL.lib ...\]"
    exit 2
}
lassign $argv level view penalty_file arrival_file
set model_arguments [lrange $argv 4 end]
set repo [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $repo/flow/budgets.tcl
set budgeted [dict exists $budget_electrical $level]

proc fail {message} {
    puts "view_limits: FAIL $message"
    exit 1
}

proc read_text {path} {
    if {[catch {open $path} handle]} {
        fail "cannot read $path"
    }
    set text [read $handle]
    close $handle
    return $text
}

proc check_units {path text} {
    if {![regexp {time_unit\s*:\s*"1ps"} $text] || ![regexp {capacitive_load_unit\s*\(1,\s*fF\)} $text]} {
        fail "$path is not in ps and fF"
    }
}

proc numbers {values} {
    return [join [lmap value $values {format %.5f $value}] ", "]
}

# Scalar setup and hold values of a model, keyed by pin, check and edge
proc model_checks {path text} {
    set checks [dict create]
    set pin {}
    set check {}
    set edge {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set check {}
        } elseif {[regexp {^\s*bus\(} $line]} {
            set pin {}
        } elseif {[regexp {timing_type : ((setup|hold)_(rising|falling));} $line -> check]} {
            set edge {}
        } elseif {[regexp {timing_type : } $line]} {
            set check {}
        } elseif {$check ne "" && [regexp {^\s*(rise|fall)_constraint\((\w+)\)} $line -> edge template]} {
            if {$template ne "scalar"} {
                fail "$path: the $check $edge check of $pin is a table ($template), not a scalar"
            }
        } elseif {$check ne "" && $edge ne "" && [regexp {^\s*values\("([^"]+)"\);} $line -> value]} {
            dict set checks [list $pin $check $edge] [string trim $value]
            set edge {}
        }
    }
    return $checks
}

# Add a value to the number of a scalar values() line
proc shift_value {line amount} {
    regexp {^(\s*values\(")([^"]+)("\);\s*)$} $line -> head value tail
    return "$head[format %.5f [expr {$value + $amount}]]$tail"
}

# Copy of an output's arc from the clock, moved earlier by the spreads
proc early_arc {lines rise fall} {
    set copy {}
    set table {}
    foreach line $lines {
        if {[regexp {^(\s*)timing_type : } $line -> indent]} {
            lappend copy $line "${indent}sdf_cond : \"early\";"
            continue
        }
        regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table
        if {$table in {cell_rise cell_fall} && [regexp {^(\s*values\(")([^"]+)("\);\s*)$} $line -> head body tail]} {
            set amount [expr {$table eq "cell_rise" ? -$rise : -$fall}]
            set line "$head[join [lmap value [split $body ,] {format %.5f [expr {$value + $amount}]}] {, }]$tail"
        }
        lappend copy $line
    }
    return $copy
}

# Models of the check tables, in rising transition
set transitions {}
set models {}
foreach argument $model_arguments {
    if {![regexp {^([^=]+)=(.+)$} $argument -> transition path] || ![string is double -strict $transition]} {
        fail "unreadable model argument $argument, expected TRANSITION=MODEL"
    }
    if {[llength $transitions] && $transition <= [lindex $transitions end]} {
        fail "model transitions must rise: $transition ps after [lindex $transitions end] ps"
    }
    lappend transitions [format %g $transition]
    lappend models $path
}
if {[llength $models] == 1} {
    fail "one model makes no table: give two or more, or none"
}
set points [expr {[llength $models] ? $transitions : {-}}]

# Read the checks of every model; each must have the first one's checks
set tables [dict create]
if {[llength $models]} {
    set text [read_text [lindex $models 0]]
    foreach path $models {
        set model_text [read_text $path]
        check_units $path $model_text
        set checks [model_checks $path $model_text]
        if {![dict size $tables]} {
            if {![dict size $checks]} {
                fail "$path has no setup or hold check"
            }
            dict for {key value} $checks {
                dict set tables $key {}
            }
        }
        dict for {key values} $tables {
            if {![dict exists $checks $key]} {
                lassign $key pin check edge
                fail "$path lacks the $check $edge check of $pin that [lindex $models 0] has"
            }
            dict set tables $key [concat $values [list [dict get $checks $key]]]
        }
        foreach key [dict keys $checks] {
            if {![dict exists $tables $key]} {
                lassign $key pin check edge
                fail "$path has a $check $edge check of $pin that [lindex $models 0] lacks"
            }
        }
    }
} else {
    set text [read_text $view]
}
check_units $view $text

# Read the penalties
set penalties [dict create]
foreach line [split [read_text $penalty_file] "\n"] {
    if {[string trim $line] eq ""} continue
    lassign $line name transition setup hold
    if {[llength $line] != 4 || !([string is double -strict $transition] || $transition eq "-")
        || ![string is double -strict $setup] || ![string is double -strict $hold]} {
        fail "unreadable line in $penalty_file: $line"
    }
    if {$transition ne "-"} {
        set transition [format %g $transition]
    }
    if {$transition ni $points} {
        fail "$penalty_file gives $name a penalty at $transition ps, where the view has no check point"
    }
    dict set penalties $name $transition [list $setup $hold]
}
if {![dict size $penalties]} {
    fail "no penalties in $penalty_file"
}
dict for {name measured} $penalties {
    foreach transition $points {
        if {![dict exists $measured $transition]} {
            fail "$penalty_file has no penalty for $name at $transition ps"
        }
    }
}

# Read the outputs' early and late arrivals
set spreads [dict create]
foreach line [split [read_text $arrival_file] "\n"] {
    if {[string trim $line] eq ""} continue
    if {[llength $line] != 5 || [llength [lmap value [lrange $line 1 end] {expr {[string is double -strict $value] ? $value : [continue]}}]] != 4} {
        fail "unreadable line in $arrival_file: $line"
    }
    lassign $line name early_rise late_rise early_fall late_fall
    if {$early_rise > $late_rise + 0.001 || $early_fall > $late_fall + 0.001} {
        fail "$name arrives later early than late in $arrival_file"
    }
    dict set spreads $name [list [expr {$late_rise - $early_rise}] [expr {$late_fall - $early_fall}]]
}
if {![dict size $spreads]} {
    fail "no arrivals in $arrival_file"
}

# Template of the check tables, before the library's first group
set templates {}
if {[llength $models]} {
    set index [numbers $transitions]
    set templates [list "  lu_table_template(view_check_transition) \{" "    variable_1 : constrained_pin_transition;" \
                       "    index_1(\"$index\");" "  \}"]
}

# Walk the pins: limits after each direction, tables and penalties on
# the checks, an early arc after each output's arc
set result {}
set pin {}
set direction {}
set check {}
set replacement {}
set group {}
set depth 0
set limited 0
set counts [dict create input 0 output 0 checks 0 arcs 0]
set widest {0.0 none}
set seen [dict create]
set given [dict create]
foreach line [split $text "\n"] {
    if {$depth} {
        lappend group $line
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$depth} continue
        lappend result {*}$group
        if {![regexp {timing_type : rising_edge;} [join $group "\n"]]} {
            fail "$pin has an output arc other than from the rising clock, for which no early arrival is measured"
        }
        if {![dict exists $spreads $pin]} {
            fail "$arrival_file has no arrival for the output $pin"
        }
        lassign [dict get $spreads $pin] rise fall
        lappend result {*}[early_arc $group $rise $fall]
        dict set given $pin 1
        dict incr counts arcs
        if {max($rise, $fall) > [lindex $widest 0]} {
            set widest [list [expr {max($rise, $fall)}] $pin]
        }
        continue
    }
    if {[llength $templates] && [regexp {^\s*(lu_table_template|type|cell)\s*\(} $line]} {
        lappend result {*}$templates
        set templates {}
    }
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
        set pin $name
        set direction {}
        set check {}
        set limited 0
        dict set seen $name 1
    } elseif {[regexp {^\s*bus\(} $line]} {
        set pin {}
        set direction {}
    } elseif {$direction eq "output" && [regexp {^\s*timing\(\)\s*\{} $line]} {
        set group [list $line]
        set depth 1
        continue
    } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
        set check [expr {[regexp {^(setup|hold)_(rising|falling)$} $type] ? $type : ""}]
    } elseif {$check ne "" && [regexp {^(\s*)(rise|fall)_constraint\(scalar\)\s*\{} $line -> indent edge]} {
        set side [expr {[string match setup* $check] ? 0 : 1}]
        if {[llength $models]} {
            set replacement {}
            foreach transition $transitions value [dict get $tables [list $pin $check $edge]] {
                set penalty 0.0
                if {[dict exists $penalties $pin $transition]} {
                    set penalty [lindex [dict get $penalties $pin $transition] $side]
                }
                lappend replacement [expr {$value + $penalty}]
            }
            lappend result "$indent${edge}_constraint(view_check_transition) \{" "$indent  index_1(\"$index\");"
            dict incr counts checks
            continue
        }
        if {[dict exists $penalties $pin -]} {
            set replacement [lindex [dict get $penalties $pin -] $side]
        }
    } elseif {$replacement ne "" && [regexp {^(\s*)values\(} $line -> indent]} {
        if {[llength $models]} {
            set line "${indent}values(\"[numbers $replacement]\");"
        } else {
            set line [shift_value $line $replacement]
            dict incr counts checks
        }
        set replacement {}
    }
    lappend result $line
    if {$pin eq "" || $limited || ![regexp {^(\s*)direction : (input|output);} $line -> indent direction]} continue
    set limited 1
    set port [lindex [split $pin {[}] 0]
    if {$budgeted && $port ni {clk test_mode scan_en VDD VSS}} {
        set value [budget_electrical $level $direction $port]
        if {$direction eq "input"} {
            if {[llength $models] && $value > [lindex $transitions end]} {
                fail "the budget's $value ps at $pin lies past the last check point, [lindex $transitions end] ps"
            }
            lappend result "${indent}max_transition : $value;"
        } else {
            lappend result "${indent}max_capacitance : $value;"
        }
        dict incr counts $direction
    }
}
if {$budgeted && ([dict get $counts input] == 0 || [dict get $counts output] == 0)} {
    fail "no signal pins found in $view"
}

# Every penalty must name a pin of the view, every arrival an output arc
set missed 0
dict for {name measured} $penalties {
    if {![dict exists $seen $name]} {
        puts "view_limits: FAIL the view has no pin $name"
        incr missed
    }
}
dict for {name spread} $spreads {
    if {![dict exists $given $name]} {
        puts "view_limits: FAIL $arrival_file names $name, which is no output of the view with an arc"
        incr missed
    }
}
if {$missed} {
    exit 1
}

set handle [open $view w]
puts -nonewline $handle [join $result "\n"]
close $handle
set form [expr {[llength $models] ? "as tables over [join $transitions {, }] ps" : "scalar"}]
puts [format "view_limits: %s, %d input transitions and %d output loads limited, %d checks %s with the derates, %d outputs given an early arc (widest spread %.1f ps at %s)" \
    $view [dict get $counts input] [dict get $counts output] [dict get $counts checks] $form \
    [dict get $counts arcs] {*}$widest]
