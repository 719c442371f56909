# Clock wires and macro clock pins

# Clock nets are estimated on M5 (19 ohm/um) rather than the platform's
# 51 ohm/um.
set_wire_rc -clock -layer M5

# Take the register files off the clock before the tree, so the builder
# does not put them on a macro tree of their own; post_cts.tcl puts
# them back on the register tree.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match fakeregfile* [[$inst getMaster] getName]]} continue
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lappend ::macro_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
puts "cts: [llength $::macro_clock_pins] macro clock pins held off the tree"

# Release the clock gates and the clock mux, which the tree must reach
set ::clock_cells_kept {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch] && ![string match SDFH* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 0
        lappend ::clock_cells_kept [$inst getName]
    }
}
puts "cts: [llength $::clock_cells_kept] clock cells released for the tree"
