# Grid and macro checks

source $::env(REPO)/scripts/flow/flow_checks.tcl

flow_check_macros
flow_check_supplies
