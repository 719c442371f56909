Routing 6: make signoff with resistance-aware routing, the channel clock buffers and the hold ECO's clock trim
==============================================================================================================

``make signoff`` rebuilt every level from a clean clone of commit fe1c333 with an empty build folder, at seven threads a level, in one start (RUN_NAME=routing-6, SIGNOFF_CORES=7). Since routing 5 it has the hold ECO's ten-buffer chains with improving repairs kept, slew buffers of at most 20 loads that leave loads under 50 ps of setup slack on their driver, the scheduler's resistance-aware global routing, the top's channel registers behind a clock buffer of their own, and the hold ECO's trim of the delay buffers in front of those channel buffers. It took 3 hours 35 minutes. The run wrote its own figures into ``runs/signoff.csv`` and the slice's power table, as every ``make signoff`` does.

Partitions
----------

In the flow's own timing, setup at SS in ps:

.. list-table::
   :header-rows: 1

   * - Level
     - Global route
     - After the SLVT swaps
     - After the hold ECO
   * - ``tm_qsched``
     - +8.9 (-35.0 in routing 5)
     - -38.7 routed, 0.0 after 574 swaps
     - +1.1, nothing to repair, hold +8.9 at FF
   * - ``tm_bufmgr``
     - +8.7
     - -2.1 routed, 0.0 after 38 swaps
     - +4.7, hold +2.2 at FF, 12 slew pins repaired with one buffer

Global routing had no overflow (34.9% and 25.7% of the capacity used) and detailed routing ended with no violation at both partitions. The buffer manager's inputs did not change since routing 5, and it came out the same to the tenth of a ps.

