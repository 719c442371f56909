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

# Release the clock gates and the clock mux, which the tree must reach
set ::clock_cells_kept {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch] && ![string match SDFH* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 0
        lappend ::clock_cells_kept [$inst getName]
    }
}
puts "cts: [llength $::clock_cells_kept] clock cells released for the tree"
