# Scan chains by placement

# Stitching is off until the chains are wanted: SI stays tied low and
# the scan_out ports keep the RTL's value.
if {[info exists ::env(SCAN_STITCH)] && $::env(SCAN_STITCH)} {
    source $::env(REPO)/scripts/flow/flow_checks.tcl
    source $::env(REPO)/scripts/flow/scan_chains.tcl
    scan_stitch_chains 400
} else {
    puts "scan: chains not stitched (SCAN_STITCH is not set)"
}
