# BIST, scan chain and macro map

set repo [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set output [expr {[info exists ::env(CHAIN_MAP_OUT)] ? $::env(CHAIN_MAP_OUT) : "$repo/doc/test_maps.rst"}]
set run [expr {[info exists ::env(CHAIN_MAP_RUN)] ? $::env(CHAIN_MAP_RUN) : ""}]
set bist_results [expr {[info exists ::env(CHAIN_MAP_BIST)] ? $::env(CHAIN_MAP_BIST) : "$repo/build/bist/bist_results.txt"}]
set errors 0

proc complain {text} {
    incr ::errors
    puts "chain_map: ERROR $text"
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc relative {path} {
    if {[file pathtype $path] eq "relative"} {
        set path [file join [pwd] $path]
    }
    foreach root [list $::repo [file normalize $::repo/build/..]] {
        if {[string first "$root/" $path] == 0} {
            return [string range $path [string length "$root/"] end]
        }
    }
    return $path
}

# Where a scan path goes from a net, through buffers, inverters and
# lockup latches: a flop SI, a partition scan_in pin or a scan_out port
proc follow {net {depth 0}} {
    set targets {}
    if {$net eq "NULL" || $depth > 24} {
        return $targets
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* $master] && $pin eq "SI"} {
            lappend targets [list flop $inst]
        } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[[0-9]+\]$} $pin]} {
            lappend targets [list partition $inst $pin]
        } elseif {[regexp {^(BUF|HB|INV)} $master] && $pin eq "A"} {
            lappend targets {*}[follow [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
        } elseif {[string match DLL* $master] && $pin eq "D"} {
            lappend targets {*}[follow [[$inst findITerm Q] getNet] [expr {$depth + 1}]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend targets [list port [$bterm getName]]
        }
    }
    return $targets
}

# Clock tree of a flop, traced back from its clock pin through buffers
# and inverters: ungated from the level's clock port or the clock mux,
# or the clock gate that drives it
proc clock_class {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 48} {incr depth} {
        if {$net eq "NULL"} {
            return "unclocked"
        }
        if {[dict exists $::clock_classes $net]} {
            return [dict get $::clock_classes $net]
        }
        set class ""
        if {[llength [$net getBTerms]]} {
            set class ungated
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$class eq "" && $driver eq ""} {
            set class "undriven"
        }
        if {$class eq ""} {
            set master [[$driver getMaster] getName]
            set name [plain [$driver getName]]
            if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                set net [[$driver findITerm A] getNet]
                continue
            } elseif {[string match ICG* $master] && [regexp {^(.*)\.u_read_gate\.} $name -> wrapper]} {
                set class "read data of ``$wrapper``"
            } elseif {[string match ICG* $master] && [regexp {^(.*)\.u_observe_gate\.} $name -> wrapper]} {
                set class "observation of ``$wrapper``"
            } elseif {[string match ICG* $master]} {
                set class "gated by ``$name``"
            } elseif {[string match *clock_mux* $name]} {
                set class ungated
            } else {
                set class "driven by ``$name``"
            }
        }
        dict set ::clock_classes $net $class
        return $class
    }
    return "unclocked"
}

# Hierarchical prefix of a flop, the name without its register
proc module_of {name} {
    set name [plain $name]
    set cut [string last . $name]
    if {$cut < 0} {
        return ""
    }
    return [string range $name 0 [expr {$cut - 1}]]
}

# Add a run of flops of one clock tree to a chain's list of trees
proc add_class {classes class count} {
    if {[llength $classes] && [lindex $classes end 0] eq $class} {
        lset classes end 1 [expr {[lindex $classes end 1] + $count}]
    } else {
        lappend classes [list $class $count]
    }
    return $classes
}

