# Scan flops and floorplan checks

source $::env(REPO)/scripts/flow/scan_replace.tcl
source $::env(REPO)/scripts/flow/flow_checks.tcl

# Release the flops held through dead-logic removal, and the clock
# cells, which placement must be free to buffer in front of (test_mode
# reaches every observation clock gate).
foreach name [concat $::scan_only_flops $::clock_cells] {
    [[ord::get_db_block] findInst $name] setDoNotTouch 0
}

scan_replace_flops

flow_check_constraints floorplan
