# Clock group lookup on a case with bracketed register names

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_verilog $::env(REPO)/tests/cases/clock_groups/north_bracketed.v
link_design clock_groups_case
set block [ord::get_db_block]
set expected 4

# Look up the pins by database names, as the clock balance once did
set names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential]} {
        lappend names "[$inst getName]/CLK"
    }
}
set found [llength [get_pins -quiet $names]]
puts "test_clock_groups: lookup by database names finds $found of $expected registers"
if {$found == $expected} {
    puts "test_clock_groups: FAIL, the case no longer holds a name that the database lookup misses"
    exit 1
}

# Look up the pins with the flow's procedure
source $::env(REPO)/scripts/flow/clock_groups.tcl
set groups [clock_groups $block clkbuf_north_*]
set found [llength [dict get $groups clkbuf_north_0]]
puts "test_clock_groups: clock_groups finds $found of $expected registers behind clkbuf_north_0"
if {[dict size $groups] != 1 || $found != $expected} {
    puts "test_clock_groups: FAIL, groups [dict keys $groups]"
    exit 1
}

# Expect an error where one group hangs behind another
read_verilog $::env(REPO)/tests/cases/clock_groups/north_nested.v
link_design clock_groups_case
if {![catch {clock_groups [ord::get_db_block] clkbuf_north_*} message]} {
    puts "test_clock_groups: FAIL, overlapping groups passed"
    exit 1
}
puts "test_clock_groups: overlapping groups stop with: $message"
puts "test_clock_groups: PASS"
