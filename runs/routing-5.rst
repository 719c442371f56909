Routing 5: make signoff with the register-file clock clusters
==============================================================

``make signoff`` rebuilt every level from a clean clone of commit 6b77b4e with an empty build folder, at seven threads a level, in one start of 4 hours 8 minutes. The run wrote its own figures into ``runs/signoff.csv`` and the slice's bump and power tables, which is why the manifest names the commit as modified. It is the first run since routing 3 in which every level reached GDS, ``signoff run`` and the project's own checks. Since routing 4 it has the row slivers removed at the floorplan, the SLVT swaps down to 10 ps of slack, the ports left out of the hold ECO's slew repair, the constraints read after the parasitics in the flow's repair steps, and the buffer manager's register-file clock sinks clustered within 20 um.

Partitions
----------

In the flow's own timing, setup at SS in ps:

.. list-table::
   :header-rows: 1

   * - Level
     - Global route
     - After routing
     - After the SLVT swaps
     - After the hold ECO
   * - ``tm_qsched``
     - -35.0
     - -51.8
     - -9.6 (511 cells swapped)
     - nothing to repair, hold +5.5 at FF
   * - ``tm_bufmgr``
     - +8.7
     - -2.1
     - 0.0 (38 cells swapped)
     - +4.7, hold +2.2 at FF, 12 slew pins repaired

Global routing had no overflow (35.2% and 25.7% of the capacity used) and detailed routing ended with no violation at both partitions. The buffer manager's hold ECO routed clean in its first session.

``signoff run`` on each partition, every check, all four modes, SS, TT and FF with extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tm_qsched``
     - ``tm_bufmgr``
   * - Verdict
     - OPEN: setup
     - FAIL: port skew open, and four pending rows that no longer fail
   * - Setup at SS
     - -10.9 ps, 11 endpoints, ``u_tail_sram.read_data[44]`` to ``u_queues.tag[546]``
     - +4.7 ps
   * - Hold
     - +3.7 ps
     - +0.1 ps
   * - Port skew (limit 53.3 ps)
     - 18.3 ps
     - 94.1 ps at SS, 1 of 546 port registers (``g_bank[2].u_bank.g_link[0].u_sram.read_data[34]``)
   * - Slew (limit 320 ps)
     - 268.4 ps worst, none over
     - 303.2 ps worst, none over
   * - Power at TT (macros at Liberty power)
     - 20.86 mW (10.37 mW macros)
     - 136.01 mW (124.28 mW macros)
   * - Static drop (limit 1%)
     - 0.49% VDD, 0.46% VSS
     - 0.47% VDD, 0.40% VSS
   * - Placement, wells, DRC, LVS, routing, equivalence, crossings, gate-level runs
     - pass
     - pass
   * - Cells, buffers and ties aside
     - 27,541
     - 19,076
   * - Mutants caught, general and control
     - 93.3% and 100%
     - 90% and 95%

Run again on the same layout after signoff/pending was brought to this run, ``signoff run`` on the buffer manager gave ``SIGNOFF OPEN tm_bufmgr (not signed off): 27 passed; open: clocks``.

The buffer manager's clock fix worked. Hold on the link read addresses went from -93.6 ps to met, clock slew from 434 ps to 303 ps worst on any pin, and the placement and well misses of routing 4 are gone with the sliver rows. One read-data register is still clocked 94 ps after the mean of the port registers. Its gated tree hangs on ``clkbuf_leaf_27_clk``, whose input net ``delaynet_18_clk`` drives four loads within about 15 x 40 um but is routed 151.6 um long, mostly on M4 and M5 around the 11 um channel between bank 2's link columns. At SS the net adds 54 ps of wire delay and a 164 ps edge at that buffer, so the gated tree of ``g_bank[2].u_bank.g_link[0]`` starts about 90 ps later than those of the other link macros. The same net, taken off and routed again alone on a copy of the routed block, came back 151.6 um long, so the length is set by the channel and not by the order of routing.

The scheduler's miss moved from its head inputs to the finish-tag update. Global routing read -35.0 ps after a repair that had reported +5.7 ps, and the same path read +27.6 ps with placement estimates: the long nets of the tag update run on M2 and M3, whose resistance is two to four times that of M6, which carried 1.65% of its capacity. Detailed routing lost 17 ps more and the swaps got back 42 ps.

Top level
---------

The top was built on the partitions' views. Global routing had no overflow (9.7% of the capacity used) and read -3.0 ps, detailed routing ended with no violation, and 568 SLVT swaps took setup from -41.2 ps to met. The clock balance added 12 delay buffers in front of the partition clock pins, which brought the five partitions within 27 ps of the top's registers at SS on placement estimates.

