# Clock tree shift from the estimate to the routed result

set repo [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set level $::env(TREE_LEVEL)
set corner $::env(TREE_CORNER)
set stage $::env(TREE_STAGE)
set design $::env(TREE_DESIGN)
set table $::env(TREE_TABLE)
set platform $::env(FLOW_HOME)/platforms/asap7
set prefix "tree_shift: $level $corner"

proc fail {message} {
    global prefix
    puts "$prefix FAIL $message"
    exit 1
}

# Check the inputs
if {$stage ni {cts final}} {
    fail "unknown stage $stage"
}
if {![file isfile $design]} {
    fail "no database at $design"
}
if {$stage eq "final"} {
    set spef $::env(TREE_SPEF)
    if {![file isfile $spef]} {
        fail "no SPEF at $spef"
    }
    if {![file isfile $table]} {
        fail "no arrivals from the tree estimate at $table"
    }
    set limit $::env(TREE_LIMIT)
    if {![string is double -strict $limit]} {
        fail "limit $limit is not a number"
    }
}

# Read the corner's libraries, as the flow lists them
set tag [dict get {ss SS ff FF} $corner]
suppress_message STA 1212
foreach pattern {AO_*VT_@_nldm_211120.lib.gz INVBUF_*VT_@_nldm_220122.lib.gz OA_*VT_@_nldm_211120.lib.gz
                 SIMPLE_*VT_@_nldm_211120.lib.gz SEQ_*VT_@_nldm_220123.lib} {
    set libraries {}
    foreach lib [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_[string map [list @ $tag] $pattern]] {
        if {![string match *SRAM* $lib]} {
            lappend libraries $lib
        }
    }
    if {[llength $libraries] != 3} {
        fail "found [llength $libraries] of the 3 threshold flavours of $pattern at $tag"
    }
    foreach lib $libraries {
        read_liberty $lib
    }
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
    set lib $platform/lib/NLDM/$macro.lib
    if {![file isfile $lib]} {
        fail "no Liberty view at $lib"
    }
    read_liberty $lib
}

# Load the database
puts "$prefix $stage from $design"
read_db $design
if {[[ord::get_db_block] getName] ne $level} {
    fail "$design holds [[ord::get_db_block] getName], not $level"
}

# Read the level's SDC in mode flow. SIGNOFF_CORNER is cleared because
# it puts a driver on the clock port, which the flow leaves off, and the
# OCV derates are taken off so that the arrivals are the tree's own.
set ::env(REPO) $repo
set ::env(SIGNOFF_MODE) flow
unset -nocomplain ::env(SIGNOFF_CORNER)
set ::clock_tree_built 1
read_sdc $repo/constraints/$level/$level.sdc
set_propagated_clock [all_clocks]
unset_timing_derate

# Estimate the tree's wires as the flow does after the tree
if {$stage eq "cts"} {
    puts "$prefix parasitics estimated from the placement, clock wires on M5"
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# Read the extraction and check that it covers every loaded net
if {$stage eq "final"} {
    puts "$prefix spef $spef"
    read_spef $spef
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        fail "report_parasitic_annotation gave no driver counts"
    }
    set missing {}
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set pin [get_pins -quiet $name]
        set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
        if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            lappend missing $name
        }
    }
    if {[llength $missing] || $partial} {
        fail "[file tail $spef] leaves [llength $missing] loaded nets without parasitics\
            and $partial partly annotated (first: [join [lrange $missing 0 2] {, }])"
    }
}

# Collect the register and register-file clock pins
set sinks [all_registers -clock_pins]
foreach macro [get_cells -quiet -filter "ref_name =~ fakeregfile_*"] {
    lappend sinks {*}[get_pins [get_full_name $macro]/rclk] {*}[get_pins [get_full_name $macro]/wclk]
}
set sinks [lsort -unique $sinks]
if {![llength $sinks]} {
    fail "no register clock pin found"
}

# Kind of each cell master, cached
set kinds [dict create]
proc master_kind {master} {
    global kinds
    if {![dict exists $kinds $master]} {
        set cell [lindex [get_lib_cells -quiet */$master] 0]
        if {[string match ICGx* $master]} {
            dict set kinds $master gate
        } elseif {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
            dict set kinds $master repeater
        } else {
            dict set kinds $master other
        }
    }
    return [dict get $kinds $master]
}

