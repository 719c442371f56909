# View assembly on good and bad inputs

# Usage: tclsh test_view_limits.tcl
# The case folder holds a small scheduler model written at 8, 60 and
# 100 ps, its derate penalties and its output's early and late arrival. Each bad case
# changes one input and must fail with its message.
set repo [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set cases $repo/tests/cases/view_limits
set work [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] test_view_limits_[pid]]
file mkdir $work
set passed 0
set failed 0

proc read_text {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

proc write_text {path text} {
    set handle [open $path w]
    puts -nonewline $handle $text
    close $handle
}

# Copy the good inputs into a fresh folder and apply EDITS, a list of
# file and script pairs; each script gets the file's text in $text
proc inputs {name edits} {
    global cases work
    set folder $work/$name
    file mkdir $folder
    foreach file [glob -tails -directory $cases *] {
        file copy -force $cases/$file $folder/$file
    }
    file copy -force $folder/tm_qsched_slow_60ps.lib $folder/view.lib
    foreach {file script} $edits {
        set text [read_text $folder/$file]
        set text [apply [list text $script] $text]
        write_text $folder/$file $text
    }
    return $folder
}

proc models {folder {points {8 60 100}}} {
    return [lmap point $points {format %s=%s/tm_qsched_slow_%sps.lib $point $folder $point}]
}

proc run {folder arguments} {
    global repo
    set status [catch {exec tclsh $repo/scripts/flow/view_limits.tcl tm_qsched $folder/view.lib {*}$arguments} output]
    return [list $status $output]
}

proc record {name ok message} {
    global passed failed
    if {$ok} {
        incr passed
        puts "test_view_limits: $name $message"
    } else {
        incr failed
        puts "test_view_limits: FAIL $name $message"
    }
}

# A bad case must fail with the expected line
proc bad {name expected edits {arguments {}}} {
    set folder [inputs $name $edits]
    if {$arguments eq ""} {
        set arguments [list $folder/derates.txt $folder/arrivals.txt {*}[models $folder]]
    }
    lassign [run $folder [string map [list @ $folder] $arguments]] status output
    if {!$status} {
        record $name 0 "passed a bad input"
    } elseif {![regexp {view_limits: FAIL } $output] || [string first $expected $output] < 0} {
        record $name 0 "failed otherwise: $output"
    } else {
        regexp -line {view_limits: FAIL (.*)$} $output -> line
        record $name 1 "failed as expected: [string map [list $folder/ {}] $line]"
    }
}

# Good inputs: tables, penalties, early arcs and limits
set folder [inputs good {}]
lassign [run $folder [list $folder/derates.txt $folder/arrivals.txt {*}[models $folder]]] status output
set ok [expr {!$status}]
if {$ok} {
    set view [read_text $folder/view.lib]
    foreach {what pattern} {
        "eight check tables" {(?:_constraint\(view_check_transition\).*?){8}}
        "grant_valid's setup at 8 ps with its penalty" {values\("431\.93168, 438\.45168, 443\.85168"\)}
        "the early arc" {sdf_cond : "early";\s+cell_rise\(template_1\) \{\s+index_1\([^)]*\);\s+values\("320\.56653, 324\.73615,}
        "the late arc" {timing_type : rising_edge;\s+cell_rise\(template_1\) \{\s+index_1\([^)]*\);\s+values\("341\.56653,}
        "the input limit" {pin\("bist_data"\) \{\s+direction : input;\s+max_transition : 100\.0;}
        "the output limit" {max_capacitance : 20\.0;}
    } {
        if {![regexp $pattern $view]} {
            set ok 0
            set output "the view lacks $what"
            break
        }
    }
}
record good $ok [expr {$ok ? "passed" : $output}]

# Scalar checks without models
set folder [inputs scalar {
    derates.txt {regsub -all -line {^(\S+) 60\.0 } [join [lsearch -all -inline [split $text "\n"] {* 60.0 *}] "\n"] {\1 - }}
}]
lassign [run $folder [list $folder/derates.txt $folder/arrivals.txt]] status output
set ok [expr {!$status && [regexp {values\("438\.45168"\)} [read_text $folder/view.lib]]}]
record scalar $ok [expr {$ok ? "passed" : $output}]

# Model arguments
bad model_argument "unreadable model argument eight=" {} {@/derates.txt @/arrivals.txt eight=@/tm_qsched_slow_8ps.lib 60=@/tm_qsched_slow_60ps.lib}
bad model_order "model transitions must rise: 8 ps after 60 ps" {} {@/derates.txt @/arrivals.txt 60=@/tm_qsched_slow_60ps.lib 8=@/tm_qsched_slow_8ps.lib}
bad model_single "one model makes no table" {} {@/derates.txt @/arrivals.txt 60=@/tm_qsched_slow_60ps.lib}
bad model_missing "cannot read" {} {@/derates.txt @/arrivals.txt 8=@/tm_qsched_slow_8ps.lib 60=@/none.lib}

# Models that disagree or are not plain models
bad model_units "is not in ps and fF" {
    tm_qsched_slow_60ps.lib {string map {{"1ps"} {"1ns"}} $text}
}
bad model_table "the hold_rising rise check of bist_data is a table" {
    tm_qsched_slow_8ps.lib {regsub {rise_constraint\(scalar\)} $text {rise_constraint(template_1)}}
}
bad model_no_checks "has no setup or hold check" {
    tm_qsched_slow_8ps.lib {regsub -all {timing_type : (setup|hold)_rising} $text {timing_type : combinational}}
}
bad model_lacks "lacks the setup_rising rise check of grant_valid" {
    tm_qsched_slow_100ps.lib {
        set at [string first {pin("grant_valid")} $text]
        string replace $text $at end [string map {setup_rising setup_falling} [string range $text $at end]]
    }
}
bad model_extra "has a hold_rising rise check of grant_ready" {
    tm_qsched_slow_100ps.lib {
        set start [string first {    pin("grant_valid")} $text]
        set end [string first {    pin("VSS")} $text]
        set block [string range $text $start [expr {$end - 1}]]
        string cat [string range $text 0 [expr {$end - 1}]] [string map {grant_valid grant_ready} $block] [string range $text $end end]
    }
}

# Penalties
bad penalty_unreadable "unreadable line in" {
    derates.txt {string map {{grant_valid 60.0 40.80} {grant_valid 60.0 fast}} $text}
}
bad penalty_point "gives grant_valid a penalty at 40 ps, where the view has no check point" {
    derates.txt {append text "grant_valid 40.0 40.60 19.20\n"}
}
bad penalty_gap "has no penalty for grant_valid at 100 ps" {
    derates.txt {regsub -line {^grant_valid 100\.0 .*$} $text {}}
}
bad penalty_pin "the view has no pin grant_ready" {
    derates.txt {append text [string map {grant_valid grant_ready} $text]}
}
bad penalty_empty "no penalties in" {
    derates.txt {string cat}
}
bad penalty_scalar "gives bist_data a penalty at 8 ps, where the view has no check point" {} {@/derates.txt @/arrivals.txt}

# Output arrivals
bad arrival_unreadable "unreadable line in" {
    arrivals.txt {string map {{321.000 340.500} {321.000 late}} $text}
}
bad arrival_order "cand_valid arrives later early than late" {
    arrivals.txt {string map {{cand_valid 320.000} {cand_valid 342.000}} $text}
}
bad arrival_output "has no arrival for the output cand_valid" {
    arrivals.txt {string map {cand_valid cand_ready} $text}
}
bad arrival_extra "names cand_ready, which is no output of the view with an arc" {
    arrivals.txt {append text [string map {cand_valid cand_ready} $text]}
}
bad arrival_empty "no arrivals in" {
    arrivals.txt {string cat}
}
bad output_arc "cand_valid has an output arc other than from the rising clock" {
    tm_qsched_slow_8ps.lib {string map {{timing_type : rising_edge;} {timing_type : falling_edge;}} $text}
}

# Budget past the check tables
bad budget_transition "the budget's 100.0 ps at bist_data lies past the last check point, 60 ps" {
    derates.txt {regsub -all -line {^\S+ 100\.0 .*$} $text {}}
} {@/derates.txt @/arrivals.txt 8=@/tm_qsched_slow_8ps.lib 60=@/tm_qsched_slow_60ps.lib}

file delete -force $work
puts "test_view_limits: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