# BIST index of a macro, in the numbering of the interface specification
proc bist_index {partition name} {
    if {[regexp {g_bank\[(\d)\]\.u_bank\.g_link\[(\d)\]} $name -> bank memory]} {
        return [expr {6 * $bank + $memory}]
    }
    if {[regexp {g_bank\[(\d)\]\.u_bank\.g_free\[(\d)\]} $name -> bank memory]} {
        return [expr {6 * $bank + 4 + $memory}]
    }
    if {[regexp {^u_qsched(\d)$} $partition -> port]} {
        if {[string match u_tail_sram.* $name]} {
            return [expr {24 + 2 * $port}]
        }
        if {[string match u_shaper_sram.* $name]} {
            return [expr {25 + 2 * $port}]
        }
    }
    return ""
}

# Read one level: its chains and its register-file macros
proc map_level {path} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    set level [$block getName]
    set dbu [$block getDbUnitsPerMicron]
    set ::clock_classes [dict create]
    puts "chain_map: $level from [relative $path]"

    set inputs {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] eq "INPUT" && [regexp {^scan_in(\w*)\[([0-9]+)\]$} [$bterm getName] -> suffix index]} {
            lappend inputs [list $suffix $index $bterm]
        }
    }
    set inputs [lsort -integer -index 1 $inputs]
    set inputs [lsort -index 0 $inputs]

    set chains {}
    set chain_of [dict create]
    foreach entry $inputs {
        lassign $entry suffix index bterm
        set name [$bterm getName]
        set expected "scan_out$suffix\[$index\]"
        set flops 0
        set modules [dict create]
        set end ""
        set first ""
        set last ""
        set classes {}
        set through ""
        set net [$bterm getNet]
        set seen [dict create]
        while {1} {
            set targets [follow $net]
            if {[llength $targets] != 1} {
                set problem [expr {[llength $targets] ? "forks" : "is broken"}]
                complain "$level chain $name $problem after $flops flops"
                set end "$problem after $flops flops"
                break
            }
            lassign [lindex $targets 0] kind target pin
            if {$kind eq "port"} {
                set end $target
                if {$end ne $expected} {
                    complain "$level chain $name ends at $end, not at $expected"
                }
                break
            }
            if {$kind eq "flop"} {
                if {[dict exists $seen $target]} {
                    complain "$level chain $name meets [plain [$target getName]] a second time"
                    set end "loops after $flops flops"
                    break
                }
                dict set seen $target 1
                incr flops
                set flop [plain [$target getName]]
                if {$first eq ""} {
                    set first $flop
                }
                set last $flop
                set classes [add_class $classes [clock_class $target] 1]
                dict incr modules [module_of [$target getName]]
                dict set chain_of $flop [list $name $flops]
                set net [[$target findITerm QN] getNet]
                continue
            }

            # Count a partition's chain from the partition's own map
            set partition [[$target getMaster] getName]
            set key "$partition $pin"
            if {![dict exists $::partition_chains $key]} {
                complain "$level chain $name passes [$target getName] $pin, whose chain is not mapped"
                set end "unknown inside [$target getName]"
                break
            }
            set inner [dict get $::partition_chains $key]
            set instance [plain [$target getName]]
            incr flops [dict get $inner flops]
            if {$first eq ""} {
                set first "$instance/[dict get $inner first]"
            }
            set last "$instance/[dict get $inner last]"
            foreach class [dict get $inner classes] {
                set classes [add_class $classes "[lindex $class 0] in ``$instance``" [lindex $class 1]]
            }
            lappend through "$instance $pin"
            dict incr modules "$instance ($partition $pin)" [dict get $inner flops]
            dict set ::slice_pin_of "$instance $pin" $name
            set net [[$target findITerm [string map {scan_in scan_out} $pin]] getNet]
        }
        lappend chains [dict create name $name end $end flops $flops modules $modules first $first last $last \
            classes $classes through $through]
        dict set ::partition_chains "$level $name" [dict create flops $flops first $first last $last classes $classes]
    }

    # Count the scan flops outside every chain
    set scan_flops 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
            incr scan_flops
        } elseif {[string match DLL* $master] && [string match scan_lockup_* [$inst getName]]} {
            continue
        } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
            complain "$level [plain [$inst getName]] ($master) is not a scan flop"
        }
    }
    if {[dict size $chain_of] != $scan_flops} {
        complain "$level has [expr {$scan_flops - [dict size $chain_of]}] scan flops in no chain"
    }

    set macros {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match fakeregfile* $master]} continue
        set name [plain [$inst getName]]
        lassign [$inst getLocation] x y
        set die [$block getDieArea]
        set origin [list [expr {double($x - [$die xMin]) / $dbu}] [expr {double($y - [$die yMin]) / $dbu}]]
        set size [list [expr {double([[$inst getMaster] getWidth]) / $dbu}] \
            [expr {double([[$inst getMaster] getHeight]) / $dbu}]]

        # Find the collar beside the wrapper by the RTL's naming
        set wrapper [module_of [module_of $name]]
        regsub {sram$} $wrapper collar collar
        set members 0
        foreach other [$block getInsts] {
            if {[string first "$collar." [plain [$other getName]]] == 0} {
                incr members
                break
            }
        }
        if {!$members} {
            complain "$level macro $name has no collar $collar"
            set collar "not found"
        }

        # Find the read-data register, the flops that the macro output drives
        set register {}
        set gates {}
        foreach iterm [$inst getITerms] {
            if {![string match rdata_out* [[$iterm getMTerm] getName]]} continue
            set pending [list [$iterm getNet]]
            while {[llength $pending]} {
                set net [lindex $pending 0]
                set pending [lrange $pending 1 end]
                if {$net eq "NULL"} continue
                foreach load [$net getITerms] {
                    set cell [$load getInst]
                    set cell_master [[$cell getMaster] getName]
                    set pin [[$load getMTerm] getName]
                    if {[string match SDF* $cell_master] && $pin eq "D"} {
                        lappend register [plain [$cell getName]]
                        dict set gates [clock_class $cell] 1
                    } elseif {[regexp {^(BUF|HB)} $cell_master] && $pin eq "A"} {
                        lappend pending [[$cell findITerm Y] getNet]
                    }
                }
            }
        }
        if {![llength $register]} {
            complain "$level macro $name drives no read-data flop"
        }
        if {[dict size $gates] != 1 || ![string match "read data of*" [lindex [dict keys $gates] 0]]} {
            complain "$level macro $name has its read-data register on [join [dict keys $gates] {, }], not on one read-data tree"
        }
        lappend macros [dict create name $name master $master origin $origin size $size orient [$inst getOrient] \
            collar $collar register [lsort -dictionary $register] gate [join [dict keys $gates] {, }]]
    }

    # Partitions placed in this level
    set partitions {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend partitions [dict create name [plain [$inst getName]] master [[$inst getMaster] getName] \
            origin [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
            size [list [expr {double([$box getDX]) / $dbu}] [expr {double([$box getDY]) / $dbu}]] \
            orient [$inst getOrient]]
    }
    return [dict create level $level path [relative $path] chains $chains macros $macros chain_of $chain_of \
        scan_flops $scan_flops partitions $partitions]
}