# Trace a clock pin back through buffers and inverters to the first
# clock gate, or to the clock port for the free tree. Each gate is
# traced further up in turn, to collect every cell of the tree.
set groups [dict create]
set tree_cells [dict create]
proc tree_group {iterm} {
    global groups tree_cells
    set visited {}
    set found {}
    for {set depth 0} {$depth < 100 && ![llength $found]} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            set found [list error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is unconnected"]
            break
        }
        set net_name [$net getName]
        if {[dict exists $groups $net_name]} {
            set found [dict get $groups $net_name]
            break
        }
        lappend visited $net_name
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set found [list free [$bterm getName]]
            }
        }
        if {[llength $found]} break
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            set found [list error "net $net_name has no driver"]
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set kind [master_kind $master]
        if {$kind eq "other"} {
            set found [list error "[$inst getName] ($master) in the tree is neither a buffer nor a clock gate"]
            break
        }
        dict set tree_cells [$inst getName] $master
        set input [expr {$kind eq "gate" ? [$inst findITerm CLK] : "NULL"}]
        foreach candidate [$inst getITerms] {
            if {$kind eq "repeater" && [$candidate isInputSignal]} {
                set input $candidate
            }
        }
        if {$input eq "NULL"} {
            set found [list error "[$inst getName] ($master) has no clock input"]
        } elseif {$kind eq "gate"} {
            set found [list gate [string map {\\ {}} [$inst getName]]]
            set above [tree_group $input]
            if {[lindex $above 0] eq "error"} {
                set found $above
            }
        } else {
            set iterm $input
        }
    }
    if {![llength $found]} {
        set found [list error "no gate or port within 100 cells above [lindex $visited 0]"]
    }
    foreach net_name $visited {
        dict set groups $net_name $found
    }
    return $found
}

# Rise arrival of each sink from the clock port
proc sink_arrivals {sinks} {
    set origin [get_property [[sta::top_instance] find_pin clk] arrival_max_rise]
    if {![string is double -strict $origin]} {
        fail "clk has no arrival ($origin)"
    }
    set arrivals [dict create]
    set errors {}
    foreach pin $sinks {
        set name [get_full_name $pin]
        set arrival [get_property $pin arrival_max_rise]
        if {![llength [get_property $pin clocks]] || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
            lappend errors "$name has no clock arrival ($arrival)"
            continue
        }
        dict set arrivals $name [expr {$arrival - $origin}]
    }
    if {[llength $errors]} {
        fail "[llength $errors] sinks without a clock arrival (first: [lindex $errors 0])"
    }
    return $arrivals
}

# Measure and group the sinks
set arrivals [sink_arrivals $sinks]
set sink_groups [dict create]
set errors {}
foreach pin $sinks {
    lassign [tree_group [sta::sta_to_db_pin $pin]] kind group
    if {$kind eq "error"} {
        lappend errors $group
    } elseif {$kind eq "free"} {
        dict set sink_groups [get_full_name $pin] free
    } else {
        dict set sink_groups [get_full_name $pin] $group
    }
}
if {[llength $errors]} {
    fail "[llength $errors] sinks not traced to a gate or the clock port (first: [lindex $errors 0])"
}

# Measure each gate at its clock input, which splits a group's shift
# into the tree above the gate and the gate with its own tree
set gate_arrivals [dict create]
set origin [get_property [[sta::top_instance] find_pin clk] arrival_max_rise]
dict for {name master} $tree_cells {
    if {[master_kind $master] ne "gate"} continue
    set pin [get_pins -quiet $name/CLK]
    set arrival [expr {[llength $pin] == 1 ? [get_property $pin arrival_max_rise] : "none"}]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        fail "clock gate $name has no clock arrival at its CLK pin ($arrival)"
    }
    dict set gate_arrivals [string map {\\ {}} $name] [expr {$arrival - $origin}]
}
set group_count [llength [lsort -unique [dict values $sink_groups]]]
puts [format "%s %s %d sinks on %d trees, %d tree cells" $prefix $stage [dict size $arrivals] $group_count \
    [dict size $tree_cells]]

