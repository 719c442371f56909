# Placed timing, cells and threshold-voltage share of one level

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# Cells, flops and threshold voltages
set block [ord::get_db_block]
set cells 0
set flops 0
set slvt 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match TAPCELL* $name] || [$master isFiller]} continue
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isSequential]} {
        incr flops
    }
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
    }
}
puts [format "placed: cells %d flops %d cell_area_um2 %.1f slvt_pct %.1f" $cells $flops $area [expr {100.0 * $slvt / max($cells, 1)}]]

# Setup at the slow corner, hold at both
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set setup [sta::worst_slack_scene $scene max]
    set hold [sta::worst_slack_scene $scene min]
    set tns [sta::total_negative_slack_scene_cmd $scene max]
    puts [format "placed: %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f" $corner \
        [sta::time_sta_ui $setup] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold]]
}
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
