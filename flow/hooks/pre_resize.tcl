# Let the resizer size the scan flops

# SDF* stays in the don't-use list for synthesis, so that no flop is
# mapped to a scan cell there. The resize step applies DONT_USE_CELLS
# after this hook, so the swapped flops are freed in the list itself.
set ::env(DONT_USE_CELLS) [lsearch -all -inline -not $::env(DONT_USE_CELLS) SDF*]

# Release the port selector's anchors for legalisation
set released 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match u_port_selector.* [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
        incr released
    }
}
if {$::env(DESIGN_NAME) eq "tm_slice"} {
    puts "selector anchors: $released registers released"
}