# Write the estimate's arrivals for the routed session
if {$stage eq "cts"} {
    set out [open $table w]
    puts $out [list tree_shift $level $corner $design]
    dict for {name arrival} $arrivals {
        puts $out [list sink $name [dict get $sink_groups $name] $arrival]
    }
    dict for {name master} $tree_cells {
        puts $out [list cell $name $master]
    }
    dict for {name arrival} $gate_arrivals {
        puts $out [list gate $name $arrival]
    }
    close $out
    puts "$prefix cts done"
    exit 0
}

# Read the estimate's arrivals back
set in [open $table]
set header [gets $in]
if {[catch {lrange $header 0 2} found] || $found ne [list tree_shift $level $corner]} {
    fail "$table is not a $level $corner table (header: $header)"
}
set estimates [dict create]
set estimate_cells [dict create]
set estimate_gates [dict create]
set line_number 1
while {[gets $in line] >= 0} {
    incr line_number
    if {[catch {llength $line} words]} {
        fail "$table line $line_number unparsed: $line"
    } elseif {$words == 4 && [lindex $line 0] eq "sink" && [string is double -strict [lindex $line 3]]} {
        dict set estimates [lindex $line 1] [lrange $line 2 3]
    } elseif {$words == 3 && [lindex $line 0] eq "cell"} {
        dict set estimate_cells [lindex $line 1] [lindex $line 2]
    } elseif {$words == 3 && [lindex $line 0] eq "gate" && [string is double -strict [lindex $line 2]]} {
        dict set estimate_gates [lindex $line 1] [lindex $line 2]
    } else {
        fail "$table line $line_number unparsed: $line"
    }
}
close $in
if {![dict size $estimates] || ![dict size $estimate_cells]} {
    fail "$table holds [dict size $estimates] sinks and [dict size $estimate_cells] tree cells"
}
foreach name [dict keys $gate_arrivals] {
    if {![dict exists $estimate_gates $name]} {
        fail "$table has no arrival at the clock gate $name"
    }
}

# Check that both stages have the same sinks on the same gates
set unmatched 0
set regrouped 0
dict for {name group} $sink_groups {
    if {![dict exists $estimates $name]} {
        incr unmatched
    } elseif {[lindex [dict get $estimates $name] 0] ne $group} {
        incr regrouped
    }
}
incr unmatched [expr {[dict size $estimates] - ([dict size $sink_groups] - $unmatched)}]
if {$unmatched || $regrouped} {
    fail "the trees differ between the stages: $unmatched sinks in one only, $regrouped on another gate"
}

# Count the tree cells that the later steps added, removed or swapped
set added 0
set swapped {}
dict for {name master} $tree_cells {
    if {![dict exists $estimate_cells $name]} {
        incr added
    } elseif {[dict get $estimate_cells $name] ne $master} {
        lappend swapped $name
    }
}
set removed [expr {[dict size $estimate_cells] - ([dict size $tree_cells] - $added)}]
set changes [dict create]
foreach name $swapped {
    dict incr changes "[dict get $estimate_cells $name] to [dict get $tree_cells $name]"
}
puts [format "%s tree cells %d at the estimate, %d routed: %d added, %d removed, %d swapped%s" \
    $prefix [dict size $estimate_cells] [dict size $tree_cells] $added $removed [llength $swapped] \
    [expr {[dict size $changes] ? " ([join [lmap {change count} $changes {string cat $count " " $change}] {, }])" : ""}]]

# Time the routed wires again with the estimate's cells swapped back.
# A swap keeps the cell's footprint and pins, so the extraction still
# applies, and the difference is the share of the wires alone.
set wire_arrivals $arrivals
if {[llength $swapped]} {
    foreach name $swapped {
        set master [[ord::get_db] findMaster [dict get $estimate_cells $name]]
        if {$master eq "NULL"} {
            fail "no master [dict get $estimate_cells $name] to swap $name back to"
        }
        [[ord::get_db_block] findInst $name] swapMaster $master
    }
    set wire_arrivals [sink_arrivals $sinks]
    puts "$prefix [llength $swapped] swapped tree cells timed again with their cells at the estimate"
}

# Pair each sink's arrivals and sort them into groups
set members [dict create]
dict for {name routed} $arrivals {
    set estimate [lindex [dict get $estimates $name] 1]
    dict lappend members [dict get $sink_groups $name] \
        [list $estimate $routed [expr {$routed - $estimate}] [expr {[dict get $wire_arrivals $name] - $estimate}] $name]
}
if {![dict exists $members free]} {
    fail "no sink on the free tree"
}
if {[dict size $members] < 2} {
    fail "no sink behind a clock gate"
}

