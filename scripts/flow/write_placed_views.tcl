# Netlist and estimated parasitics of a placed level for flat timing

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set out $::env(VIEW_DIR)
file mkdir $out
write_verilog -remove_cells {TAPCELL*} $out/$::env(DESIGN_NAME).v
estimate_parasitics -placement -spef_file $out/$::env(DESIGN_NAME).spef
puts "views: $out/$::env(DESIGN_NAME).v and its SPEF for each corner written"
