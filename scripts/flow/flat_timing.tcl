# Flat timing of the slice in one mode at one corner

set repo [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set mode $::env(FLAT_MODE)
set source_dir $::env(FLAT_SOURCE)
set layout $::env(FLAT_LAYOUT)
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set failures 0
set started [clock seconds]

proc fail {message} {
    global failures
    puts "flat_timing: FAIL $message"
    incr failures
}

proc ps {value} {
    return [format %.1f [sta::time_sta_ui $value]]
}

# Input files of a level, from the routed flow or a folder of views. A
# SPEF extracted at the corner is taken first, else the single one.
proc level_netlist {level} {
    global source_dir layout
    if {[info exists ::env(FLAT_NETLIST_$level)]} {
        return $::env(FLAT_NETLIST_$level)
    }
    if {$layout eq "routed"} {
        return $source_dir/$level/results/asap7/$level/base/6_final.v
    }
    return $source_dir/$level.v
}

proc level_spef {level corner} {
    global source_dir layout
    if {[info exists ::env(FLAT_SPEF_$level)]} {
        return $::env(FLAT_SPEF_$level)
    }
    if {[info exists ::env(FLAT_SIGNOFF)]} {
        return $::env(FLAT_SIGNOFF)/$level/parasitics/[dict get {slow SS fast FF} $corner].spef
    }
    if {$layout eq "routed"} {
        set stem $source_dir/$level/results/asap7/$level/base/6_final
    } else {
        set stem $source_dir/$level
    }
    if {[file exists ${stem}_$corner.spef]} {
        return ${stem}_$corner.spef
    }
    return $stem.spef
}

# Libraries of the corner: SS for setup and hold, FF for hold. The
# register files have a typical view only, which serves every corner.
set corner $::env(FLAT_CORNER)
lassign [dict get {ss {SS slow} ff {FF fast}} $corner] tag flow_corner
set libraries {}
suppress_msg 1212
foreach pattern {AO_*VT_@_nldm_211120.lib.gz INVBUF_*VT_@_nldm_220122.lib.gz OA_*VT_@_nldm_211120.lib.gz
                 SIMPLE_*VT_@_nldm_211120.lib.gz SEQ_*VT_@_nldm_220123.lib} {
    foreach lib [glob $platform/asap7sc7p5t_[string map [list @ $tag] $pattern]] {
        if {[string match *SRAM* $lib]} continue
        lappend libraries $lib
    }
}
lappend libraries $platform/fakeregfile_64x64.lib $platform/fakeregfile_128x64.lib
foreach lib $libraries {
    read_liberty $lib
}

# Link the slice with the partitions' own netlists
set partitions {u_qsched0 tm_qsched u_qsched1 tm_qsched u_qsched2 tm_qsched u_qsched3 tm_qsched u_bufmgr tm_bufmgr}
foreach level {tm_qsched tm_bufmgr tm_slice} {
    set netlist [level_netlist $level]
    puts "flat_timing: netlist $level $netlist"
    read_verilog $netlist
}
link_design tm_slice
foreach {instance level} $partitions {
    set cell [get_cells -quiet $instance]
    if {![llength $cell] || ![get_property $cell is_hierarchical] || [get_property $cell ref_name] ne $level} {
        fail "$instance is not linked to the netlist of $level"
    }
}
if {$failures} {
    exit 1
}

# Parasitics of the top and of every partition copy. The flow names the
# corners slow and fast.
foreach {instance level} [concat {{} tm_slice} $partitions] {
    set file [level_spef $level $flow_corner]
    set path [expr {$instance eq "" ? {} : [list -path $instance]}]
    if {![file exists $file]} {
        fail "no parasitics for $level at $corner: $file"
        exit 1
    }
    if {$instance in {{} u_qsched0 u_bufmgr}} {
        set extraction [expr {[string match *_$flow_corner.spef $file] || [info exists ::env(FLAT_SIGNOFF)] ? "extracted at $flow_corner" : "one extraction for every corner"}]
        puts "flat_timing: spef at $corner $level $file ($extraction)"
    }
    read_spef -name $corner {*}$path $file
}

# One scene for the corner in this mode
set_mode $mode
define_scene $corner -mode $mode -liberty $libraries -spef $corner

# Check the annotation: every driven net must have parasitics. A port
# or pin that drives no load has none.
with_output_to_variable annotation [list report_parasitic_annotation -name $corner -report_unannotated]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "report_parasitic_annotation gave no driver counts at $corner"
    exit 1
}
set missing {}
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
    } else {
        set net [get_nets -quiet $name]
    }
    if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend missing $name
    }
    if {[llength $missing] > 100} break
}
if {[llength $missing] || $partial} {
    set number [expr {[llength $missing] > 100 ? "over 100" : [llength $missing]}]
    fail "$corner: $number driven nets without parasitics and $partial partly annotated (first: [lrange $missing 0 2])"
    exit 1
}
puts "flat_timing: parasitics on every driven net at $corner ($count unannotated drivers have no load)"

# Constraints of the top in this mode. The register files keep the
# partitions' derate, set first because the constraints time the design
# once to find the mean clock arrival that the port budgets count from.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set ::env(REPO) $repo
set ::env(SIGNOFF_MODE) $mode
if {$::env(FLAT_CLOCKS) eq "propagated"} {
    set ::clock_tree_built 1
}
read_sdc -mode $mode $repo/constraints/tm_slice/tm_slice.sdc
if {$::env(FLAT_CLOCKS) eq "propagated"} {
    set_propagated_clock [all_clocks]
}
puts "flat_timing: mode $mode, clocks $::env(FLAT_CLOCKS), [llength [get_cells -hierarchical -quiet *]] instances ([expr {[clock seconds] - $started}] s)"

