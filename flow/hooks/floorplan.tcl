# Scan flops and floorplan checks

source $::env(REPO)/scripts/flow/scan_replace.tcl
source $::env(REPO)/scripts/flow/flow_checks.tcl

# Release the flops held through dead-logic removal.
foreach name $::scan_only_flops {
    [[ord::get_db_block] findInst $name] setDoNotTouch 0
}

scan_replace_flops

flow_check_constraints floorplan
