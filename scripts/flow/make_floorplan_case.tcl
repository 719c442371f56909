# Bad floorplan case for check_floorplan
#
# Usage: CASE_DESIGN=2_floorplan.odb CASE_DEF=out.def openroad -exit make_floorplan_case.tcl
# Keeps the outline, rows, pins and macros of a tm_qsched floorplan,
# drops the standard cells, the grid and the inner nets, then turns the west register file to R0 (its
# pins then face the die edge) and moves one candidate pin to the north
# edge. check_floorplan must fail on it.

read_db $::env(CASE_DESIGN)
set block [ord::get_db_block]

# Drop everything but the macros
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
}

# Drop the grid and every net that reaches no port
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    } elseif {![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    }
}

# Turn the west macro
set west ""
foreach inst [$block getInsts] {
    if {$west eq "" || [lindex [$inst getLocation] 0] < [lindex [$west getLocation] 0]} {
        set west $inst
    }
}
set x [[$west getBBox] xMin]
set y [[$west getBBox] yMin]
$west setPlacementStatus PLACED
$west setOrient R0
$west setLocation $x $y
$west setPlacementStatus FIRM

# Move cand_valid to the north edge
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pin [lindex [[$block findBTerm cand_valid] getBPins] 0]
set shape [lindex [$pin getBoxes] 0]
set layer [$shape getTechLayer]
set x [$shape xMin]
set width [expr {[$shape xMax] - [$shape xMin]}]
set height [expr {[$shape yMax] - [$shape yMin]}]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create [$block findBTerm cand_valid]]
odb::dbBox_create $pin $layer $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]
$pin setPlacementStatus "FIRM"

write_def $::env(CASE_DEF)
puts "case: $::env(CASE_DEF) written"
