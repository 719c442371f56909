# Port budgets

# Each partition entry gives the share of the clock period spent outside
# the partition on that port: the input or output delay is this share of
# the period, counted from the mean clock arrival at the registers. The
# shares apply in every mode, to that mode's period. Port patterns are
# matched in order and the first match wins.

# Ordinary ports are registered at both ends of the wire. Outputs leave
# a register, so the partition keeps 25% for clock-to-output and the
# pin buffer. Inputs reach a register after the top's wire to the outer
# schedulers, so both sides get half.
set budget_default_output 0.75
set budget_default_input 0.50

# The three single-cycle paths that cross a partition boundary. Each
# path's period is split between the levels as below (inside shares of
# the source partition, the top, and the sink partition).
#
#   candidate:  tm_qsched cand_* 0.25 | top port selector and grant register 0.75
#   link read:  top grant register 0.35 | tm_bufmgr decode, test mux, macro address 0.65
#   head:       tm_bufmgr return_* 0.18 | top hazard tracker 0.30 | tm_qsched head_* 0.52
#
# The shares follow the segments measured flat at SS on the routed levels
# of run routing-3. The scheduler's candidate segment reaches 219 ps (21%)
# at u_qsched3, so it keeps 25%. The buffer manager's return segment is
# 120 ps (11%), so it gives 2% of its share to the scheduler's head
# inputs, whose logic spreads further in the narrower outline. The top's candidate segment from
# u_qsched0 is 811 ps, 11 ps over its 75%. That path's flat miss comes
# from the clock arrivals, which moving the split would not mend.
#
# A scan chain can end on any flop of a partition, so a scan output gets
# 45% inside to cross the partition to its north edge. In the scan modes
# the 10 ns test clock leaves every scan path slack, but in func and
# mbist the path is timed against clk all the same, and the top keeps
# 15% to carry it through the test strip to its own scan_out port.
#
# The grant reaches registers through decode logic (the grant updates
# the granted queue's state), so the top keeps its register and wire,
# 35%. The grant's top segment measured 339 ps (31.8%) from the grant
# register to u_qsched0 in routing-13, over the 30% it had.
#
# alloc_ready comes from the slice's own port, whose budget leaves the
# slice 60% of the period, and the top's wire and gate to the buffer
# manager took 114.8 ps (10.8%) in routing-15. The buffer manager's
# allocation inputs therefore keep 48% inside. At 35% outside, routing-15
# missed that path by 16.2 ps at the top.
set budget_ports {
    tm_qsched {
        output cand_*   0.75
        input  head_*   0.48
        input  grant_*  0.35
        output ready    0.70
        output scan_out* 0.55
    }
    tm_bufmgr {
        input  link_read_* 0.35
        output return_*    0.82
        input  alloc_*     0.52
        output scan_out*   0.55
    }
}

# Share of the period outside the partition for PORT of LEVEL.
proc budget_share {level direction port} {
    global budget_ports budget_default_input budget_default_output
    if {[dict exists $budget_ports $level]} {
        foreach {kind pattern share} [dict get $budget_ports $level] {
            if {$kind eq $direction && [string match $pattern $port]} {
                return $share
            }
        }
    }
    if {$direction eq "input"} {
        return $budget_default_input
    }
    return $budget_default_output
}

# Top-level port budgets, share of the period outside the slice
#
#   func, mbist (clk, 1,066.7 ps):
#     alloc_* enq_* deq_* cfg_in_* cfg_out_* rst_n test_bist_*   streams  0.40 (427 ps)
#     credit_return*                                             credits  0.55 (587 ps)
#     scan_in_* scan_out_*                                       test     0.40 (427 ps)
#   shift, capture (scan_clk, 10,000 ps):
#     every data port                                            test     0.40 (4,000 ps)
#
# test_mode and scan_en are held by case analysis in every sign-off mode
# and carry no budget. The flow's own mode times them as inputs that
# arrive with the clock.
set budget_top_streams 0.40
set budget_top_credits 0.55
set budget_top_test 0.40

# Partition drive and load
#
# Each partition input may see at most its transition from the top, and
# each output at most its load. The flow takes the loads, and the timing
# views carry both as max_transition and max_capacitance, which the top's
# repair then holds. Port patterns are matched in order and the first
# match wins. The figures are derived in the plan (Budgets).
set budget_electrical {
    tm_qsched {
        input  bus_*     100.0
        input  bist_*    100.0
        input  scan_in*  100.0
        input  rst_n     100.0
        input  *          60.0
        output *          20.0
    }
    tm_bufmgr {
        input  bus_*     100.0
        input  bist_*    100.0
        input  scan_in*  100.0
        input  rst_n     100.0
        input  *          60.0
        output *          20.0
    }
}

# Transition (ps) at an input, or load (fF) on an output, of LEVEL
proc budget_electrical {level direction port} {
    global budget_electrical
    foreach {kind pattern value} [dict get $budget_electrical $level] {
        if {$kind eq $direction && [string match $pattern $port]} {
            return $value
        }
    }
    error "budget: no $direction drive or load for $level port $port"
}

# Partition timing views
#
# A view's input checks are tables over the transition at the pin, from
# a strong driver beside the pin to the largest input budget, so that the
# top looks each check up at the slew that it delivers.
set budget_view_transitions {8.0 20.0 40.0 60.0 100.0}

# Rise transition at each partition's clk pin, early and late, by corner.
# The top's tree must deliver it, and the views are written at it. The
# figures are routing-15's, flat, at the top's last clock buffer before
# each partition, the median of the five copies (plan, Budgets).
set budget_clock_transition {
    slow    {24.5 28.5}
    typical {16.5 19.0}
    fast    {12.5 14.5}
}

# Early and late transition (ps) at a partition's clk pin at CORNER
proc budget_clock_transition {corner} {
    global budget_clock_transition
    if {![dict exists $budget_clock_transition $corner]} {
        error "budget: no clock transition at corner $corner"
    }
    return [dict get $budget_clock_transition $corner]
}
