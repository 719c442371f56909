# Clock wires and macro clock pins

# Clock nets are estimated on M5 (19 ohm/um) rather than the platform's
# 51 ohm/um.
set_wire_rc -clock -layer M5

# Give each register file a clock buffer of its own at its clock pins
# before the tree. The builder balances the buffer's input as it does a
# clock gate's, and the register files arrive with the registers. A
# buffer added after the tree on a leaf's input net arrived up to 90 ps
# late, behind the long net and its slow edge.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set macro_buffers 0
foreach inst [$block getInsts] {
    if {![string match fakeregfile* [[$inst getMaster] getName]]} continue
    set clock_net [[$inst findITerm rclk] getNet]
    set buffer [odb::dbInst_create $block $buffer_master "clkbuf_macro_$macro_buffers"]
    set net [odb::dbNet_create $block "clknet_macro_$macro_buffers"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $clock_net
    [$buffer findITerm Y] connect $net
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        $iterm disconnect
        $iterm connect $net
    }
    set box [[$inst findITerm rclk] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    incr macro_buffers
}
puts "cts: $macro_buffers register files clocked through a buffer of their own"

# Give the top's registers north of the band a clock buffer for each
# channel that holds them. Left in the band's tree, the 22 BIST sequencer
# registers in the channels beside the buffer manager drew 170 um branches
# up those channels, and the top's registers spread 230 ps at the tree
# stage in routing-5. Behind a buffer of their own they are balanced as
# one sink, as the register files are.
# Place that buffer in the band at the foot of its channel. The builder
# centres its tree on the sinks, and with this one at the north end of
# the row the partitions' tree stood in the channel beside u_qsched2 at
# half the row's height. Its branch to u_qsched2 and u_qsched3 then
# crossed that partition by a detour, 65 ps of wire after routing that
# the placement estimate read as 9 ps (routing-9).
if {$::env(DESIGN_NAME) eq "tm_slice"} {
    set row_bottom {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set bottom [[$inst getBBox] yMin]
            if {$row_bottom eq "" || $bottom < $row_bottom} {
                set row_bottom $bottom
            }
        }
    }
    set north {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential]} continue
        if {[lindex [$inst getLocation] 1] < $row_bottom} continue
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
        lappend north [list [lindex [$inst getLocation] 0] $inst]
    }

    # Group them by channel, splitting where they lie 20 um apart in x
    set dbu [$block getDbUnitsPerMicron]
    set groups {}
    set group {}
    set last {}
    foreach entry [lsort -integer -index 0 $north] {
        if {$last ne "" && [lindex $entry 0] - $last > 20 * $dbu} {
            lappend groups $group
            set group {}
        }
        lappend group [lindex $entry 1]
        set last [lindex $entry 0]
    }
    if {[llength $group]} {
        lappend groups $group
    }

    set north_buffers 0
    foreach group $groups {
        set clock_net [[[lindex $group 0] findITerm CLK] getNet]
        foreach inst $group {
            if {[[$inst findITerm CLK] getNet] ne $clock_net} {
                error "cts: [$inst getName] north of the band is clocked from another net"
            }
        }
        set buffer [odb::dbInst_create $block $buffer_master "clkbuf_north_$north_buffers"]
        set net [odb::dbNet_create $block "clknet_north_$north_buffers"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $clock_net
        [$buffer findITerm Y] connect $net
        set xs 0
        foreach inst $group {
            set iterm [$inst findITerm CLK]
            $iterm disconnect
            $iterm connect $net
            set xs [expr {$xs + [lindex [$inst getLocation] 0]}]
        }
        $buffer setLocation [expr {$xs / [llength $group]}] [expr {$row_bottom - 2 * $dbu}]
        $buffer setPlacementStatus PLACED
        puts "cts: [llength $group] registers north of the band behind clkbuf_north_$north_buffers"
        incr north_buffers
    }
}

# Release the clock gates and the clock mux, which the tree must reach
set ::clock_cells_kept {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch] && ![string match SDFH* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 0
        lappend ::clock_cells_kept [$inst getName]
    }
}
puts "cts: [llength $::clock_cells_kept] clock cells released for the tree"
