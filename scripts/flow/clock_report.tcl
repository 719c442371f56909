# Clock insertion delay and skew of one level at one corner

set repo [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set level $::env(CLOCK_LEVEL)
set corner $::env(CLOCK_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7

# Load the level in func mode at this corner only. The slice is loaded
# with ideal clocks, which keeps the port budgets from timing the whole
# design once more, and its tree is propagated below.
if {$level eq "tm_slice"} {
    set ::env(FLAT_MODE) func
    set ::env(FLAT_CORNER) $corner
    set ::env(FLAT_CLOCKS) ideal
    set ::flat_load_only 1
    source $repo/scripts/flow/flat_timing.tcl
    set level tm_slice
} else {
    set tag [dict get {ss SS ff FF} $corner]
    suppress_message STA 1212
    foreach pattern {AO_*VT_@_nldm_211120.lib.gz INVBUF_*VT_@_nldm_220122.lib.gz OA_*VT_@_nldm_211120.lib.gz
                     SIMPLE_*VT_@_nldm_211120.lib.gz SEQ_*VT_@_nldm_220123.lib} {
        foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_[string map [list @ $tag] $pattern]] {
            if {[string match *SRAM* $lib]} continue
            read_liberty $lib
        }
    }
    read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
    read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

    # Take a database, or a netlist on the platform's LEFs
    set design $::env(CLOCK_DESIGN)
    puts "clock_report: $level $corner from $design"
    if {[file extension $design] eq ".odb"} {
        read_db $design
    } else {
        read_lef $platform/lef/asap7_tech_1x_201209.lef
        foreach vt {L R SL} {
            read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
        }
        read_lef $platform/lef/fakeregfile_64x64.lef
        read_lef $platform/lef/fakeregfile_128x64.lef
        read_verilog $design
        link_design $level
    }

    # Read the extraction, or estimate from the placement before routing
    set spef $::env(CLOCK_SPEF)
    if {$spef eq "estimate"} {
        puts "clock_report: $level $corner parasitics estimated from the placement"
        source $platform/setRC.tcl
        estimate_parasitics -placement
    } else {
        puts "clock_report: $level $corner spef $spef"
        read_spef $spef

        # Check that the extraction covers every driven net
        with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
        if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]
            || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
            puts "clock_report: FAIL $level $corner: report_parasitic_annotation gave no driver counts"
            exit 1
        }
        set missing 0
        foreach line [lrange [split $annotation "\n"] 1 end] {
            set pin [get_pins -quiet [string trim $line]]
            if {![llength $pin]} continue
            set net [get_nets -quiet -of_objects $pin]
            if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
                incr missing
            }
        }
        if {$missing || $partial} {
            puts "clock_report: FAIL $level $corner: $missing driven nets without parasitics, $partial partly annotated"
            exit 1
        }
    }

    # The level's constraints, with the driver on the clock pin that
    # sign-off puts there
    set ::env(REPO) $repo
    set ::env(SIGNOFF_MODE) func
    set ::env(SIGNOFF_CORNER) $corner
    set ::clock_tree_built 1
    read_sdc $repo/constraints/$level/$level.sdc
}

set failures 0

proc fail {message} {
    global failures
    puts "clock_report: FAIL $message"
    incr failures
}

proc pass {message} {
    puts "clock_report: ok   $message"
}

# Targets: a partition's own tree, and the arrivals across the flat slice
set insertion_limit 350.0
set skew_limit 60.0
set spread_limit 100.0

# Take the OCV derates off, because the targets are for the tree itself
set_propagated_clock [all_clocks]
unset_timing_derate
set origin [get_property [[sta::top_instance] find_pin clk] arrival_max_rise]

# Sinks: register clock pins and both clock pins of every register file
set sinks [all_registers -clock_pins]
foreach macro [get_cells -hierarchical -quiet -filter "ref_name =~ fakeregfile_*"] {
    lappend sinks [get_pins [get_full_name $macro]/wclk]
}
set sinks [lsort -unique $sinks]