# Flop names of one register, folded to one line when they form a bus
proc fold {names} {
    set indexes {}
    set pattern ""
    foreach name $names {
        if {![regexp {^(.*)\[([0-9]+)\](\$.*)?$} $name -> base index suffix]} {
            return [join $names ", "]
        }
        if {$pattern eq ""} {
            set pattern "$base $suffix"
        } elseif {$pattern ne "$base $suffix"} {
            return [join $names ", "]
        }
        lappend indexes $index
    }
    set indexes [lsort -integer $indexes]
    lassign $pattern base suffix
    return "${base}\[[lindex $indexes end]:[lindex $indexes 0]\]$suffix ([llength $indexes] flops)"
}

proc thousands {number} {
    while {[regsub {^(\d+)(\d{3})} $number {\1,\2} number]} {}
    return $number
}

proc cell {text} {
    return "     - $text"
}

proc literal {text} {
    return "``$text``"
}

proc trees {classes} {
    return [join [lmap class $classes {string cat [lindex $class 0] " " [lindex $class 1]}] ", then "]
}

# Orientation of a macro placed in a partition that is itself placed
proc compose {outer inner} {
    set flips {R0 {0 0} MY {1 0} MX {0 1} R180 {1 1}}
    if {![dict exists $flips $outer] || ![dict exists $flips $inner]} {
        return ""
    }
    lassign [dict get $flips $outer] ox oy
    lassign [dict get $flips $inner] ix iy
    set key [list [expr {$ox ^ $ix}] [expr {$oy ^ $iy}]]
    dict for {name value} $flips {
        if {$value eq $key} {
            return $name
        }
    }
}

