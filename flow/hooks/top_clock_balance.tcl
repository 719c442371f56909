# Partition clock balance

# A partition's registers sit behind its own tree. The tree builder
# balanced the top's registers against the partitions only roughly
# (routing-3: the outer schedulers 137 ps late against the grant
# registers in flat timing, the buffer manager's tree 100 ps longer than
# a scheduler's). Delay buffers go in front of each partition clock pin
# and of the top's register tree until the middle of each level's range
# of register clock arrivals lines up at the slow corner, so that the
# spread over the flat slice is the widest level's own. A partition's
# range is its pin's arrival plus the insertion delays that its hand-off
# writes beside its views, because the views' tree latencies missed the
# registers' own range (routing-9: 197.7 to 239.7 ps in tm_qsched's
# view against 213.4 to 251.7 ps measured).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set balance_cell BUFx2_ASAP7_75t_R
set balance_tolerance 12.0
set balance_limit 40

# Read a partition's insertion delays (min, max) from its hand-off
proc partition_insertion {master} {
    set path $::env(ABSTRACTS)/${master}_clock.txt
    if {![file isfile $path]} {
        error "clock balance: no insertion delays at $path"
    }
    set handle [open $path]
    set fields [string trim [read $handle]]
    close $handle
    if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 0]] || ![string is double -strict [lindex $fields 1]]} {
        error "clock balance: no insertion delays in $path"
    }
    return [lrange $fields 0 1]
}

proc pin_arrival {pin} {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        error "clock balance: no clock arrival at $pin"
    }
    return $arrival
}

# Middle of the range of clock arrivals at a list of pins
proc arrival_middle {pins} {
    set low {}
    set high {}
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
        if {$low eq "" || $arrival < $low} {
            set low $arrival
        }
        if {$high eq "" || $arrival > $high} {
            set high $arrival
        }
    }
    if {$low eq ""} {
        error "clock balance: no clock arrival at any of [llength $pins] clock pins"
    }
    return [expr {($low + $high) / 2.0}]
}

# The top's own registers, without the channel groups. Scan lockup
# latches are test-only.
proc top_register_pins {partitions} {
    set pins {}
    foreach pin [all_registers -clock_pins] {
        set name [get_full_name $pin]
        if {[lindex [split $name /] 0] in $partitions || [dict exists $::balance_north_pins [string map {\\ ""} $name]]} continue
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match DHL* $master] || [string match DLL* $master]} continue
        lappend pins $pin
    }
    return $pins
}

# Find the partitions. ORFS sources this file inside a procedure, so the
# tables that the procedures below read are global.
set ::balance_partitions {}
set ::balance_latency [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend ::balance_partitions [$inst getName]
        lassign [partition_insertion [[$inst getMaster] getName]] low high
        dict set ::balance_latency [$inst getName] [expr {($low + $high) / 2.0}]
    }
}
set partitions $::balance_partitions

# The channel registers hang behind buffers of their own
# (clkbuf_north_N) on the partitions' tree, apart from the top's register
# tree, so each group is a branch of its own. Left out, the group stayed
# 45 ps before the middle of the top's registers once those were delayed
# to the partitions.
source $::env(REPO)/scripts/flow/clock_groups.tcl
set ::balance_north [clock_groups $block clkbuf_north_*]
set ::balance_north_pins [dict create]
dict for {name pins} $::balance_north {
    foreach pin $pins {
        dict set ::balance_north_pins [string map {\\ ""} [get_full_name $pin]] $name
    }
    puts "clock balance: $name drives [llength $pins] registers"
}

set ::balance_top_pins [top_register_pins $partitions]

# Find the clock root: the first cell before a partition clock pin that
# is not a buffer
set net [[[$block findInst [lindex $partitions 0]] findITerm clk] getNet]
while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
}
set root_net $net

# Loads of the root that lead to no partition feed the top's registers
proc reaches_partition {net depth} {
    if {$depth > 40} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} {
            return 1
        }
        if {![string match BUF* $master] && ![string match INV* $master]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" &&
                [reaches_partition [$output getNet] [expr {$depth + 1}]]} {
                return 1
            }
        }
    }
    return 0
}
set register_loads {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set leads 0
    foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_partition [$output getNet] 0]} {
            set leads 1
        }
    }
    if {!$leads} {
        lappend register_loads [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
}
puts "clock balance: root net [$root_net getName], [llength $register_loads] loads toward the top's registers"

# Measure every level at the slow corner, on placement estimates. The
# flow leaves test_mode free, and the root mux then passes clk on its
# select path too, which reads as a late arrival at every register.
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
proc balance_measure {} {
    estimate_parasitics -placement
    set arrivals [dict create top [arrival_middle $::balance_top_pins]]
    foreach name $::balance_partitions {
        dict set arrivals $name [expr {[pin_arrival $name/clk] + [dict get $::balance_latency $name]}]
    }
    dict for {name pins} $::balance_north {
        dict set arrivals $name [arrival_middle $pins]
    }
    return $arrivals
}
set arrivals [balance_measure]
dict for {name arrival} $arrivals {
    puts [format "clock balance: before, %-10s registers centred at %.1f ps" $name $arrival]
}

# Delay the earliest branch by one buffer at a time, until every branch
# is within half a buffer's delay of the branch that was latest before
set target [tcl::mathfunc::max {*}[dict values $arrivals]]
set added 0
for {set round 0} {$round < $balance_limit} {incr round} {
    set arrivals [balance_measure]
    set earliest [lindex [lsort -real -stride 2 -index 1 $arrivals] 0]
    set deficit [expr {$target - [dict get $arrivals $earliest]}]
    if {$deficit <= $balance_tolerance} break
    if {$earliest eq "top"} {
        set pins $register_loads
    } elseif {[dict exists $::balance_north $earliest]} {
        set pins [list $earliest/A]
    } else {
        set pins [list $earliest/clk]
    }
    lassign [[sta::sta_to_db_pin [get_pins [lindex $pins 0]]] getAvgXY] found x y
    insert_buffer -buffer_cell $balance_cell -load_pins [get_pins $pins] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clkbal_${earliest}_$round -net_name clkbal_net_${earliest}_$round
    [[sta::sta_to_db_pin [get_pins [lindex $pins 0]]] getNet] setSigType CLOCK
    puts [format "clock balance: round %d, %s %.1f ps early, one buffer added" $round $earliest $deficit]
    incr added
}

set arrivals [balance_measure]
dict for {name arrival} $arrivals {
    puts [format "clock balance: after,  %-10s registers centred at %.1f ps" $name $arrival]
}
puts "clock balance: $added delay buffers added"
unset_case_analysis [get_ports test_mode]
