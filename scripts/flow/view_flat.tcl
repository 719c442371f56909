# Partition pin slack on the views or flat

set repo [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set build $::env(VIEW_FLAT_BUILD)
set timer $::env(VIEW_FLAT_TIMER)
set corner $::env(VIEW_FLAT_CORNER)
set output $::env(VIEW_FLAT_OUTPUT)
set begun [clock seconds]
lassign [dict get {ss {SS slow} ff {FF fast}} $corner] tag flow_corner

if {$timer eq "view"} {
    # Read the corner's cells and the partitions' views of it
    set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set libraries {}
    foreach pattern {AO_*VT_@_nldm_211120.lib.gz INVBUF_*VT_@_nldm_220122.lib.gz OA_*VT_@_nldm_211120.lib.gz
                     SIMPLE_*VT_@_nldm_211120.lib.gz SEQ_*VT_@_nldm_220123.lib} {
        foreach lib [glob $platform/asap7sc7p5t_[string map [list @ $tag] $pattern]] {
            if {[string match *SRAM* $lib]} continue
            lappend libraries $lib
        }
    }
    lappend libraries $platform/fakeregfile_64x64.lib $platform/fakeregfile_128x64.lib
    foreach level {tm_qsched tm_bufmgr} {
        lappend libraries $build/flow/handoff/${level}_$flow_corner.lib
    }
    suppress_msg 1212
    foreach lib $libraries {
        read_liberty $lib
    }
    puts "view_flat: views $build/flow/handoff/*_$flow_corner.lib with the $tag cells"

    # Load the routed top with the corner's extraction if the flow wrote one
    set results $build/flow/tm_slice/results/asap7/tm_slice/base
    read_db $results/6_final.odb
    set spef $results/6_final_$flow_corner.spef
    if {![file exists $spef]} {
        set spef $results/6_final.spef
    }
    read_spef $spef
    puts "view_flat: top $results/6_final.odb, parasitics [file tail $spef]"

    # Constrain the top as its flow does once the tree is built
    set ::env(REPO) $repo
    set ::env(SIGNOFF_MODE) func
    set ::clock_tree_built 1
    read_sdc $repo/constraints/tm_slice/tm_slice.sdc
    set_propagated_clock [all_clocks]
} else {
    # Link, annotate and constrain the slice as flat timing does
    set ::flat_load_only 1
    source $repo/scripts/flow/flat_timing.tcl
}
puts "view_flat: $timer timing at $corner loaded ([expr {[clock seconds] - $begun}] s)"

set failures 0

proc fail {message} {
    global failures
    puts "view_flat: FAIL $message"
    incr failures
}

# Worst setup and hold slack in ps of the paths through a pin, or none.
# Search the paths rather than read the slack of the pin's vertex. A
# vertex holds one required time, with the clock reconvergence credit of
# the worst path into each endpoint. Paths from the top share less of
# the tree, and on routing-13 the vertex read the head path into
# u_qsched0 49.4 ps better than the path.
proc through {pin} {
    set worst [dict create max none min none]
    foreach end [find_timing_paths -through $pin -path_delay min_max -group_path_count 1] {
        set side [$end min_max]
        if {$side ni {max min}} {
            fail "a path through [get_full_name $pin] has the side '$side'"
            continue
        }
        set slack [sta::time_sta_ui [$end slack]]
        if {[dict get $worst $side] eq "none" || $slack < [dict get $worst $side]} {
            dict set worst $side $slack
        }
    }
    return [lmap side {max min} {
        set slack [dict get $worst $side]
        expr {$slack eq "none" ? $slack : [format %.3f $slack]}
    }]
}

# Leaf pins on the far side of a partition pin in flat timing: the
# loads of its net inside the partition for an input, the loads and
# ports of the whole net outside for an output
proc far_loads {pin instance} {
    set input [expr {[get_property $pin direction] eq "input"}]
    set net [expr {$input ? [[$pin term] net] : [$pin net]}]
    if {$net eq "NULL"} {
        return {}
    }
    set pins [expr {$input ? [$net pin_iterator] : [$net connected_pin_iterator]}]
    set loads {}
    while {[$pins has_next]} {
        set other [$pins next]
        if {![$other is_load] || [string match $instance/* [get_full_name $other]] != $input} continue
        if {[$other is_leaf] || [$other is_top_level_port]} {
            lappend loads $other
        } elseif {$input} {
            fail "[get_full_name $pin] reaches the hierarchical pin [get_full_name $other] inside the partition"
        }
    }
    $pins finish
    return $loads
}

# Name the registers that launch into the loads when every one of them
# has its clock stopped in this mode, as the scan observation flops have
# outside test. A clocked register or a port among them gives none.
proc unclocked_launch {loads} {
    set found {}
    foreach start [get_fanin -to $loads -flat -startpoints_only] {
        if {[$start is_top_level_port]} {
            return {}
        }
        set pins [[$start instance] pin_iterator]
        while {[$pins has_next]} {
            set pin [$pins next]
            if {[get_property $pin is_register_clock] && [llength [get_property $pin clocks]]} {
                $pins finish
                return {}
            }
        }
        $pins finish
        lappend found [string map {\\ {}} [get_full_name [$start instance]]]
    }
    return $found
}

# Record each partition pin but the clock and the static test controls
set copies {u_qsched0 tm_qsched u_qsched1 tm_qsched u_qsched2 tm_qsched u_qsched3 tm_qsched u_bufmgr tm_bufmgr}
set file [open $output w]
puts $file [join {pin direction setup hold loads logic unclocked} \t]
set count 0
foreach {instance level} $copies {
    set cell [get_cells -quiet $instance]
    if {![llength $cell] || [get_property $cell ref_name] ne $level} {
        fail "$instance is not an instance of $level"
        continue
    }
    set pins [get_pins -quiet -of_objects $cell]
    if {![llength $pins]} {
        fail "$instance has no pins in the $timer timing"
        continue
    }
    set worst_setup {}
    set worst_hold {}
    foreach pin $pins {
        set name [string map {\\ {}} [get_full_name $pin]]
        regsub {\[\d+\]$} [string range $name [string length $instance/] end] {} port
        if {$port in {clk test_mode scan_en}} continue
        lassign [through $pin] setup hold

        # Find what stands beyond the pin in flat timing
        set loads -
        set logic [sta::pin_sim_logic_value $pin]
        set unclocked -
        if {$timer eq "flat"} {
            set far [far_loads $pin $instance]
            set loads [llength $far]
            set logic [expr {$loads ? [sta::pin_sim_logic_value [lindex $far 0]] : "X"}]
            if {$loads && "none" in [list $setup $hold]} {
                set registers [unclocked_launch $far]
                if {[llength $registers]} {
                    set unclocked [join $registers ,]
                }
            }
        }
        puts $file [join [list $name [get_property $pin direction] $setup $hold $loads $logic $unclocked] \t]
        incr count

        # Keep the copy's worst pins for the progress line
        if {$setup ne "none" && ($worst_setup eq "" || $setup < [lindex $worst_setup 1])} {
            set worst_setup [list $name $setup]
        }
        if {$hold ne "none" && ($worst_hold eq "" || $hold < [lindex $worst_hold 1])} {
            set worst_hold [list $name $hold]
        }
    }
    if {$worst_setup eq "" || $worst_hold eq ""} {
        fail "$instance has no setup or no hold slack on any pin at $corner"
        continue
    }
    puts [format "view_flat: %s at %s %s, worst setup %.1f ps at %s, worst hold %.1f ps at %s (%d s)" $timer $corner \
        $instance {*}[lreverse $worst_setup] {*}[lreverse $worst_hold] [expr {[clock seconds] - $begun}]]
}
close $file
puts "view_flat: $timer at $corner, $count partition pins written to $output"
puts "view_flat: $timer at $corner done, failures $failures ([expr {[clock seconds] - $begun}] s)"
exit [expr {$failures ? 1 : 0}]
