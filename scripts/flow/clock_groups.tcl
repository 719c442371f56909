# Register groups behind named clock buffers

# Clock pins of the registers behind each buffer whose name matches
# PATTERN, found through buffers, as a dict from buffer name to the
# timer's pins. The database keeps the escapes of bus brackets in its
# names, which a timing query by name then misses, so the pins are taken
# from the timer's own register pins by their names without escapes. A
# group whose registers the timer does not all find is an error.
proc clock_groups {block pattern} {
    set groups [dict create]
    set owner [dict create]
    set counts [dict create]
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        set count 0
        set nets [list [[$inst findITerm Y] getNet]]
        while {[llength $nets]} {
            set next {}
            foreach net $nets {
                if {$net eq "NULL"} continue
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} continue
                    set load [$iterm getInst]
                    if {[[$load getMaster] isSequential]} {
                        set pin "[$load getName]/[[$iterm getMTerm] getName]"
                        dict set owner [string map {\\ ""} $pin] [$inst getName]
                        incr count
                    } elseif {[string match BUF* [[$load getMaster] getName]]} {
                        lappend next [[$load findITerm Y] getNet]
                    }
                }
            }
            set nets $next
        }
        if {!$count} {
            puts "clock groups: [$inst getName] drives no register, left out"
            continue
        }
        dict set groups [$inst getName] {}
        dict set counts [$inst getName] $count
    }

    # Match the timer's register pins by name
    foreach pin [all_registers -clock_pins] {
        set name [string map {\\ ""} [get_full_name $pin]]
        if {[dict exists $owner $name]} {
            dict lappend groups [dict get $owner $name] $pin
        }
    }

    dict for {name pins} $groups {
        if {[llength $pins] != [dict get $counts $name]} {
            error "clock groups: $name drives [dict get $counts $name] registers, of which the timer finds [llength $pins]"
        }
    }
    return $groups
}
