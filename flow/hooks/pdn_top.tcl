# Top power grid

source $::env(REPO)/scripts/flow/flow_checks.tcl
source $::env(REPO)/flow/hooks/remove_slivers.tcl

# Connect supplies
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
connect_supplies
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Rails and M5/M6 straps for the top's own cells, M7 to M9 over all.
# Every upper layer has about 0.4 ohm a square, so the drop over the
# buffer manager falls only with strap coverage. M7 pairs stand every
# 2.7 um, two over each partition strap pair, since the top routes
# almost nothing on M7. M8 has two 1.8 um straps a rail every 20 um,
# and M9 three a rail under each bump column. Straps of one rail stand
# 6 um apart, because pdngen left out straps placed closer.
define_pdn_grid -name {core} -voltage_domains {CORE}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.300}
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}
add_pdn_stripe -grid {core} -layer {M7} -width {0.544} -spacing {0.48} -pitch {2.7} -offset {2.0}
foreach offset {1.0 7.0} {
    add_pdn_stripe -grid {core} -layer {M8} -width {1.8} -spacing {8.2} -pitch {20.0} -offset $offset
}

# M9 carries the bump feeds: each rail on a 40 um pitch, VDD and VSS
# 20 um apart.
foreach offset {4.0 10.0 16.0} {
    add_pdn_stripe -grid {core} -layer {M9} -width {1.8} -spacing {18.2} -pitch {40.0} -offset $offset
}

# Via pitches: pdngen's default arrays break the V6 and V8 spacing rules.
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}
add_pdn_connect -grid {core} -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid {core} -layers {M7 M8}
add_pdn_connect -grid {core} -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions: their M6 supply pins meet the top's M7 straps
define_pdn_grid -name {partitions} -voltage_domains {CORE} -macro \
    -cells {tm_qsched tm_bufmgr} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid {partitions} -layers {M6 M7} -cut_pitch {0.078 0.078}

