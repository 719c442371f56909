# Grid and macro checks

source $::env(REPO)/scripts/flow/flow_checks.tcl

flow_check_macros
flow_check_supplies

# Hold the port selector's registers on the middle line
if {$::env(DESIGN_NAME) eq "tm_slice"} {
    source $::env(REPO)/flow/hooks/selector_anchor.tcl
}
