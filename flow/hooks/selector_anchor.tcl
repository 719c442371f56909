# Port selector anchors

# The grant paths run from the selector to all four schedulers, whose
# pins are mirrored about the middle of the partition row. Left free,
# placement pulled the selector toward the credit counters at the east
# edge (routing-13: grant registers at x = 250 um, 50 um east of the
# middle), and the west copies' candidate and grant paths carried about
# 100 um more wire than their mirrors (candidate slack 12.0 ps at
# u_qsched0 against 84.5 ps at u_qsched3). The selector's registers are
# therefore held on the middle line, in the north rows of the band,
# through global placement, which pulls the selector's logic to them.
# The resize stage releases them for legalisation.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the middle line and the band's top from the partitions
set middle {}
set band_top {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getName] eq "u_bufmgr"} {
        set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    if {$band_top eq "" || [$box yMin] < $band_top} {
        set band_top [$box yMin]
    }
}
if {$middle eq "" || $band_top eq ""} {
    error "selector anchors: no u_bufmgr or partition row found"
}

# Grant registers first, so that they take the places nearest the middle
set registers {}
foreach inst [$block getInsts] {
    if {[string match u_port_selector.* [$inst getName]] && [[$inst getMaster] isSequential]} {
        set first [expr {[string match u_port_selector.grant_valid* [$inst getName]] ||
                         [string match u_port_selector.grant_queue* [$inst getName]] ? 0 : 1}]
        lappend registers [list $first [$inst getName] $inst]
    }
}
if {[llength $registers] < 40} {
    error "selector anchors: [llength $registers] port selector registers found"
}
set registers [lsort -integer -index 0 [lsort -index 1 $registers]]

# Place them in rows of 17 on the site grid, alternating about the middle
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set origin_x [lindex [$row getOrigin] 0]
set origin_y [lindex [$row getOrigin] 1]
set pitch_x [expr {24 * $site_width}]
set pitch_y [expr {4 * $row_height}]
set top_row [expr {($band_top - $origin_y) / $row_height - 8}]
set index 0
foreach entry $registers {
    set inst [lindex $entry 2]
    set column [expr {$index % 17}]
    set offset [expr {($column + 1) / 2 * ($column % 2 ? 1 : -1)}]
    set x [expr {$middle + $offset * $pitch_x}]
    set x [expr {$origin_x + (($x - $origin_x) / $site_width) * $site_width}]
    set y [expr {$origin_y + $top_row * $row_height - ($index / 17) * $pitch_y}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr index
}
puts [format "selector anchors: %d registers held at x = %.1f um, from y = %.1f um" \
    $index [expr {$middle / double($dbu)}] [expr {($origin_y + $top_row * $row_height) / double($dbu)}]]