The hold ECO found one endpoint, the reset input into ``u_reset_pipeline.first_stage``, at -96.9 ps at SS and -79.0 ps at FF. Six buffers, then the most per endpoint, took it to +24.2 ps at SS and -10.2 ps at FF, and the repair was refused because FF was still short. The flow therefore kept the database before it, and sign-off read the full miss. The ECO now allows ten buffers and keeps a repair that improves every corner.

``signoff run`` on the top, with the partitions as their views:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Verdict
     - FAIL: slack, and four pending rows that no longer fail (parasitics, power, drop, die area); open: clocks, electrical, levels
   * - Setup at SS
     - +4.9 ps, ``u_qsched1/cand_valid`` to ``u_port_selector.grant_meta[6]``
   * - Hold
     - -96.8 ps at SS, -79.0 ps at FF, 1 endpoint: ``rst_n`` to ``u_reset_pipeline.first_stage``
   * - Port skew (limit 53.3 ps)
     - 88.8 ps at SS, 108 of 278 port registers, arrivals from 367 to 544 ps around a mean of 456 ps
   * - Slew (limit 320 ps)
     - 48 pins over at SS, worst 384 ps on the scan enables of ``g_credit[1]`` and ``u_config_decoder``
   * - Parasitics
     - every one of 15,663 loaded nets, the first time at the top
   * - Power at TT, partitions' register files at the specification's estimates
     - 106.6 mW
   * - Static drop (limit 2%)
     - 1.21% VDD, 1.26% VSS, the first top figure
   * - Outline
     - 400.0 x 196.0 um, 78,408 um2, 2.04:1
   * - Placement, grid, DRC, LVS, routing, equivalence, crossings, bench, coverage, mutants, gate-level runs
     - pass

The top's own register tree is not balanced. Sign-off's arrivals at SS, grouped by unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
   * - ``u_dequeue_output``
     - 496
     - 367.4
     - 390.2
     - 521.0
   * - ``u_enqueue_front``
     - 125
     - 429.8
     - 436.4
     - 443.2
   * - ``u_port_selector``
     - 51
     - 375.2
     - 460.4
     - 543.0
   * - ``g_credit``
     - 120
     - 472.5
     - 505.4
     - 544.0
   * - ``u_config_decoder``
     - 170
     - 375.7
     - 509.6
     - 543.0
   * - ``u_hazard_tracker``
     - 261
     - 479.4
     - 510.7
     - 521.2
   * - ``u_slice_registers``
     - 66
     - 367.5
     - 531.5
     - 543.2

The spread of about 177 ps comes from the tree builder, not from the repair: on placement estimates, with the clock mux set to functional mode, the top's registers already spread from 539 to 769 ps in the database that the clock tree stage wrote, before any swap. The clock balance moves whole partitions against the mean of the top's registers and does not narrow the top's own spread.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan and scan targets (``scripts/flow/check_floorplan.tcl``)
     - pass at every level: 400.0 x 196.0 um at 2.04:1 and 78,408 um2 at the top, utilization 59.9% and 56.8% in the partitions, 16, 12 and 8 chains of at most 400 flops
   * - Scan shift and capture (``scripts/scan/scan_sim.sh``)
     - pass at every level, 84 chains flat, longest 316; every read-data register holds in capture
   * - Four-state simulation (``scripts/xsim/xsim.sh``)
     - pass, no control output unknown after reset
   * - Flat timing (``scripts/flow/flat_timing.sh``)
     - fail: setup -22.9 ps at SS from ``u_port_selector.grant_valid[0]`` (clocked at 516 ps) into ``u_qsched0/u_selector.first_winner_q[3]`` (394 ps); head path into ``u_qsched0`` -0.3 ps; hold -86.8 ps at FF on ``rst_n``
   * - Clock report (``scripts/flow/clock_report.sh``)
     - fail: flat spread 247.3 ps at SS and 148.9 ps at FF against 100 ps; ``tm_bufmgr`` skew 130.9 ps and insertion 394.9 ps at SS against 60 and 350 ps; no arrival at the scan lockup latches in func mode (1 in ``tm_qsched``, 23 in ``tm_bufmgr``), which the report does not yet count as test-only sinks
   * - Clock tree shift (``scripts/flow/tree_shift.sh``)
     - fail: ``tm_qsched`` +11.7 ps at SS against 10 ps; ``tm_bufmgr`` +86.7 ps at SS and +63.1 ps at FF on ``g_bank[2].u_bank.g_link[0]``
   * - SLVT share, utilization and the shared drop budget (``scripts/flow/check_targets.sh``)
     - pass: 9.4% SLVT across the slice, at most 1.72% for a partition's drop and the top's together
   * - Memory BIST on the routed netlists (``scripts/bist/bist_sim.sh``)
     - pass: all 32 macros pass in 1,293 cycles at 1.0667 ns with SDF delays at SS; the fault run fails macro 13 at address 100 and macro 26 at address 41, as March C- predicts
   * - Hand-off views (``make handoff``)
     - fail: all 34 views written and loaded; the load check of ``enq_data[0]`` passes with setup 317.5 ps and hold 32.6 ps at SS; the pin-order check failed against the integration notes' table, which still gave the routing-3 positions and is written from this run's top since

