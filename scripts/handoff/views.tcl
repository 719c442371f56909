# Hand-off views of one routed level

set step $::env(HANDOFF_STEP)
set level $::env(HANDOFF_LEVEL)
set odb $::env(HANDOFF_ODB)
set output $::env(HANDOFF_OUTPUT)
set started [clock seconds]

proc fail {message} {
    puts "views: FAIL $message"
    exit 1
}

proc done {what} {
    global started output
    if {![file exists $output] || [file size $output] == 0} {
        fail "$what: $output was not written"
    }
    puts "views: $what written, [file size $output] bytes ([expr {[clock seconds] - $started}] s)"
}

# Libraries of every corner of the session
proc read_corner_libraries {} {
    if {[info exists ::env(PLATFORM_TCL)]} {
        source $::env(PLATFORM_TCL)
    }
    define_corners {*}$::env(CORNERS)
    foreach corner $::env(CORNERS) {
        set key "[string toupper $corner]_LIB_FILES"
        if {![info exists ::env($key)] || ![llength $::env($key)]} {
            fail "no $key for corner $corner"
        }
        foreach library $::env($key) {
            read_liberty -corner $corner $library
        }
    }
}

proc read_parasitics {} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(HANDOFF_SPEF)
    }
}

proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# Read an SDC, failing on any message that it gives
proc read_sdc_clean {path} {
    with_output_to_variable messages [list read_sdc $path]
    set problems [regexp -all -inline -line {^.*(WARNING|ERROR).*$} $messages]
    if {[llength $problems]} {
        fail "[file tail $path]: [lindex $problems 0] ([expr {[llength $problems] / 2}] messages)"
    }
}

# The routed database, or a DEF case with its LEFs
proc read_design {path} {
    if {[file extension $path] eq ".def"} {
        foreach lef $::env(HANDOFF_LEFS) {
            read_lef $lef
        }
        read_def $path
    } else {
        read_db $path
    }
}

# Clock ports of an SDC, from its create_clock lines
proc sdc_clock_ports {lines} {
    set ports {}
    foreach line $lines {
        if {[regexp {^create_clock\s.*\[get_ports \{?([^\]\}]+)\}?\]} $line -> names]} {
            lappend ports {*}$names
        }
    }
    return $ports
}

puts "views: $step, corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {none}}]"

