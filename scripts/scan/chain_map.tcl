# Scan chain and macro map

set repo [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set output [expr {[info exists ::env(CHAIN_MAP_OUT)] ? $::env(CHAIN_MAP_OUT) : "$repo/doc/test_maps.rst"}]
set run [expr {[info exists ::env(CHAIN_MAP_RUN)] ? $::env(CHAIN_MAP_RUN) : ""}]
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

# Where a scan path goes from a net, through buffers and inverters: a
# flop SI, a partition scan_in pin or a scan_out port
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
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend targets [list port [$bterm getName]]
        }
    }
    return $targets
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

# Read one level: its chains and its register-file macros
proc map_level {path} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    set level [$block getName]
    set dbu [$block getDbUnitsPerMicron]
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
                dict incr modules [module_of [$target getName]]
                dict set chain_of [plain [$target getName]] [list $name $flops]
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
            incr flops $inner
            dict incr modules "[$target getName] ($partition $pin)" $inner
            set net [[$target findITerm [string map {scan_in scan_out} $pin]] getNet]
        }
        lappend chains [list $name $end $flops $modules]
        dict set ::partition_chains "$level $name" $flops
    }

    # Count the scan flops outside every chain
    set scan_flops 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
            incr scan_flops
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
        set location [format "%.2f, %.2f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]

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
                    } elseif {[regexp {^(BUF|HB)} $cell_master] && $pin eq "A"} {
                        lappend pending [[$cell findITerm Y] getNet]
                    }
                }
            }
        }
        if {![llength $register]} {
            complain "$level macro $name drives no read-data flop"
        }
        lappend macros [list $name $master $location [$inst getOrient] $collar [lsort -dictionary $register]]
    }
    return [list $level [relative $path] $chains $macros $chain_of $scan_flops]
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
set levels {}
foreach path $paths {
    if {![file exists $path]} {
        complain "no database $path"
        continue
    }
    lappend levels [map_level $path]
}

set from [expr {$run eq "" ? "" : "run $run, "}]
set lines {}
lappend lines ".. Generated by scripts/scan/chain_map.tcl from ${from}[join [lmap entry $levels {lindex $entry 1}] {, }]. Do not edit."
lappend lines ""
lappend lines "Scan chains and memories"
lappend lines "========================"
lappend lines ""
lappend lines "Every flip-flop of a level is a scan flip-flop with an inverted output only, and each chain runs from a ``scan_in`` port to the ``scan_out`` port of the same index in the order that placement gave it. A chain therefore inverts once at every flip-flop. The chain tables give the length of each chain and the modules that its flip-flops come from, with a count for each. The macro tables give the placement of every register-file macro, its BIST collar and the read-data register that keeps its shifted value in capture mode, with the chains that hold that register. You can use them to trace a failing scan bit to its module or macro. A chain of the top level that passes through a partition counts the flip-flops of the partition's own chain."
foreach entry $levels {
    lassign $entry level path chains macros chain_of scan_flops
    lappend lines "" $level [string repeat - [string length $level]] ""
    set longest 0
    foreach chain $chains {
        set longest [expr {max($longest, [lindex $chain 2])}]
    }
    lappend lines "The level has [llength $chains] chains and [thousands $scan_flops] scan flip-flops of its own, and its longest chain holds $longest flip-flops."
    lappend lines "" ".. list-table:: Scan chains of ``$level``" "   :header-rows: 1" "   :widths: 12 12 8 68" ""
    lappend lines "   * - Scan in" [cell "Scan out"] [cell "Flip-flops"] [cell "Modules (flip-flops)"]
    foreach chain $chains {
        lassign $chain name end flops modules
        set groups {}
        foreach {module count} $modules {
            lappend groups [list $module $count]
        }
        set groups [lsort -index 0 $groups]
        set groups [lsort -integer -decreasing -index 1 $groups]
        set text [join [lmap group $groups {
            set module [lindex $group 0]
            string cat "``[expr {$module eq "" ? $level : $module}]`` [lindex $group 1]"
        }] ", "]
        lappend lines "   * - ``$name``" [cell [expr {[string match scan_out* $end] ? "``$end``" : $end}]] [cell $flops] [cell $text]
    }
    if {![llength $macros]} {
        lappend lines "" "The level has no register-file macros of its own."
        continue
    }
    lappend lines "" ".. list-table:: Register-file macros of ``$level``" "   :header-rows: 1" ""
    lappend lines "   * - Macro" [cell "Lower left (um)"] [cell "Orientation"] [cell "BIST collar"] [cell "Read-data register"] [cell "Chains"]
    foreach macro [lsort -dictionary -index 0 $macros] {
        lassign $macro name master location orient collar register
        set held {}
        foreach flop $register {
            if {[dict exists $chain_of $flop]} {
                dict incr held [lindex [dict get $chain_of $flop] 0]
            }
        }
        set where {}
        foreach chain [lsort -dictionary [dict keys $held]] {
            lappend where "``$chain`` [dict get $held $chain]"
        }
        lappend lines "   * - ``$name`` ($master)" [cell $location] [cell $orient] [cell "``$collar``"] \
            [cell "``[fold $register]``"] [cell [join $where ", "]]
    }
}

set handle [open $output w]
puts $handle [join $lines \n]
close $handle
puts "chain_map: wrote [relative $output] for [join [lmap entry $levels {lindex $entry 0}] {, }], $errors errors"
if {$errors} {
    exit 1
}