Experiments on copies after the run
-----------------------------------

Each was run on a copy of this run's databases, outside ``make signoff``, to judge a fix before the next run.

.. list-table::
   :header-rows: 1

   * - Change
     - Copy of
     - Before
     - After
   * - Hold ECO with up to ten buffers an endpoint, keeping a repair that improves every corner
     - the routed top, from the hold ECO on, with ``signoff run --only slack,clocks,electrical``
     - hold -96.8 ps at SS, -79.0 ps at FF
     - hold +18.5 ps, setup +4.7 ps, every slack item passes
   * - The same, with the slew buffers of the hold ECO taking at most 20 loads each
     - the routed top, from the hold ECO on, with ``signoff run --only slack,clocks,electrical``
     - 48 pins over 320 ps at SS, worst 384 ps (78 scan-enable loads behind one buffer)
     - every slew and capacitance item passes, setup +4.4 ps in the flow's timing, hold as above
   * - Resistance-aware global routing (``ENABLE_RESISTANCE_AWARE``)
     - the scheduler's tree database, from global routing to GDS
     - -35.0 ps at global routing, M6 1.65% used; -10.9 ps in sign-off
     - +8.9 ps at global routing, M6 8.6% used; routed, swapped and run through ``signoff run --only slack,clocks,electrical``: setup +1.1 ps, hold +8.0 ps, every slack, clock and electrical item passes
   * - A clock buffer of its own for the top's registers in the channels
     - the top's placed database, the tree stage only
     - registers spread 539 to 769 ps on placement estimates; routed, port skew 88.8 ps at SS with 108 of 278 port registers over
     - 687 to 808 ps, of which the 25 buffered registers are the latest; routed through the ECOs to GDS and ``signoff run --only slack,clocks,electrical``: port skew 145.8 ps at SS but 1 of 278 port registers over (``u_bist_sequencer.bist_data``, 688 ps against a mean of 543 ps), every slack item passes (setup +8.0 ps, hold +11.4 ps), and 28 slew pins up to 339 ps, because the hold ECO's slew repair cost 17.7 ps of setup there and was refused
   * - The hold ECO taking delay buffers out of the channel registers' clock chain, and leaving slew loads under 50 ps of setup slack on their driver
     - the routed top with the channel buffers (the row above), from the hold ECO on, with ``signoff run --only slack,clocks,electrical``
     - port skew 145.8 ps at SS (1 of 278 port registers over), the hold ECO refused (setup 8.0 to -9.7 ps), 28 slew pins up to 339 ps
     - the northern group 153.0 ps after the top's mean, six of its eight delay buffers taken out; the ECO kept (setup 7.7 ps, hold 26.5 ps at FF in the flow's timing); sign-off: port skew 15.1 ps with no port register over, clock skew 37.9 ps, setup +7.7 ps, hold +26.5 ps, worst slew 249.5 ps against 320 ps; every slack, clock and electrical item passes
   * - The tree builder's ``-balance_levels``, to even the top's path depths of 3 to 4 buffers
     - the top's placed database with the channel buffers, the tree stage only
     - 687 to 808 ps
     - the same tree: this OpenROAD reports the option as obsolete (CTS-0132), so it was not kept
   * - The SLVT swaps with ten paths to each endpoint instead of one
     - the scheduler's routed database, the timing ECO only
     - -9.6 ps after 511 swaps
     - -10.4 ps after 747 swaps, so the change was not kept
   * - The buffer manager's net ``delaynet_18_clk`` taken off and routed again alone
     - the routed buffer manager
     - 151.2 um
     - 151.6 um, so the length is not an accident of routing order
   * - The same net's global-route guide, read from the buffer manager's global-route database
     - the global-routed buffer manager
     - 151.6 um routed
     - the guide itself leaves the channel between bank 2's link columns (x 71 to 82 um), where the driver stands north and two of its leaf buffers south of the bank-2 link-0 register file, runs east on M6 to the bank-3 channel at x 102 to 110 um, down it on M5 and back west on M4 and M6 south of the macro row; the router follows the guide

Next
----

- Run the flow again with the hold ECO's ten-buffer chains and grouped slew buffers, the scheduler's resistance-aware global routing and the top's channel clock buffers.
- Bring the channel buffers' registers to the mean of the top's tree: with them, one port register of 278 was over the limit, 145 ps late.
- Keep the hold ECO's slew repair off nets whose loads have little setup slack, since on the channel-buffer top it cost 17.7 ps of setup and the whole repair was refused.
- Give the buffer manager's bank-2 link-0 read gate an earlier clock, or keep the tree off the channel between bank 2's link columns.
