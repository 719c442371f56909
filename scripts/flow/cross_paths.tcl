# Placed views for flat timing

set design $::env(CROSS_DESIGN)
set views $::env(CROSS_VIEWS)
set platform $::env(FLOW_HOME)/platforms/asap7

# Load the placed level
suppress_message STA 1212
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*] {
    if {[string match *SRAM* $lib]} continue
    read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $design
set level [[ord::get_db_block] getName]
puts "cross_paths: $level from $design"

# Write the netlist and the estimated parasitics
file mkdir $views
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $views/$level.spef
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views/$level.v
puts "cross_paths: wrote $views/$level.v and $views/$level.spef"
