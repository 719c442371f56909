# Row slivers

# Remove rows under 2 um wide with their end caps before the grid is
# built. A macro's halo or a partition's edge can leave such a sliver,
# which no strap reaches and which only a stray repair buffer would use
# (hold11068 at the top's east edge in routing-4, unconnected to VDD).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slivers [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] < 2 * $dbu} {
        dict lappend slivers [$box yMin] [list [$box xMin] [$box xMax] $row]
    }
}
set caps 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {![dict exists $slivers [$box yMin]]} continue
    foreach sliver [dict get $slivers [$box yMin]] {
        lassign $sliver x0 x1
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1} {
            if {![string match TAPCELL* [[$inst getMaster] getName]]} {
                error "slivers: [$inst getName] is not an end cap"
            }
            odb::dbInst_destroy $inst
            incr caps
            break
        }
    }
}
set count 0
dict for {y list} $slivers {
    foreach sliver $list {
        odb::dbRow_destroy [lindex $sliver 2]
        incr count
    }
}
puts "slivers: $count rows under 2 um removed with $caps end caps"