# Map the partitions first, so that the top can count their chains
set paths {}
if {[info exists ::env(CHAIN_MAP_ODBS)]} {
    set paths $::env(CHAIN_MAP_ODBS)
} else {
    foreach level {tm_qsched tm_bufmgr tm_slice} {
        set results $repo/build/flow/$level/results/asap7/$level/base
        foreach stage {6_final 3_place} {
            if {[file exists $results/$stage.odb]} {
                lappend paths $results/$stage.odb
                break
            }
        }
    }
}
if {![llength $paths]} {
    puts "chain_map: ERROR no database given or found"
    exit 1
}
set paths [lsort -command {apply {{a b} {
    expr {[string match *tm_slice* $a] - [string match *tm_slice* $b]}
}}} $paths]

set ::partition_chains [dict create]
set ::slice_pin_of [dict create]
set levels {}
foreach path $paths {
    if {![file exists $path]} {
        complain "no database $path"
        continue
    }
    lappend levels [map_level $path]
}
set level_of [dict create]
foreach entry $levels {
    dict set level_of [dict get $entry level] $entry
}
set whole [expr {[dict exists $level_of tm_slice] && [dict exists $level_of tm_qsched] && [dict exists $level_of tm_bufmgr]}]

# Results of the gate-level BIST simulation, when the slice is mapped
set bist [dict create]
set bist_source ""
if {$whole} {
    if {![file exists $bist_results]} {
        complain "no BIST results $bist_results (run scripts/bist/bist_sim.sh first)"
    } else {
        set bist_source [relative $bist_results]
        set handle [open $bist_results]
        foreach line [split [read $handle] \n] {
            set fields [regexp -all -inline {\S+} $line]
            switch -- [lindex $fields 0] {
                netlist { dict set bist netlist [lindex $fields 1] [relative [lindex $fields 2]] }
                delays { dict set bist delays [lrange $fields 1 end] }
                run { dict set bist run [lindex $fields 1] [lrange $fields 2 end] }
                inject { dict lappend bist inject [lindex $fields 2] }
                result { dict set bist result [lindex $fields 1] [lindex $fields 2] [lindex $fields 3] }
            }
        }
        close $handle
        foreach run_name {pass fault} {
            if {![dict exists $bist run $run_name] || [lindex [dict get $bist run $run_name] 0] ne "PASS"} {
                complain "the BIST $run_name run in $bist_results did not pass"
            }
            for {set macro 0} {$macro < 32} {incr macro} {
                if {![dict exists $bist result $run_name $macro]} {
                    complain "no result of macro $macro in the BIST $run_name run"
                }
            }
        }
        foreach level {tm_slice tm_qsched tm_bufmgr} {
            set odb [dict get $level_of $level path]
            set netlist [file rootname $odb].v
            if {![dict exists $bist netlist $level] || [dict get $bist netlist $level] ne $netlist} {
                complain "the BIST results are not from $netlist"
            }
        }
    }
}
if {$errors && $whole} {
    puts "chain_map: $errors errors, $output not written"
    exit 1
}

