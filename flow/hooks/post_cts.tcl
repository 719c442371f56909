# Port budgets and repair after the tree

set block [ord::get_db_block]

source $::env(REPO)/scripts/flow/flow_checks.tcl

# Drive a partition's trees from one buffer at its clock pin. The tree
# builder hangs the register tree and the register-file tree on the pin's
# net, 64 um and 135 um north of it in tm_qsched. Driven through the top's
# long clock net, the far branch then came out 42 ps after the near one at
# FF in flat timing of run routing-6, against 8 ps with the partition's own
# driver, so two paths inside u_qsched3 missed flat (setup -18.3, hold
# -11.8 ps). Behind a buffer at the pin the branches part after a strong
# driver and a common stage. The buffer also puts sign-off's clock port
# driver, which the flow leaves off for the timing views, on the common
# path of every register pair: without it the buffer manager read 9.8 ps
# less setup at global routing with the driver than the flow saw.
if {$::env(DESIGN_NAME) ne "tm_slice"} {
    set port [$block findBTerm clk]
    set loads {}
    foreach iterm [[$port getNet] getITerms] {
        lappend loads [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set box [$port getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron] + 2.0}]
    insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -load_pins [get_pins $loads] \
        -location [list $x $y] -buffer_name clkbuf_port -net_name clknet_port
    foreach inst [$block getInsts] {
        if {[string match clkbuf_port* [$inst getName]]} {
            [[$inst findITerm Y] getNet] setSigType CLOCK
        }
    }
    puts "cts: [llength $loads] clock roots behind one buffer at the clock pin"
}

# Clock the gated trees with the free ones
if {[info exists ::env(PARTITION_CLOCK_BALANCE)] && $::env(PARTITION_CLOCK_BALANCE)} {
    source $::env(REPO)/flow/hooks/partition_clock_balance.tcl
}

# Supplies of the tree's new buffers
connect_supplies

# Keep the clock gates and the clock mux out of timing repair
foreach name $::clock_cells_kept {
    [$block findInst $name] setDoNotTouch 1
}

# Clock the top's registers with the partitions' registers
if {$::env(DESIGN_NAME) eq "tm_slice"} {
    source $::env(REPO)/flow/hooks/top_clock_balance.tcl
}

# Port budgets count from the built tree, from the register whose clock
# arrives nearest the mean, so the tree's wires are estimated first
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)

# Let the top's hold repair add more buffers than the repair's default
# cap of 20% of the instances. Each of the top's 2,000 or so hold
# endpoints on port and partition paths needs a buffer or two:
# routing-15 took 2,860, and routing-16 stopped at the cap (3,032) with
# 2,101 endpoints to repair.
if {$::env(DESIGN_NAME) eq "tm_slice"} {
    repair_timing_helper -max_buffer_percent 40
} else {
    repair_timing_helper
}
detailed_placement
