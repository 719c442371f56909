# Supply layers for the drop analysis

# The platform gives M8 and M9 no resistance, which stops the final
# report's drop analysis (PSM-0021). The values are those of the
# platform's extraction rules; capacitance is taken as M7's.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01

# Remove the row slivers beside the macros
# A row cut by a macro's halo can keep a sliver at the core edge (0.36 um
# east of a scheduler's east register file) that holds only its end cap
# and fill. No strap reaches its rails, so the drop analysis stops on
# the unconnected cells and rails (PSM-0069). Such rows hold no logic
# and go with their rails.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slivers {}
foreach row [$block getRows] {
    if {[[$row getBBox] dx] < 2 * $dbu} {
        lappend slivers $row
    }
}
set removed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller] && ![string match TAPCELL* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    foreach row $slivers {
        set area [$row getBBox]
        if {[$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax] &&
            [$box yMin] >= [$area yMin] && [$box yMax] <= [$area yMax]} {
            odb::dbInst_destroy $inst
            incr removed
            break
        }
    }
}
# Remove the rail pieces and rail vias over the slivers, which no strap reaches
set rails 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set middle [expr {([$box yMin] + [$box yMax]) / 2}]
            foreach row $slivers {
                set area [$row getBBox]
                if {[$box getDX] < 2 * $dbu && [$box xMax] > [$area xMin] && [$box xMin] < [$area xMax] &&
                    $middle >= [$area yMin] && $middle <= [$area yMax]} {
                    odb::dbSBox_destroy $box
                    incr rails
                    break
                }
            }
        }
    }
}
foreach row $slivers {
    odb::dbRow_destroy $row
}
puts "final: [llength $slivers] row slivers under 2 um removed with their $removed end caps and fill cells and $rails rail pieces"