switch $step {
    lef {
        read_design $odb
        write_abstract_lef -bloat_occupied_layers $output
        done "LEF abstract"
    }

    model {
        # Drop the clock ports' driving cells from the final SDC, since
        # write_timing_model would add that cell's delay to every arc, and
        # a partition's data inputs', which are timed at the check tables' transitions.
        set lines [split [read_text $::env(HANDOFF_SDC)] "\n"]
        set clocks [sdc_clock_ports $lines]
        if {![llength $clocks]} {
            fail "$::env(HANDOFF_SDC) creates no clock on a port"
        }
        set kept {}
        set dropped 0
        foreach line $lines {
            set clock_driver 0
            if {[regexp {^set_driving_cell\s.*\[get_ports \{?([^\]\}]+)\}?\]} $line -> names]} {
                foreach name $names {
                    if {$name in $clocks || ($level ne "tm_slice" && $name ni {test_mode scan_en})} {
                        set clock_driver 1
                    }
                }
            }
            if {$clock_driver} {
                incr dropped
                continue
            }
            lappend kept $line
        }
        set model_sdc $::env(HANDOFF_MODEL_SDC)
        set file [open $model_sdc w]
        puts $file [join $kept "\n"]
        close $file
        puts "views: clock ports $clocks, $dropped driving-cell lines dropped for the timing model"

        read_corner_libraries
        read_design $odb
        read_sdc_clean $model_sdc
        read_parasitics
        source $::env(REPO)/flow/budgets.tcl
        source $::env(REPO)/scripts/flow/view_derates.tcl

        # Clocks as built, with no source latency
        set_propagated_clock [all_clocks]
        set_clock_latency -source 0 [all_clocks]
        set corner [lindex $::env(CORNERS) 0]
        set stem [file rootname $::env(HANDOFF_MODEL_SDC)]

        # A partition's model is written as the flow's views are: the clock
        # pin at the budget's transition, one model at each transition of
        # the check tables
        set transitions {}
        set models {}
        if {$level ne "tm_slice"} {
            set constraint_root $::env(REPO)
            source $::env(REPO)/constraints/common.tcl
            lassign [budget_clock_transition $corner] early late
            set_input_transition -min $early [get_ports clk]
            set_input_transition -max $late [get_ports clk]
            set transitions $budget_view_transitions
            foreach transition $transitions {
                set model ${stem}_[format %g $transition]ps.lib
                set_input_transition $transition [data_ports input]
                write_timing_model -scene $corner $model
                lappend models [format %g $transition]=$model
                puts "views: model with the inputs at $transition ps ([expr {[clock seconds] - $started}] s)"
            }
        } else {
            write_timing_model -scene $corner $output
        }

        # Add the derates and early arrivals that the model leaves out, and
        # a partition's limits
        set penalties ${stem}_derates.txt
        view_derates $penalties $transitions
        set arrivals ${stem}_arrivals.txt
        view_output_arrivals $arrivals
        if {[catch {exec tclsh $::env(REPO)/scripts/flow/view_limits.tcl $level $output $penalties $arrivals {*}$models} message]} {
            fail "$output: $message"
        }
        puts "views: $message"
        done "Liberty at $corner"

        # Check the model's cell and pins against the block
        set text [read_text $output]
        if {![regexp "cell \\(\"?$level\"?\\)" $text]} {
            fail "$output holds no cell $level"
        }
        set model_pins [lmap {match name} [regexp -all -inline {\mpin\s*\(\s*"?([^")]+)"?\s*\)} $text] {set name}]
        set signals {}
        set supplies {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
                lappend supplies [$bterm getName]
            } else {
                lappend signals [$bterm getName]
            }
        }
        set missing [lmap name $signals {expr {$name in $model_pins ? [continue] : $name}}]
        set extra [lmap name $model_pins {expr {$name in $signals || $name in $supplies ? [continue] : $name}}]
        if {[llength $missing] || [llength $extra]} {
            fail "$output lacks [llength $missing] signal ports ([lrange $missing 0 2]) and has [llength $extra] pins the block lacks ([lrange $extra 0 2])"
        }
        set pins [llength $model_pins]
        set arcs [llength [regexp -all -inline {timing_type\s*:\s*setup_rising} $text]]
        puts "views: $pins pins, $arcs setup arcs"
        if {!$arcs} {
            fail "$output has no setup arc"
        }
    }

    sdc {
        # Resolve the level's SDC in one mode. The port budgets count
        # from the mean clock arrival of the built tree, so parasitics
        # are read first and the tree is marked as built.
        read_corner_libraries
        read_design $odb
        read_parasitics
        set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
        set ::clock_tree_built 1
        read_sdc $::env(HANDOFF_SOURCE_SDC)
        set_propagated_clock [all_clocks]
        foreach clock [all_clocks] {
            set name [get_name $clock]
            set means [lmap corner $::env(CORNERS) {format "%s %.1f ps" $corner [mean_clock_arrival $name $corner]}]
            puts "views: $name mean arrival at the registers: [join $means {, }]"
        }
        write_sdc -no_timestamp $output
        done "SDC in mode $::env(HANDOFF_MODE)"
    }

    sdc_check {
        # Load the written SDC in a session of its own
        read_corner_libraries
        read_design $odb
        read_sdc_clean $output
        lassign $::env(HANDOFF_EXPECT) clock period
        set found {}
        foreach item [all_clocks] {
            lappend found [get_name $item] [format %.1f [get_property $item period]]
        }
        if {$found ne [list $clock [format %.1f $period]]} {
            fail "$output gives clocks {$found}, expected $clock at $period ps"
        }
        set delays [llength [regexp -all -inline -line {^set_(?:input|output)_delay } [read_text $output]]]
        puts "views: mode $::env(HANDOFF_MODE) loads, clock $clock at $period ps, $delays port delays"
    }

    default {
        fail "unknown step $step"
    }
}
