# Macro placement by level

source $::env(REPO)/scripts/flow/floorplan_util.tcl

set block [ord::get_db_block]
set core [core_box]
lassign $core core_x0 core_y0 core_x1 core_y1
set halo $::env(MACRO_ROWS_HALO_X)

switch $::env(DESIGN_NAME) {
    tm_qsched {
        # Both register files at the north end, pins facing the logic
        # between them: the west one mirrored so its pins face east.
        set macros [macros_by_name]
        if {[llength $macros] != 2} {
            error "macros: tm_qsched has [llength $macros] macros, expected 2"
        }
        lassign [macro_size [lindex $macros 0]] width height
        set y [snap_down [expr {$core_y1 - $height - $halo}] 0.048]
        place_macro_at [lindex $macros 0] [snap_up [expr {$core_x0 + $halo}] 0.432] $y MY
        place_macro_at [lindex $macros 1] [snap_down [expr {$core_x1 - $width - $halo}] 0.432] $y R0
    }
    tm_bufmgr {
        # Four bank stripes, each with two columns of three macros in its
        # north part. The west column is mirrored so that both columns'
        # pins face the bank logic between them.
        set banks [macros_by_bank]
        set stripe [expr {($core_x1 - $core_x0) / [llength $banks]}]
        set bank 0
        foreach macros $banks {
            if {[llength $macros] != 6} {
                error "macros: bank $bank has [llength $macros] macros, expected 6"
            }
            lassign [macro_size [lindex $macros 0]] width height
            set west [snap_up [expr {$core_x0 + $bank * $stripe + $halo}] 0.432]
            set east [snap_down [expr {$core_x0 + ($bank + 1) * $stripe - $width - $halo}] 0.432]
            set y [expr {$core_y1 - $halo}]
            foreach row {0 1 2} {
                set y [snap_down [expr {$y - $height}] 0.048]
                place_macro_at [lindex $macros $row] $west $y MY
                place_macro_at [lindex $macros [expr {$row + 3}]] $east $y R0
                set y [expr {$y - 2 * $halo}]
            }
            incr bank
        }
    }
    tm_slice {
        place_partitions
    }
}
