# Flat timing of the three cross-partition paths on the placed netlists
#
# Reads the top and both partitions' placed netlists and estimated
# parasitics from VIEW_DIR, links the slice with every partition copy,
# and times the candidate, link-read and head paths at the slow corner.

set views $::env(VIEW_DIR)
set platform $::env(PLATFORM_DIR)/lib/NLDM

# Slow libraries, macros included
define_corners slow
foreach pattern {AO_*VT_SS_nldm_211120.lib.gz INVBUF_*VT_SS_nldm_220122.lib.gz OA_*VT_SS_nldm_211120.lib.gz
                 SIMPLE_*VT_SS_nldm_211120.lib.gz SEQ_*VT_SS_nldm_220123.lib} {
    foreach lib [glob $platform/asap7sc7p5t_$pattern] {
        if {[string match *SRAM* $lib]} continue
        read_liberty -corner slow $lib
    }
}
read_liberty -corner slow $platform/fakeregfile_64x64.lib
read_liberty -corner slow $platform/fakeregfile_128x64.lib

# Netlists: the partitions' modules replace the top's black boxes
read_verilog $views/tm_qsched.v
read_verilog $views/tm_bufmgr.v
read_verilog $views/tm_slice.v
link_design tm_slice

# Parasitics, each partition copy at its own path
read_spef $views/tm_slice_slow.spef
foreach instance {u_qsched0 u_qsched1 u_qsched2 u_qsched3} {
    read_spef -path $instance $views/tm_qsched_slow.spef
}
read_spef -path u_bufmgr $views/tm_bufmgr_slow.spef

# Top constraints in func mode, and the macro derate of the partitions
set ::env(SIGNOFF_MODE) func
read_sdc $::env(REPO)/constraints/tm_slice/tm_slice.sdc
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]

# Each path by the partition pins it crosses
set paths {
    candidate {u_qsched*/cand_*}
    link_read {u_bufmgr/link_read_*}
    head      {u_qsched*/head_*}
}
set worst_total 1e9
foreach {name pins} $paths {
    set through [get_pins $pins]
    if {![llength $through]} {
        error "cross_paths: no pin matches $pins"
    }
    set ends [find_timing_paths -through $through -path_delay max -group_path_count 1]
    if {![llength $ends]} {
        error "cross_paths: no path through $pins"
    }
    set slack [sta::time_sta_ui [[lindex $ends 0] slack]]
    puts [format "cross_paths: %-9s slack %.1f ps" $name $slack]
    report_checks -through $through -path_delay max -fields {fanout cap} -digits 1
}

# Copies: the candidate path from each scheduler
foreach instance {u_qsched0 u_qsched1 u_qsched2 u_qsched3} {
    set ends [find_timing_paths -through [get_pins $instance/cand_*] -path_delay max]
    puts [format "cross_paths: candidate from %s slack %.1f ps" $instance [sta::time_sta_ui [[lindex $ends 0] slack]]]
    set ends [find_timing_paths -through [get_pins $instance/head_*] -path_delay max]
    puts [format "cross_paths: head into %s slack %.1f ps" $instance [sta::time_sta_ui [[lindex $ends 0] slack]]]
}
