# Protect clock cells and scan-only flops

# Keep the clock gates and the root clock mux as the RTL built them
# through synthesis clean-up.
set ::clock_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] ||
        ([regexp {^(INV|AO22)} $master] && [regexp {u_(select_inv|mux)$} [$inst getName]])} {
        lappend ::clock_cells [$inst getName]
    }
}
foreach name $::clock_cells {
    set_dont_touch [get_cells $name]
}
puts "floorplan: [llength $::clock_cells] clock gates and clock mux cells kept"

# The observe flops load nothing until the scan chains are stitched
# (at most an inverter that loads nothing), so hold them through
# dead-logic removal and release them afterwards.
proc drives_endpoint {iterm depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        set inst [$load getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || $depth >= 3} {
            return 1
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [drives_endpoint $output [expr {$depth + 1}]]} {
                return 1
            }
        }
    }
    return 0
}

set ::scan_only_flops {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match DFFHQN* [[$inst getMaster] getName]]} continue
    if {![drives_endpoint [$inst findITerm QN] 0]} {
        lappend ::scan_only_flops [$inst getName]
        $inst setDoNotTouch 1
    }
}
puts "floorplan: [llength $::scan_only_flops] flops without a load held"