set from [expr {$run eq "" ? "" : "run $run, "}]
set of_run [expr {$run eq "" ? "" : " of run $run"}]
set in_run [expr {$run eq "" ? "" : " (run $run)"}]
set sources [join [lmap entry $levels {dict get $entry path}] {, }]
if {$bist_source ne ""} {
    append sources " and the BIST results of scripts/bist/bist_sim.sh ($bist_source)"
}
set lines {}
lappend lines ".. Generated by scripts/scan/chain_map.tcl from ${from}$sources. Do not edit."
lappend lines ""
lappend lines "Memory BIST, scan and macros"
lappend lines "============================"
lappend lines ""
lappend lines "The slice holds 32 register-file macros, each in a wrapper with a 2:1 test mux in front of its inputs, a read-data register behind its output and three observation flip-flops, and each with a March C- collar beside it. Every other flip-flop is a scan flip-flop on a chain of its own partition. This note gives what you need to run memory BIST and scan on the routed slice$of_run: how to start BIST and read its results, the scan chains with their pins and clock trees, and the map of the macros. Every table is written from the routed databases, and the BIST figures from the gate-level simulation of the routed netlists."

# Memory BIST
lappend lines "" "Memory BIST" "-----------" ""
lappend lines "A configuration write of 1 to BIST_CONTROL (target 2, address 0x0000) starts March C- on all 32 macros at once, at the functional clock. With a tag of 0 the request is ``cfg_in_data`` = 0x4800_0000_0000_0001. It is answered like any other write. From the second cycle after the request's transfer, ``alloc_valid``, ``enq_ready`` and ``deq_valid`` are low until the next reset, even if a transfer was waiting. The port selector and the shaper refresh stop and credits keep counting. Queued cells and pointers are lost, so a reset must follow once you have read the results. Configuration stays open throughout."
lappend lines ""
lappend lines "The sequencer in the test strip broadcasts one March step a cycle to every collar: up (w0), up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0), up (r0) over word addresses 0 to 127, with all 64 bits at the background value and the write mask at all ones. The 64-word macros of the schedulers ignore addresses 64 to 127. Each collar compares every read and keeps a fail flag and the first failing word address. ``test_bist_done`` rises when the last element has drained through the compare, and ``test_bist_fail`` is then 1 if any macro failed. A second start before the next reset is ignored."
lappend lines ""
lappend lines ".. list-table:: BIST status and results" "   :header-rows: 1" ""
lappend lines "   * - Register or pin" [cell "Target and address"] [cell "Content"]
lappend lines "   * - BIST_STATUS" [cell "2, 0x0001"] [cell "Bit 0 running, bit 1 done, bit 2 any macro failed"]
lappend lines "   * - BIST_CYCLES" [cell "2, 0x0002"] [cell "Cycles from the start to done"]
lappend lines "   * - BIST_RESULT\[m\]" [cell "2, 0x0100 + m"] [cell "Macro m, 0 to 31: bit 0 done, bit 1 fail, bits 14:8 first failing word address"]
lappend lines "   * - BIST_RESULT\[k\] of the buffer manager" [cell "1, 0xF000 + k"] [cell "Macro k, 0 to 23, as BIST_RESULT\[k\] with bit 0 at 0"]
lappend lines "   * - BIST_RESULT\[k\] of scheduler p" [cell "4 + p, 0xF000 + k"] [cell "Macro 24 + 2p + k, k = 0 (tail and drop memory) or 1 (shaper memory), with bit 0 at 0"]
lappend lines "   * - STATUS" [cell "0, 0x0001"] [cell "Bit 0 reset sweep done, bit 1 BIST running, bit 2 BIST done, bit 3 BIST fail"]
lappend lines "   * - ``test_bist_done``, ``test_bist_fail``" [cell "north edge pins"] [cell "As bits 1 and 2 of BIST_STATUS, registered"]
lappend lines ""
lappend lines "Results, status and pins hold until the next reset. A reset clears them all, with every queue and counter, and the slice restarts empty after the reset sweep of 128 cycles."