# Stop here when a script sources this one for the linked slice alone
if {[info exists ::flat_load_only]} {
    return
}

# Find the port reference: the top's own register nearest the mean clock
# arrival of the top's registers, as the top's sign-off takes it with the
# partitions as blocks. The mean over the flat design's registers would
# lie a partition tree later, since the partitions hold most registers.
if {[info exists ::env(FLAT_REFERENCE_ONLY)]} {
    set top_pins {}
    foreach pin [all_registers -clock_pins] {
        set name [get_full_name $pin]
        if {[lindex [split $name /] 0] in [dict keys $partitions]} continue
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]
            || abs($early) > 1e6 || abs($late) > 1e6} continue
        lappend top_pins [list $name [expr {($early + $late) / 2.0}]]
    }
    if {![llength $top_pins]} {
        fail "$corner: no top register has a clock arrival"
        exit 1
    }
    set total 0.0
    foreach entry $top_pins {
        set total [expr {$total + [lindex $entry 1]}]
    }
    set mean [expr {$total / [llength $top_pins]}]
    set nearest {}
    foreach entry $top_pins {
        set offset [expr {abs([lindex $entry 1] - $mean)}]
        if {$nearest eq "" || $offset < [lindex $nearest 1]} {
            set nearest [list [lindex $entry 0] $offset [lindex $entry 1]]
        }
    }
    puts [format "flat_timing: mean clock arrival of %d top registers at %s %.1f ps" [llength $top_pins] $corner $mean]
    puts [format "flat_timing: port reference at %s %s (%.1f ps)" $corner [lindex $nearest 0] [lindex $nearest 2]]
    exit 0
}

# Worst and total slack: setup at SS, hold at SS and FF
set checks [dict get {ss {ss max ss min} ff {ff min}} $corner]
set worst_setup {}
set worst_hold {}
proc keep {check slack} {
    global worst_setup worst_hold
    if {$check eq "max"} {
        if {$worst_setup eq "" || $slack < $worst_setup} {
            set worst_setup $slack
        }
    } elseif {$worst_hold eq "" || $slack < $worst_hold} {
        set worst_hold $slack
    }
}
foreach {corner check} $checks {
    set scene [sta::find_scene $corner]
    set worst [sta::worst_slack_scene $scene $check]
    set total [sta::total_negative_slack_scene_cmd $scene $check]
    set name [expr {$check eq "max" ? "setup" : "hold"}]
    puts "flat_timing: $mode $corner $name WNS [ps $worst] ps TNS [ps $total] ps ([expr {[clock seconds] - $started}] s)"
    keep $check $worst
}

# Cross-partition paths by the partition pins they pass, each scheduler
# copy on its own for the candidate and head paths
set crossings {candidate u_qsched*/cand_* link_read u_bufmgr/link_read_* head u_qsched*/head_*}
foreach instance {u_qsched0 u_qsched1 u_qsched2 u_qsched3} {
    lappend crossings "candidate $instance" $instance/cand_* "head $instance" $instance/head_*
}
foreach {name pattern} $crossings {
    set through [get_pins -quiet $pattern]
    if {![llength $through]} {
        fail "$mode: no pin matches $pattern"
        continue
    }
    set line [format "flat_timing: %s %-19s" $mode $name]
    foreach {corner check} $checks {
        set kind [expr {$check eq "max" ? "setup" : "hold"}]
        set slack {}
        foreach end [find_timing_paths -through $through -path_delay $check -scenes $corner -group_path_count 1] {
            if {$slack eq "" || [$end slack] < $slack} {
                set slack [$end slack]
            }
        }
        if {$slack eq ""} {
            append line [format "  %s %s %8s   " $kind $corner none]
            fail "$mode: no $corner $kind path through $pattern"
        } else {
            append line [format "  %s %s %8s ps" $kind $corner [ps $slack]]
            keep $check $slack
        }
    }
    puts $line
    if {[llength [split $name]] == 1 && $corner eq "ss"} {
        report_checks -through $through -path_delay max -scenes ss -fields {fanout cap slew} -digits 1
    }
}

# Result of the mode at this corner
set setup_limit $::env(FLAT_SETUP_LIMIT)
if {$worst_setup ne "" && [ps $worst_setup] < $setup_limit} {
    fail "$mode: setup slack [ps $worst_setup] ps at SS, below $setup_limit ps"
    report_checks -path_delay max -scenes ss -group_path_count 1 -fields {fanout cap slew} -digits 1
}
if {$worst_hold ne "" && !$::env(FLAT_HOLD_JUDGED)} {
    puts "flat_timing: $mode hold reported only, the clocks are ideal"
} elseif {$worst_hold ne "" && $worst_hold < 0} {
    fail "$mode: hold slack [ps $worst_hold] ps at $corner"
    report_checks -path_delay min -scenes $corner -group_path_count 1 -digits 1
}
set setup [expr {$worst_setup eq "" ? "none" : "[ps $worst_setup] ps"}]
set hold [expr {$worst_hold eq "" ? "none" : "[ps $worst_hold] ps"}]
puts "flat_timing: mode $mode at $corner done, setup $setup, hold $hold, failures $failures ([expr {[clock seconds] - $started}] s)"
exit [expr {$failures ? 1 : 0}]
