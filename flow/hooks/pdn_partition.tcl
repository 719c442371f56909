# Partition power grid

source $::env(REPO)/scripts/flow/flow_checks.tcl
source $::env(REPO)/flow/hooks/remove_slivers.tcl

# Connect supplies
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
connect_supplies
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Rails on M1 and M2, straps on M5 and M6, supply pins on M6
# M5 pairs stand every 2.7 um so that every row in a 9 um channel between
# macro columns is fed within 1.4 um. At 5.4 um a channel's rails reached
# one pair only, and a clock buffer 4.2 um from it dropped 10.6 mV (1.5%).
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M6}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {2.7} -offset {0.300}
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}

# Register files: their M4 supply bars meet the M5 straps
define_pdn_grid -name {macros} -voltage_domains {CORE} -macro \
    -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0} -default
add_pdn_connect -grid {macros} -layers {M4 M5}

