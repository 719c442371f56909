# Placement checks

source $::env(REPO)/scripts/flow/flow_checks.tcl

if {[catch {check_placement -verbose} message]} {
    error "check: placement is not legal: $message"
}
flow_check_macros

# Power the cells that repair and the scan ties added since the grid
connect_supplies
flow_check_supplies
flow_check_constraints placement
