# Scan flop replacement

# The flow's scan_replace fails on ASAP7, so every DFFHQNxN is replaced
# here by SDFHxN of the same threshold voltage. Both have only QN and the
# same polarity (QN is the inverse of the captured data), so D, CLK and
# QN move across unchanged. SE goes to scan_en and SI to a tie-low until
# the chains are stitched.
proc scan_replace_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]

    set scan_enable [$block findNet scan_en]
    if {$scan_enable eq "NULL"} {
        error "scan: no scan_en net in [$block getName]"
    }

    # Tie-low net for SI, split into one tie a flop below
    lassign $::env(TIELO_CELL_AND_PORT) tie_cell tie_port
    set tie_net [odb::dbNet_create $block scan_si_tie]
    set tie [odb::dbInst_create $block [$db findMaster $tie_cell] scan_si_tie]
    [$tie findITerm $tie_port] connect $tie_net

    set flops {}
    foreach inst [$block getInsts] {
        if {[regexp {^DFFHQNx[0-9]} [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }

    set replaced 0
    foreach inst $flops {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master -> drive vt]} {
            error "scan: no scan twin for $master"
        }
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        if {$scan_master eq "NULL"} {
            error "scan: SDFHx${drive}_ASAP7_75t_$vt not in the library"
        }
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $scan_enable
        [$scan findITerm SI] connect $tie_net
        incr replaced
    }

    set left 0
    foreach inst [$block getInsts] {
        if {[string match DFF* [[$inst getMaster] getName]]} {
            incr left
        }
    }
    if {$left} {
        error "scan: $left flops have no scan twin"
    }

    set tie_lib [get_name [get_property [lindex [get_lib_cell $tie_cell] 0] library]]
    repair_tie_fanout -separation $::env(TIE_SEPARATION) $tie_lib/$tie_cell/$tie_port
    puts "scan: $replaced flops replaced by SDFH"
}