if {$bist_source ne ""} {
    lassign [dict get $bist run pass] verdict cycles register total
    lassign [dict get $bist run fault] fault_verdict fault_cycles fault_register fault_total
    set delays [dict get $bist delays]
    if {[lindex $delays 0] eq "sdf"} {
        set delay_text "with delays annotated from an SDF that STA wrote at [string toupper [lindex $delays 1]] from the routed netlists and their parasitics. Icarus Verilog cannot place the interconnect paths of the whole slice in useful time, so each net's latest wire delay is added to its driver's output, and the register files read at their Liberty delay of 218 ps. Icarus runs no timing checks, so a setup or hold miss shows only where it changes a captured value, and the margins rest on the sign-off timing of the mbist mode. The testbench drives and samples the ports on a copy of the clock delayed by the mean clock arrival at the top's registers, which the same STA session reports, because the chip clocks the slice's ports at that point (integration notes, Clock)"
    } else {
        set delay_text "with zero-delay cell models and no annotated delays, so the speed of the mbist mode rests on the sign-off timing of that mode at 1.0667 ns"
    }
    lappend lines "" "Measured on the routed netlists" "^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^" ""
    lappend lines "``scripts/bist/bist_sim.sh`` (``make bist-gatesim``) runs the sequence on the routed netlists of all three levels together$in_run, four scheduler copies and the buffer manager under the top, at a clock period of 1.0667 ns, $delay_text. Each run resets the slice, passes the sweep, takes traffic on all three streams, starts BIST with the write above, waits for ``test_bist_done``, reads every result through the sequencer and through its partition, checks that a second start changes nothing, and resets again to check that the results clear."
    lappend lines ""
    lappend lines ".. list-table:: BIST runs" "   :header-rows: 1" ""
    lappend lines "   * - Run" [cell "Stuck bits (macro:word:bit:value)"] [cell "Start to ``test_bist_done``"] [cell "BIST_CYCLES"] [cell "Run length"] [cell "Verdict"]
    lappend lines "   * - pass" [cell "none"] [cell "[thousands $cycles] cycles"] [cell [thousands $register]] [cell "[thousands $total] cycles"] [cell "$verdict, all 32 macros pass"]
    set injected [expr {[dict exists $bist inject] ? [join [dict get $bist inject] {, }] : "none"}]
    lappend lines "   * - fault" [cell $injected] [cell "[thousands $fault_cycles] cycles"] [cell [thousands $fault_register]] [cell "[thousands $fault_total] cycles"] [cell "$fault_verdict, the faulted macros fail at the addresses that March C- gives and every other macro passes"]
    lappend lines ""
    set faulted {}
    for {set macro 0} {$macro < 32} {incr macro} {
        set value [dict get $bist result fault $macro]
        if {$value & 2} {
            lappend faulted "macro $macro read $value, a fail at word [expr {($value >> 8) & 127}]"
        }
    }
    lappend lines "BIST takes [thousands $cycles] cycles from the start's transfer to ``test_bist_done``, against 2,000 in the interface specification and 20,000 in the plan. The fault run sticks a bit at 0 below a bit stuck at 1 in one scheduler macro and one buffer-manager macro, so the r0 reads of the second element meet the upper word first. The testbench computes the expected result of each macro by walking March C- over the stuck bits, and the design's first failing address must equal it. In the fault run [join $faulted { and }], and every other macro passed. The results read back are listed in the macro map."
}