# Count, means, and the largest and smallest shift of a group
proc statistics {entries} {
    set count [llength $entries]
    set sums {0.0 0.0 0.0 0.0}
    foreach entry $entries {
        set sums [lmap sum $sums value [lrange $entry 0 3] {expr {$sum + $value}}]
    }
    set sorted [lsort -real -index 2 $entries]
    return [list $count {*}[lmap sum $sums {expr {$sum / $count}}] \
        [lindex $sorted end 2] [lindex $sorted 0 2] [lindex $sorted end 4]]
}

# Print the group table, free tree first
puts "$prefix columns in ps: mean arrival at the estimate and routed, mean shift, largest and smallest\
    shift of one sink, mean shift with the swapped tree cells as at the estimate (wires), shift at the gate's clock input"
set width [tcl::mathfunc::max {*}[lmap group [dict keys $members] {string length $group}]]
puts [format "%s %-*s %6s %9s %9s %7s %8s %8s %7s %7s" $prefix $width group sinks estimate routed shift largest smallest wires "at gate"]
set means [dict create]
set wire_means [dict create]
foreach group [list free {*}[lsort -dictionary [lsearch -all -inline -not -exact [dict keys $members] free]]] {
    lassign [statistics [dict get $members $group]] count estimate routed shift wires largest smallest
    dict set means $group $shift
    dict set wire_means $group $wires
    set at_gate ""
    if {$group ne "free"} {
        set at_gate [format %+.1f [expr {[dict get $gate_arrivals $group] - [dict get $estimate_gates $group]}]]
    }
    puts [format "%s %-*s %6d %9.1f %9.1f %+7.1f %+8.1f %+8.1f %+7.1f %7s" \
        $prefix $width $group $count $estimate $routed $shift $largest $smallest $wires $at_gate]
}

# Split the free tree into registers and register-file clock pins
set free_kinds [dict create]
foreach entry [dict get $members free] {
    dict lappend free_kinds [expr {[regexp {/[rw]clk$} [lindex $entry 4]] ? "register-file pins" : "registers"}] $entry
}
dict for {kind entries} $free_kinds {
    lassign [statistics $entries] count estimate routed shift wires largest smallest sink
    puts [format "%s free tree %s: %d, shift mean %+.1f largest %+.1f smallest %+.1f ps, largest at %s" \
        $prefix $kind $count $shift $largest $smallest $sink]
}

# Rank the gated groups by their shift over the free tree's
proc ranked {means} {
    set free [dict get $means free]
    set relative {}
    dict for {group mean} $means {
        if {$group ne "free"} {
            lappend relative [list [expr {$mean - $free}] $group]
        }
    }
    return [lsort -real -decreasing -index 0 $relative]
}
set relative [ranked $means]
lassign [lindex $relative 0] top_shift top_group
lassign [lindex $relative end] bottom_shift
puts [format "%s headline: largest gated shift over the free tree %+.1f ps (%s, %+.1f ps against %+.1f ps), smallest %+.1f ps, limit %.1f ps" \
    $prefix $top_shift $top_group [dict get $means $top_group] [dict get $means free] $bottom_shift $limit]
if {[llength $swapped]} {
    set wire_relative [ranked $wire_means]
    lassign [lindex $wire_relative 0] wire_shift wire_group
    puts [format "%s wires alone, with the swapped tree cells as at the estimate: largest gated shift over the free tree %+.1f ps (%s)" \
        $prefix $wire_shift $wire_group]
}

# Judge the gated trees against the limit
set over [llength [lmap entry $relative {expr {[lindex $entry 0] > $limit ? 1 : [continue]}}]]
if {$over} {
    puts [format "%s FAIL %d of %d gated trees shift more than %.1f ps against the free tree, largest %+.1f ps (%s)" \
        $prefix $over [llength $relative] $limit $top_shift $top_group]
} else {
    puts [format "%s ok   every gated tree within %.1f ps of the free tree" $prefix $limit]
}
puts "$prefix final done"
exit [expr {$over ? 1 : 0}]