# Late arrivals from the clock port. The observation flip-flops are
# clocked in test mode only, so clk does not reach them here. The scan
# lockup latches pass only shift data, whose timing the shift mode
# judges, so they are test-only sinks too, counted apart and left out of
# the figures: in routing-5 clk reached none at 1 of them in tm_qsched
# and 23 in tm_bufmgr, and the latest of the others set tm_bufmgr's
# insertion figure.
set arrivals {}
set unclocked {}
set observers 0
set lockups 0
foreach pin $sinks {
    set name [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {[regexp {(^|/)scan_lockup_[0-9]+/CLK$} $name]} {
        incr lockups
        continue
    }
    if {![llength [get_property $pin clocks]] || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
        if {[string match {*.observe\[*\]*} $name]} {
            incr observers
        } else {
            lappend unclocked $name
        }
        continue
    }
    lappend arrivals [list [expr {$arrival - $origin}] $name]
}
if {[llength $unclocked]} {
    fail "$level $corner: clk reaches no arrival at [llength $unclocked] sinks (first: [lrange $unclocked 0 2])"
}
if {![llength $arrivals]} {
    fail "$level $corner: no clock sink found"
    exit 1
}

# Insertion delay and spread of a group of arrivals
proc summary {arrivals} {
    set sorted [lsort -real -index 0 $arrivals]
    set total 0.0
    foreach entry $sorted {
        set total [expr {$total + [lindex $entry 0]}]
    }
    set first [lindex $sorted 0]
    set last [lindex $sorted end]
    return [list [llength $sorted] [lindex $first 0] [lindex $last 0] [expr {$total / [llength $sorted]}] \
                [lindex $first 1] [lindex $last 1]]
}

lassign [summary $arrivals] count earliest latest mean early_sink late_sink
set skew [expr {$latest - $earliest}]
puts [format "clock_report: %s %s %d sinks (%d observation flops unclocked in func, %d scan lockup latches left out as test-only), insertion min %.1f max %.1f mean %.1f ps, skew %.1f ps" \
    $level $corner $count $observers $lockups $earliest $latest $mean $skew]
puts "clock_report: $level $corner earliest $early_sink, latest $late_sink"

# Split the register files' clock pins from the registers
set registers {}
set macros {}
foreach entry $arrivals {
    if {[regexp {/[rw]clk$} [lindex $entry 1]]} {
        lappend macros $entry
    } else {
        lappend registers $entry
    }
}
foreach {kind group} [list registers $registers "register-file clock pins" $macros] {
    if {[llength $group]} {
        lassign [summary $group] number low high average
        puts [format "clock_report: %s %s %s: %d, insertion min %.1f max %.1f mean %.1f ps" \
            $level $corner $kind $number $low $high $average]
    }
}
report_clock_latency -digits 1

# Each partition copy from its own clock pin in the flat slice
if {$level eq "tm_slice"} {
    foreach instance {u_qsched0 u_qsched1 u_bufmgr u_qsched2 u_qsched3} {
        # Take the partition pin's arrival at the first cell inside,
        # because a hierarchical pin carries no timing of its own
        set pin_arrival {}
        foreach pin [get_pins -quiet -of_objects [get_nets -quiet $instance/clk] -filter "direction == input"] {
            set arrival [get_property $pin arrival_max_rise]
            if {[string match $instance/* [get_full_name $pin]] && [string is double -strict $arrival] && abs($arrival) < 1e6} {
                set value [expr {$arrival - $origin}]
                if {$pin_arrival eq "" || $value < $pin_arrival} {
                    set pin_arrival $value
                }
            }
        }
        if {$pin_arrival eq ""} {
            fail "$level $corner: no clock arrival at the clock pin of $instance"
            continue
        }
        set group {}
        foreach entry $arrivals {
            if {[string match $instance/* [lindex $entry 1]]} {
                lappend group [list [expr {[lindex $entry 0] - $pin_arrival}] [lindex $entry 1]]
            }
        }
        if {![llength $group]} {
            fail "$level $corner: no clock sink inside $instance"
            continue
        }
        lassign [summary $group] number low high average
        puts [format "clock_report: %s %s %-9s pin at %.1f ps, %d sinks, insertion from its pin min %.1f max %.1f mean %.1f ps, skew %.1f ps" \
            $level $corner $instance $pin_arrival $number $low $high $average [expr {$high - $low}]]
    }
}

# Judge against the targets: insertion at SS, skew at SS and FF
if {$level eq "tm_slice"} {
    set line [format "%s %s spread of arrivals %.1f ps, limit %.0f ps" $level $corner $skew $spread_limit]
    if {$skew > $spread_limit} {
        fail $line
    } else {
        pass $line
    }
} else {
    if {$corner eq "ss"} {
        set line [format "%s %s insertion %.1f ps, limit %.0f ps" $level $corner $latest $insertion_limit]
        if {$latest > $insertion_limit} {
            fail $line
        } else {
            pass $line
        }
    }
    set line [format "%s %s skew %.1f ps, limit %.0f ps" $level $corner $skew $skew_limit]
    if {$skew > $skew_limit} {
        fail $line
    } else {
        pass $line
    }
}
puts "clock_report: $level $corner done, failures $failures"
exit [expr {$failures ? 1 : 0}]