# Scan
lappend lines "" "Scan" "----" ""
lappend lines "Every flip-flop is a scan flip-flop with an inverted output only, so a chain inverts once at each flip-flop. Each chain runs from a ``scan_in`` pin to the ``scan_out`` pin of the same index in the order that placement gave it, and stays within its partition. Each partition's chains have their own pins at the slice's north edge. Every scan pin has a buffer between it and the chain."
lappend lines ""
lappend lines ".. list-table:: Mode settings" "   :header-rows: 1" ""
lappend lines "   * - Mode" [cell "``test_mode``"] [cell "``scan_en``"] [cell "Clock"] [cell "Flip-flops clocked"]
lappend lines "   * - shift" [cell 1] [cell 1] [cell "``scan_clk``, 10 ns, through the clock mux"] [cell "All. ``scan_en`` drives the test enable of every clock gate, so the read-data and observation trees run."]
lappend lines "   * - capture" [cell 1] [cell 0] [cell "``scan_clk``, 10 ns"] [cell "All except the read-data registers, whose gates are held off by ``test_mode``. The observation flip-flops capture."]
lappend lines "   * - func, mbist" [cell 0] [cell 0] [cell "``clk``, 1.0667 ns"] [cell "All except the observation flip-flops. A read-data register is clocked in the cycle after a read."]
lappend lines ""
lappend lines "Hold ``rst_n`` at 1 in both scan modes, because every flip-flop except the read-data and observation flip-flops has a synchronous reset. In the scan modes the test mux in front of each macro selects the functional inputs, whatever the BIST select."
lappend lines ""
lappend lines "Macro outputs are bypassed in capture without a mux on the read path. The read-data register of every macro keeps its shifted value, because ``test_mode`` holds its clock gate off. The logic that drives the macro inputs is covered by the wrapper's three observation flip-flops, taken after the test mux and clocked only in test mode. The first captures the XOR of the address and enable inputs, the second and third the XOR of the write-data and write-mask bits that the wrapper's caller selects. The macro map names each read-data register and its clock gate."
lappend lines ""
lappend lines "A chain's clock trees are listed in chain order with the flip-flops on each. A chain starts with flip-flops of the ungated tree and ends with flip-flops of one stopped tree only, because the flip-flop before each scan input must be clocked in every mode in which the flip-flop after it is. The observation trees end the last chain of a partition and the read-data trees end the chains before it. A chain of the top that passes through a partition counts the flip-flops of the partition's own chain."

foreach entry $levels {
    set level [dict get $entry level]
    set chains [dict get $entry chains]
    lappend lines "" $level [string repeat ^ [string length $level]] ""
    set longest 0
    foreach chain $chains {
        set longest [expr {max($longest, [dict get $chain flops])}]
    }
    lappend lines "The level has [llength $chains] chains and [thousands [dict get $entry scan_flops]] scan flip-flops of its own, and its longest chain holds $longest flip-flops."
    lappend lines "" ".. list-table:: Scan chains of ``$level``" "   :header-rows: 1" ""
    lappend lines "   * - Scan in" [cell "Scan out"] [cell "Flip-flops"] [cell "First flip-flop"] [cell "Last flip-flop"] [cell "Clock trees (flip-flops)"] [cell "Modules (flip-flops)"]
    foreach chain $chains {
        set groups {}
        foreach {module count} [dict get $chain modules] {
            lappend groups [list $module $count]
        }
        set groups [lsort -index 0 $groups]
        set groups [lsort -integer -decreasing -index 1 $groups]
        set text [join [lmap group $groups {
            set module [lindex $group 0]
            string cat "``[expr {$module eq "" ? $level : $module}]`` [lindex $group 1]"
        }] ", "]
        set end [dict get $chain end]
        set first [dict get $chain first]
        set last [dict get $chain last]
        lappend lines "   * - ``[dict get $chain name]``" [cell [expr {[string match scan_out* $end] ? "``$end``" : $end}]] \
            [cell [dict get $chain flops]] [cell [expr {$first eq "" ? "none" : "``$first``"}]] \
            [cell [expr {$last eq "" ? "none" : "``$last``"}]] [cell [trees [dict get $chain classes]]] [cell $text]
    }
}

