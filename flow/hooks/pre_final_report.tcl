# Supply layers for the drop analysis

# The platform gives M8 and M9 no resistance, which stops the final
# report's drop analysis (PSM-0021). The values are those of the
# platform's extraction rules; capacitance is taken as M7's.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01

# Remove the row slivers at the core edge
# A row cut by a macro's halo can keep a sliver at the core edge (0.36 um
# east of a scheduler's east register file) that holds only its end cap
# and fill. No strap reaches its rails, so the drop analysis stops on
# the unconnected cells and rails (PSM-0069). Such rows hold no logic
# and go with their rails. Slivers between macros stay: they can hold
# logic, and the grid's channel straps tie their rails to M5.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set slivers {}
set by_bottom [dict create]
set edge_rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] >= 2 * $dbu} continue
    if {[$box xMin] > [$core xMin] + $dbu && [$box xMax] < [$core xMax] - $dbu} continue
    set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend slivers $row
    dict lappend by_bottom [$box yMin] $area
    dict lappend edge_rows [$box yMin] $area
    dict lappend edge_rows [$box yMax] $area
}
# Keep any sliver that holds logic
set holding [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [string match TAPCELL* [$master getName]] || [$master isBlock]} continue
    set box [$inst getBBox]
    if {![dict exists $by_bottom [$box yMin]]} continue
    foreach area [dict get $by_bottom [$box yMin]] {
        lassign $area x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1} {
            dict set holding $area 1
        }
    }
}
if {[dict size $holding]} {
    set kept_slivers {}
    set by_bottom [dict create]
    set edge_rows [dict create]
    foreach row $slivers {
        set box [$row getBBox]
        set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[dict exists $holding $area]} continue
        lappend kept_slivers $row
        dict lappend by_bottom [$box yMin] $area
        dict lappend edge_rows [$box yMin] $area
        dict lappend edge_rows [$box yMax] $area
    }
    puts "final: [dict size $holding] slivers hold logic and stay"
    set slivers $kept_slivers
}

set removed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller] && ![string match TAPCELL* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    if {![dict exists $by_bottom [$box yMin]]} continue
    foreach area [dict get $by_bottom [$box yMin]] {
        lassign $area x0 y0 x1 y1
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
            odb::dbInst_destroy $inst
            incr removed
            break
        }
    }
}

# Remove the M1 and M2 rail pieces over the slivers as well, which no
# strap reaches
set rails 0
if {[dict size $edge_rows]} {
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getDX] >= 2 * $dbu} continue
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    if {[[$via getTopLayer] getName] ne "M2"} continue
                } elseif {[[$box getTechLayer] getName] ni {M1 M2}} {
                    continue
                }
                set middle [expr {([$box yMin] + [$box yMax]) / 2}]
                if {![dict exists $edge_rows $middle]} continue
                foreach area [dict get $edge_rows $middle] {
                    lassign $area x0 y0 x1 y1
                    if {[$box xMax] > $x0 && [$box xMin] < $x1} {
                        odb::dbSBox_destroy $box
                        incr rails
                        break
                    }
                }
            }
        }
    }
}
foreach row $slivers {
    odb::dbRow_destroy $row
}
puts "final: [llength $slivers] row slivers under 2 um at the core edge removed with their $removed end caps and fill cells and $rails rail pieces"