``signoff run`` on each partition, every check, all four modes, SS, TT and FF with extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tm_qsched``
     - ``tm_bufmgr``
   * - Verdict in the run
     - FAIL: only the pending row of its setup, which no longer fails
     - OPEN: port skew
   * - Verdict with signoff/pending brought to this run, same layout
     - PASS: 28 passed
     - (not run again; the run's verdict stands)
   * - Setup at SS
     - +1.1 ps
     - +4.7 ps
   * - Hold
     - +8.0 ps
     - +0.1 ps
   * - Port skew (limit 53.3 ps)
     - 18.2 ps
     - 94.1 ps at SS, 1 of 546 port registers (``g_bank[2].u_bank.g_link[0].u_sram.read_data[34]``)
   * - Slew (limit 320 ps)
     - 289.0 ps worst, none over
     - 303.2 ps worst, none over
   * - Power at TT (register files at Liberty power)
     - 20.78 mW
     - 136.01 mW
   * - Static drop (limit 1%)
     - 0.49% VDD, 0.46% VSS
     - 0.47% VDD, 0.40% VSS
   * - Placement, wells, DRC, LVS, routing, equivalence, crossings, gate-level runs
     - pass
     - pass
   * - Cells, buffers and ties aside
     - 27,541
     - 19,076
   * - Line and branch coverage
     - 99.4% and 99.6%
     - 97.9% and 98.5%
   * - Mutants caught, general and control
     - 93.3% and 100%
     - 90% and 95%

The scheduler is signed off: with its setup row taken off the pending list, ``signoff run`` on the routing-6 layout gave ``SIGNOFF PASS tm_qsched: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults``. Resistance-aware global routing moved its long finish-tag nets off M2 and M3, as on the copy of routing 5, and setup went from -10.9 ps to +1.1 ps. The margin is thin.

The buffer manager's one miss is the same register, behind ``delaynet_18_clk``. Read from the global-route database, the net's guide already leaves the channel between bank 2's link columns, where the driver stands north and two leaf buffers south of the bank-2 link-0 register file, and goes east to the bank-3 channel and back. At y = 52 um the guides of all nets cross the 11 um channel 201 times on M3 and 126 times on M5, against 4 and 24 times over the register file beside it, whose obstruction ends at M4.

Top level
---------

The top was built on the partitions' views. Global routing had no overflow (9.7% of the capacity used) and read -16.6 ps, detailed routing ended with no violation, and 419 SLVT swaps took setup from -78.4 ps to met. The tree stage put 1 and 21 channel registers behind ``clkbuf_north_0`` and ``clkbuf_north_1``, and the clock balance added 3 delay buffers in front of partition clock pins.

The hold ECO measured the northern group 151.5 ps after the mean of the top's registers, with eight delay buffers of 26.3 ps before its buffer, and took six out. It then repaired hold on 20 endpoints and slew on 37 pins with 112 buffers, and routed them clean in one session. On its own extraction the repaired top read setup -2.5 ps against +7.1 ps before: a partition-to-top path from ``u_qsched0/cand_valid`` into ``u_port_selector.grant_queue[3]`` gained 15.5 ps: 4.1 ps in its launch clock and 10.6 ps behind ``place6287``, whose one-load net the router took 4.2 fF heavier beside the new buffers, which slowed its edge into the OR4 after it. The ECO refused the repair, and the finish stage read the database before it. The clock trim was lost with it.

``signoff run`` on the top, with the partitions as their views:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Verdict in the run
     - FAIL: slack and electrical only on their pending rows, which no longer fail; open: clocks, levels
   * - Verdict with signoff/pending brought to this run, same layout
     - OPEN: 28 passed; open: clocks, levels
   * - Setup at SS
     - +7.1 ps, ``u_qsched0/cand_valid`` to ``u_port_selector.grant_queue[3]``
   * - Hold
     - +15.7 ps
   * - Port skew (limit 53.3 ps)
     - 144.6 ps at SS, 1 of 278 port registers (``u_bist_sequencer.bist_address[4]``, 668 ps against a mean of 523 ps)
   * - Slew (limit 320 ps)
     - 258.6 ps worst, none over
   * - Power at TT, partitions' register files at the specification's estimates
     - 106.2 mW
   * - Static drop (limit 2%)
     - 0.94% VDD, 0.91% VSS
   * - Outline
     - 400.0 x 196.0 um, 78,408 um2, 2.04:1
   * - Placement, grid, DRC, LVS, routing, equivalence, crossings, bench, coverage, mutants, gate-level runs, goals
     - pass

Hold on the reset input, which failed by 96.8 ps in routing 5, is met on this placement; the worst hold is +15.7 ps. The slew misses of routing 5 were on loads behind one buffer of that run's hold ECO; with the ECO refused here, no pin is over the limit.

The hold ECO after the run
--------------------------

The ECO now swaps the cells of every path under 10 ps of setup slack to their SLVT twins on the repaired block, in a session of its own on the repaired block's extraction, before it judges the repair. The swaps move no wire. On a copy of this run's routed top, from the hold ECO on:

.. list-table::
   :header-rows: 1

   * - Figure
     - In the run
     - On the copy, with the swaps
   * - The hold ECO
     - refused, setup 7.1 to -2.5 ps
     - kept: 14 cells swapped, setup +18.1 ps, hold +8.3 ps at FF in the flow's timing
   * - Sign-off setup at SS, hold
     - +7.1 ps, +15.7 ps
     - +18.1 ps, +8.5 ps
   * - Port skew
     - 144.6 ps, 1 of 278 over
     - 16.5 ps, none over
   * - Clock skew, worst clock slew
     - 168.1 ps, 45.2 ps
     - 37.9 ps, 45.2 ps
   * - Slew
     - 258.6 ps worst
     - 240.6 ps worst

On the copy every slack, clock and electrical item of ``signoff run --only slack,clocks,electrical`` passes (the only misses were the pending rows of those groups, which no longer fail). No full run has the change yet.

Experiment on the buffer manager
--------------------------------

On a copy of the buffer manager's tree database (the same in routing 5 and 6), global routing alone:

.. list-table::
   :header-rows: 1

   * - Change
     - Before
     - After
   * - ``MIN_CLK_ROUTING_LAYER = M5`` instead of the platform's M4, to keep the clock nets off M4, which the register files block
     - ``delaynet_18_clk`` guides about 205.8 um long, reaching x = 110 um; ``read_data[34]`` clocked at 381.5 ps against a register mean of 297.8 ps on global-route parasitics; setup +8.7 ps
     - the same guides, arrivals and setup to the tenth of a ps: the global route of this flow did not take the clock layers from the setting, so the attempt decided nothing about the cause

The global-route parasitics already show the late register 84 ps after the mean, so a fix can be judged at global routing.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan and scan targets (``scripts/flow/check_floorplan.tcl``)
     - pass at every level: 400.0 x 196.0 um at 2.04:1 at the top, 16, 12 and 8 chains of at most 400 flops
   * - Scan shift and capture (``scripts/scan/scan_sim.sh``)
     - pass at every level, 84 chains flat, longest 316; every read-data register holds in capture
   * - Four-state simulation (``scripts/xsim/xsim.sh``)
     - pass, no control output unknown after reset; 2,144 flop bits unknown at reset release, all read-data and observation flops
   * - Flat timing (``scripts/flow/flat_timing.sh``)
     - fail: setup -58.2 ps at SS (func and mbist) from ``deq_ready`` into ``u_dequeue_output.deq_data[7]``, and hold -48.5 ps at FF (every mode) from ``u_dequeue_output.deq_data[35]`` to its output port; both are port paths, whose budgets count from a reference register that flat timing takes in the late channel group (``u_bist_sequencer.address[2]``, clocked 667 ps at SS and 426 ps at FF; see the top's port skew). The three cross-partition paths pass for all four schedulers: candidate +8.0 ps (``u_qsched0``), head +66.9 ps, link read +332.1 ps at SS; hold at FF at least +25.3 ps
   * - Clock report (``scripts/flow/clock_report.sh``)
     - fail: flat spread 210.0 ps at SS and 190.9 ps at FF against 100 ps; ``tm_bufmgr`` skew 129.4 ps and insertion 393.4 ps at SS against 60 and 350 ps; ``tm_qsched`` passes (skew 39.7 ps, insertion 246.8 ps). The scan lockup latches (4, 48 and 64 flat) are counted apart as test-only sinks
   * - Clock tree shift (``scripts/flow/tree_shift.sh``)
     - fail: ``tm_qsched`` +11.5 ps at SS against 10 ps (+2.7 ps at FF); ``tm_bufmgr`` +86.7 ps at SS and +63.1 ps at FF on ``g_bank[2].u_bank.g_link[0]``
   * - SLVT share, utilization and the shared drop budget (``scripts/flow/check_targets.sh``)
     - pass: 7.9% SLVT across the slice with every copy, utilization 59.7% and 56.8%, at most 1.43% for a partition's drop and the top's together
   * - Memory BIST on the routed netlists (``scripts/bist/bist_sim.sh``)
     - pass: all 32 macros pass in 1,293 cycles at 1.0667 ns with SDF delays at SS (run of 2,309 cycles, started by a configuration packet 180 cycles after reset); the fault run fails macro 13 at address 100 and macro 26 at address 41, as March C- predicts, and no other
   * - Hand-off views (``make handoff``)
     - pass: all 34 views written with a manifest naming commit fe1c333 and run routing-6; the pin-order file of 405 signal pins matches the integration notes' table; loaded in a fresh OpenROAD session, the slice's abstract and Liberty time ``enq_data[0]`` to its register with setup 327.9 ps and hold 34.5 ps at slow, 476.8 ps and 112.2 ps at fast

Release runs
------------

Release 1.0 is this run's commit, fe1c333. ``signoff run --release`` was run on each level's layout from this run, in a checkout of fe1c333 with ``signoff/pending``, ``runs/signoff.csv`` and ``signoff/tm_slice.power.toml`` brought to this run (the last two as the run wrote them), and the top reading the scheduler's passing report. Its verdict lines:

.. code-block:: text

   SIGNOFF PASS tm_qsched: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF FAIL tm_bufmgr (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF FAIL tm_slice (not signed off): 28 passed; failed: clocks, levels; not applicable: frozen, antenna, rebuilt, faults

The release bars fail every open item, so the two open levels fail: the buffer manager's port skew, and the top's port skew and its level check, which reads the buffer manager's open verdict. The views of release 1.0 are those of this run's ``make handoff``.

Next
----

- Run ``make signoff`` again with the hold ECO's SLVT swaps after the repair, so that the top's clock trim lands in a full run.
- Keep the buffer manager's tree off the crowded channel between bank 2's link columns: cluster the register-file and clock-gate sinks so that no net joins leaves north and south of a register file, or take the net over the register file on M5, where the guides use a fifth of what they use in the channel.