# Macro map of the whole slice
if {$whole} {
    set slice [dict get $level_of tm_slice]
    set rows {}
    foreach partition [dict get $slice partitions] {
        set instance [dict get $partition name]
        set inner [dict get $level_of [dict get $partition master]]
        lassign [dict get $partition origin] px py
        lassign [dict get $partition size] pw ph
        set outer [dict get $partition orient]
        foreach macro [dict get $inner macros] {
            lassign [dict get $macro origin] mx my
            lassign [dict get $macro size] mw mh
            lassign [dict get {R0 {0 0} MY {1 0} MX {0 1} R180 {1 1}} $outer] flip_x flip_y
            set x [expr {$flip_x ? $px + $pw - $mx - $mw : $px + $mx}]
            set y [expr {$flip_y ? $py + $ph - $my - $mh : $py + $my}]
            set name [dict get $macro name]
            set index [bist_index $instance $name]
            if {$index eq ""} {
                complain "no BIST index for $instance $name"
                continue
            }

            # Slice pins of the chains that hold the read-data register
            set held [dict create]
            foreach flop [dict get $macro register] {
                if {[dict exists $inner chain_of $flop]} {
                    set pin [lindex [dict get $inner chain_of $flop] 0]
                    if {[dict exists $::slice_pin_of "$instance $pin"]} {
                        set pin [dict get $::slice_pin_of "$instance $pin"]
                    }
                    dict incr held $pin
                }
            }
            set where [join [lmap pin [lsort -dictionary [dict keys $held]] {string cat "``$pin`` " [dict get $held $pin]}] ", "]
            lappend rows [list $index $instance $macro [format "%.2f, %.2f" $x $y] [compose $outer [dict get $macro orient]] $where]
        }
    }
    set rows [lsort -integer -index 0 $rows]
    if {[llength $rows] != 32} {
        complain "[llength $rows] macros in the slice, not 32"
    }
    lappend lines "" "Macro map" "---------" ""
    lappend lines "The table lists every register-file macro of the slice by its BIST index, with its placement in the slice (the lower left corner of its outline, in um from the slice's origin) and its orientation there, which includes the mirroring of ``u_qsched2`` and ``u_qsched3``. The first register behind each macro is its read-data register, which has no reset and no logic in front of it. It is clocked by its own gated tree and held in capture, and the chains that hold it are given by their slice pins."
    if {$bist_source ne ""} {
        lappend lines "The last two columns give BIST_RESULT\[m\] as read in the pass run and in the fault run above."
    }
    lappend lines "" ".. list-table:: Register-file macros of the slice" "   :header-rows: 1" ""
    set header [list "   * - BIST index" [cell "Partition"] [cell "Macro"] [cell "Lower left (um)"] [cell "Orientation"] \
        [cell "BIST collar"] [cell "First register (read data)"] [cell "Read-data clock gate"] [cell "Chains"]]
    if {$bist_source ne ""} {
        lappend header [cell "Pass run"] [cell "Fault run"]
    }
    lappend lines {*}$header
    foreach row $rows {
        lassign $row index instance macro location orient where
        set gate [dict get $macro gate]
        regsub {^read data of ``(.*)``$} $gate {``\1.u_read_gate``} gate
        set row_lines [list "   * - $index" [cell "``$instance``"] [cell "``[dict get $macro name]`` ([dict get $macro master])"] \
            [cell $location] [cell $orient] [cell "``[dict get $macro collar]``"] [cell "``[fold [dict get $macro register]]``"] \
            [cell $gate] [cell $where]]
        if {$bist_source ne ""} {
            foreach run_name {pass fault} {
                set value [dict get $bist result $run_name $index]
                if {($value & 3) == 1} {
                    set text "$value, pass"
                } elseif {($value & 3) == 3} {
                    set text "$value, fail at word [expr {($value >> 8) & 127}]"
                } else {
                    set text "$value, not done"
                }
                lappend row_lines [cell $text]
            }
        }
        lappend lines {*}$row_lines
    }
}

set handle [open $output w]
puts $handle [join $lines \n]
close $handle
puts "chain_map: wrote [relative $output] for [join [lmap entry $levels {dict get $entry level}] {, }], $errors errors"
if {$errors} {
    exit 1
}
