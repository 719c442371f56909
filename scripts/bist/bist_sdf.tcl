# Flat SDF of the routed slice

set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set output $::env(BIST_SDF_OUT)
set corner $::env(BIST_SDF_CORNER)
set netlists [dict create tm_slice $::env(BIST_SLICE_NETLIST) tm_qsched $::env(BIST_QSCHED_NETLIST) \
    tm_bufmgr $::env(BIST_BUFMGR_NETLIST)]
set failures 0

proc fail {message} {
    global failures
    puts "bist_sdf: FAIL $message"
    incr failures
}

# Libraries of the corner; the register files have a typical view only
lassign [dict get {ss {SS slow} tt {TT typical} ff {FF fast}} $corner] tag flow_corner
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
    puts "bist_sdf: netlist $level [dict get $netlists $level]"
    read_verilog [dict get $netlists $level]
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

# Parasitics of the top and of every partition copy, beside each netlist
foreach {instance level} [concat {{} tm_slice} $partitions] {
    set stem [file rootname [dict get $netlists $level]]
    set file $stem.spef
    if {[file exists ${stem}_$flow_corner.spef]} {
        set file ${stem}_$flow_corner.spef
    }
    if {![file exists $file]} {
        fail "no parasitics $file for $level"
        exit 1
    }
    if {$instance in {{} u_qsched0 u_bufmgr}} {
        puts "bist_sdf: parasitics of $level from $file"
    }
    set path [expr {$instance eq "" ? {} : [list -path $instance]}]
    read_spef -name $corner {*}$path $file
}

# Delays at the corner in the mbist mode
set_mode mbist
define_scene $corner -mode mbist -liberty $libraries -spef $corner
with_output_to_variable annotation [list report_parasitic_annotation -name $corner]
if {[regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
    puts "bist_sdf: $count driven nets without parasitics at $corner, which STA times with their pin loads alone"
}
write_sdf -scene $corner -divider . -digits 4 -no_timestamp $output
puts "bist_sdf: wrote $output at $corner"

# Mean clock arrival at the top's own registers. The chip clocks the
# slice's ports at that point, which the top's port budgets count from,
# so the bench drives and samples the ports on a clock delayed by it.
create_clock -name clk -period 1066.7 [get_ports clk]
set_propagated_clock [get_clocks clk]

# Hold the clock mux on clk, as the mbist mode does. Left free, the
# select gave late arrivals 440 ps over the early ones.
set_case_analysis 0 [get_ports {test_mode scan_en}]
set arrivals {}
foreach pin [all_registers -clock_pins] {
    if {[lindex [split [get_full_name $pin] /] 0] in [dict keys $partitions]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]
        || abs($early) > 1e6 || abs($late) > 1e6} continue
    lappend arrivals [expr {($early + $late) / 2.0}]
}
if {![llength $arrivals]} {
    fail "$corner: no top register has a clock arrival"
    exit 1
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set file [open $::env(BIST_SDF_LATENCY_OUT) w]
puts $file [format %.4f [expr {$mean / 1000.0}]]
close $file
puts [format "bist_sdf: mean clock arrival of %d top registers at %s %.1f ps" [llength $arrivals] $corner $mean]
