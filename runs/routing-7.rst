Routing 7: make signoff with the buffer manager's M5 and M6 capacity and the hold ECO's SLVT swaps
==================================================================================================

``make signoff`` rebuilt every level from a clean clone of commit c18fcb4 with an empty build folder, at seven threads a level, in one start (RUN_NAME=routing-7, SIGNOFF_CORES=7). Since routing 6 it has the hold ECO's swap of paths under 10 ps of setup slack to SLVT after a repair, and global routing of the buffer manager with the whole capacity of M5 and M6. Before the start, signoff/pending lost the clock rows of ``tm_bufmgr`` and ``tm_slice`` and the top's level row, on the evidence of two copies of routing 6 (the buffer manager's global route below, and the top's hold ECO in runs/routing-6.rst). It took 3 hours 22 minutes. The run wrote its own figures into ``runs/signoff.csv`` and the slice's power table, as every ``make signoff`` does.

The buffer manager's global route
---------------------------------

In routing 6 the clock net ``delaynet_18_clk`` of the buffer manager ran 151.6 um east around bank 3's channel for pins within 15 x 40 um, and one gated read-data tree came out 94 ps late. The channel between bank 2's link columns is the busiest of the four: at y = 50 um the guides of all nets cross its 11 um 270 times on M3 and 143 times on M5, against 4 and 48 over the register file beside it, and 207 and 115 in bank 3's channel. The clock nets route on M4 to M6, and M5 is their only vertical layer in the channel.

The experiment of routing 6 that set ``MIN_CLK_ROUTING_LAYER = M5`` decided nothing, and the reason is now known: the flow reads ``FASTROUTE_TCL``, with its layer ranges and capacity adjustments, at the floorplan, and the database keeps them, so a setting given to the global-route stage alone is never read. Both experiments below set their change in a hook that runs before global routing, on a copy of the tree database of routing 6:

.. list-table::
   :header-rows: 1

   * - Global route of the buffer manager
     - Before
     - M5 and M6 at their whole capacity
     - The same, and clock nets on M5 and M6 only
   * - ``delaynet_18_clk`` guides
     - 205.8 um, reaching x = 110 um
     - 89.5 um, within x = 78.7 um
     - 79.8 um
   * - ``read_data[34]`` clock against the register mean (GRT parasitics)
     - 381.5 against 297.8 ps
     - 316.6 against 292.0 ps
     - 312.7 against 287.4 ps
   * - Latest register against the mean
     - +87.7 ps (``scan_lockup_1``)
     - +50.5 ps (a bank-2 collar register)
     - +59.0 ps
   * - Setup after the global-route repair, wirelength
     - +8.7 ps, 329,745 um
     - +10.6 ps, 316,935 um
     - +10.2 ps, 319,080 um

The whole capacity of M5 and M6 removed the detour, and the flow took it (``flow/hooks/global_route_bufmgr.tcl``). M2 to M4 keep the 15% that the register files' pin edges need. Limiting the clock nets to M5 and M6 as well made the latest register later, and was left out.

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
     - +8.9 (the same as routing 6)
     - +1.1, as in routing 6
     - +1.1, nothing to repair, so no swap session
   * - ``tm_bufmgr``
     - +10.6 (+8.7 in routing 6)
     - -13.8 routed, 0.0 after 93 swaps
     - -0.8 on its own extraction, +8.7 after 7 more swaps; hold +6.0 ps at FF

Global routing had no overflow, and detailed routing ended with no violation at both partitions. The scheduler's inputs did not change, and it came out as in routing 6.

``signoff run`` on each partition, every check, all four modes, SS, TT and FF with extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tm_qsched``
     - ``tm_bufmgr``
   * - Verdict in the run
     - **PASS**: 27 passed
     - FAIL: slack
   * - Setup at SS
     - +1.1 ps
     - -2.1 ps, ``bist_address[3]`` to ``g_bank[2].u_bank.g_link[3].u_collar.sram_address[3]``, 2 of 10,925 endpoints
   * - Hold
     - +8.0 ps
     - +1.7 ps (FF)
   * - Port skew (limit 53.3 ps)
     - 18.2 ps
     - 42.3 ps (94.1 ps in routing 6)
   * - Clock skew, worst clock slew at TT
     - 40.1 ps, 22.4 ps
     - 73.5 ps, 40.1 ps
   * - Slew (limit 320 ps)
     - 289.0 ps worst, none over
     - 303.9 ps worst, none over
   * - Power at TT (register files at Liberty power)
     - 20.78 mW
     - 135.96 mW
   * - Static drop (limit 1%)
     - 0.49%
     - 0.41%
   * - Placement, wells, DRC, LVS, routing, equivalence, crossings, gate-level runs, bench, coverage, mutants
     - pass
     - pass

The scheduler is signed off in the run itself: ``SIGNOFF PASS tm_qsched: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record``.

The buffer manager's clocks pass: the read-data register of routing 6's miss is within the limit, and the port registers lie within 42.3 ps of the mean. Its one miss is setup, by 2.1 ps on two endpoints, which the flow read as +8.7 ps. The difference is the driving cell that sign-off holds the clock port to, and that the flow leaves off because the partition's timing views would count it into every arc. The tree builder hangs the register tree and the register-file tree on the clock pin's net, so the two trees part at the pin, and the driver's early and late delays (26.7 and 41.7 ps at SS) are not common to the launch and capture clocks of a port path or of a path between the trees. Sign-off counted the budget of ``bist_address[3]`` from ``g_bank[0].u_bank.g_link[2].u_sram.read_data[9]``, clocked 299.8 ps late at SS, and the capture register at 241.7 ps early.

On the global-route database of this run, timed as sign-off times it at SS, the driver takes setup from +10.8 ps to +1.0 ps. With one buffer at the clock pin, which both trees hang on, the driver changes nothing:

.. list-table::
   :header-rows: 1

   * - Setup at SS, global route, from the run's placement
     - Without the clock driver
     - With it
   * - ``tm_bufmgr``, as in the run
     - +10.8 ps
     - +1.0 ps
   * - ``tm_bufmgr`` with the pin buffer
     - +7.3 ps
     - +7.3 ps
   * - ``tm_qsched``, as in routing 6 and 7
     - +8.8 ps
     - +7.6 ps
   * - ``tm_qsched`` with the pin buffer
     - +7.1 ps
     - +7.1 ps

The flow now puts that buffer in (``flow/hooks/post_cts.tcl``, commit f514d0f), for flat timing as much as for this (see Own checks).

After the run
-------------

A copy of the buffer manager was rebuilt by the flow at commit 98a6c64, with the clock pin buffer, from synthesis at the same seven threads. Its placement did not come out identical to the run's, so its figures compare a rebuild, not the same layout. ``signoff run`` on it:

.. list-table::
   :header-rows: 1

   * - Figure
     - In the run
     - Rebuilt with the pin buffer
   * - Setup at SS
     - -2.1 ps
     - +12.6 ps
   * - Hold
     - +1.7 ps
     - -1.5 ps at FF, ``scan_in[8]`` into ``g_bank[0].u_bank.g_link[2].u_sram.read_data[10]``
   * - Port skew, clock skew
     - 42.3 ps, 73.5 ps
     - 35.6 ps, 70.9 ps
   * - Worst clock slew at TT (limit 60 ps)
     - 40.1 ps
     - 61.8 ps, ``scan_lockup_18/CLK``, 1 of 3,735 pins
   * - Verdict
     - FAIL: slack
     - FAIL: slack, clocks, and record (its figures differ from the run's ``runs/signoff.csv``, as expected of a copy)

Setup now passes, and two new misses appeared. The hold miss shows a fault of the hold ECO that both builds share: it took its margins in seconds where the timer reads picoseconds, so ``-slack_max`` of 10e-12 ps made it repair hold only below 0 ps and swap for setup only below 0 ps. The flow read hold +0.8 ps on this endpoint and repaired nothing. The timing ECO had the same fault on its 10 ps swap margin. Both now pass the margins in ps. The hold ECO also times every session with sign-off's clock port driver, runs its SLVT swaps when nothing else needs repair, keeps the clock tree's cells and the cells of paths within its hold margin out of the swaps, and chooses a round's cells before it swaps any, because swapping while the paths were still being read crashed the session (signal 11). A first try of the swaps under 10 ps took four buffers of one input path, each with 10.2 ps of hold at FF, to -2.0 ps together, and the whole repair was refused. Cells with less than twice the hold margin now stay out, and a swap round that takes hold under zero is dropped while the repair before it is kept.

The hold ECO of commit 418811a, run again on this run's routed buffer manager (the database after its ECO, which differs from the one before it by 7 SLVT cells):

.. list-table::
   :header-rows: 1

   * - Flow's timing with sign-off's clock driver
     - Before
     - After
   * - Setup at SS
     - +2.7 ps
     - +20.0 ps, 22 cells swapped to SLVT
   * - Hold at FF
     - +4.2 ps
     - +10.2 ps, 10 buffers on 10 endpoints, routed clean in one session
   * - Hold at SS, worst slew
     - +14.2 ps, 303.9 ps
     - +14.1 ps, 303.9 ps

The block then went through the finish stage and ``signoff run`` in a checkout of 418811a. Every item of ``slack`` passes: setup +20.0 ps and hold +7.6 ps, port skew 42.3 ps, and every other check passes as in the run. The verdict is still FAIL, on two things that a copy cannot change: the pending row ``tm_bufmgr:slack``, which no longer fails (``nothing fails under the pending row tm_bufmgr:slack: remove the row``), and ``record``, whose figures differ from the run's ``runs/signoff.csv``. The top was not signed again with this block's views.

Top level
---------

The top was built on the partitions' views. Global routing had no overflow and read +9.8 ps, and detailed routing ended with no violation. The tree stage put 3 and 21 channel registers behind ``clkbuf_north_0`` and ``clkbuf_north_1``, and the clock balance added 6 delay buffers in front of partition clock pins.

The hold ECO measured the northern group 74.1 ps after the mean of the top's registers and took three of its eight delay buffers out. It repaired hold on one endpoint with 6 buffers and slew on 7 drivers by swapping them, and routed clean in one session. The repaired top read setup -46.6 ps on its own extraction, and the swap session took it to +12.3 ps with 18 SLVT cells, so the repair was kept: hold at FF went from -40.7 ps to +19.5 ps. The southern group of 3 registers is clocked 76.2 ps before the mean, which the ECO does not mend, since it only takes delay out.

``signoff run`` on the top, with the partitions as their views:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Verdict in the run
     - FAIL: levels only (``tm_bufmgr``'s report says FAIL); 28 passed
   * - Setup at SS
     - +12.3 ps (+7.1 ps in routing 6)
   * - Hold
     - +22.5 ps
   * - Port skew (limit 53.3 ps)
     - 35.1 ps (144.6 ps in routing 6)
   * - Clock skew, worst clock slew at TT
     - 83.0 ps, 55.9 ps
   * - Power at TT, partitions' register files at the specification's estimates
     - 106.0 mW
   * - Static drop (limit 2%)
     - 0.91%
   * - Outline
     - 400.0 x 196.0 um, 78,408 um2, 2.04:1
   * - Placement, grid, DRC, LVS, routing, equivalence, crossings, slack, clocks, electrical, bench, coverage, mutants, gate-level runs, goals
     - pass

Every check of the top passes except ``levels``, which reads the buffer manager's failing report.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan and scan targets (``scripts/flow/check_floorplan.tcl``)
     - pass at every level
   * - Scan shift and capture (``scripts/scan/scan_sim.sh``)
     - pass at every level, 84 chains flat, longest 316; every read-data register holds in capture
   * - Four-state simulation (``scripts/xsim/xsim.sh``)
     - pass, no control output unknown after reset; 2,144 flop bits unknown at reset release, all read-data and observation flops
   * - Flat timing in the run (``scripts/flow/flat_timing.sh`` at c18fcb4)
     - fail: setup -35.9 ps at SS, hold -8.9 ps at FF; the port budgets counted from a register near the mean of every register in the slice, which lies a partition tree after the top's own
   * - Flat timing after the run (the script at 9ca7661, on this run's results and sign-off extractions)
     - fail: setup -29.9 ps at SS (func and mbist) from ``u_port_selector.grant_queue[4]`` through three of the top's hold buffers into ``u_qsched3/u_selector.first_winner_q[3]``, launched 684.5 ps and captured 665.2 ps after the clock pin; hold passes in every mode, +5.7 ps at FF at worst. The port references are ``u_config_decoder.bus_valid[0]`` at SS (648.0 ps, the mean of the top's 1,361 registers 647.9 ps) and ``u_enqueue_front.u_input.in_ready`` at FF. The cross-partition paths pass for all four schedulers: candidate +70.3 ps, head +88.8 ps, link read +260.2 ps at SS
   * - Clock report (``scripts/flow/clock_report.sh``)
     - fail: flat spread 178.9 ps at SS and 117.7 ps at FF against 100 ps (210.0 and 190.9 ps in routing 6); ``tm_bufmgr`` skew 67.0 ps at SS and 67.8 ps at FF against 60 ps, insertion 321.3 ps (393.4 ps in routing 6); ``tm_qsched`` passes (skew 39.7 ps, insertion 246.8 ps). Partition clock pins at SS: 527.9, 539.4, 558.2 and 556.0 ps for the schedulers, 460.8 ps for the buffer manager
   * - Clock tree shift (``scripts/flow/tree_shift.sh``)
     - fail: ``tm_qsched`` +11.5 ps at SS against 10 ps (+2.7 ps at FF); ``tm_bufmgr`` +44.4 ps at SS and +27.3 ps at FF (+86.7 and +63.1 ps in routing 6)
   * - SLVT share, utilization and the shared drop budget (``scripts/flow/check_targets.sh``)
     - pass: 7.7% SLVT across the slice with every copy, utilization 59.7% and 56.7%, at most 1.37% for a partition's drop and the top's together
   * - Memory BIST on the routed netlists (``scripts/bist/bist_sim.sh``)
     - fail: in the pass run March C- completes on all 32 macros (``test_bist_done`` 1,293 cycles after the start, ``test_bist_fail`` low, ``test_bist_done`` 1.056 ns after the clock pin's edge), but every configuration response mismatches its request from the first, at cycle 151, in both runs; the fault run therefore cannot read its per-macro results. Routing 6 passed the same bench. The likely cause, not yet confirmed by a run, is the bench's timing: it drives the inputs 426.7 ps after the edge at the clock pin, while the top's registers are clocked 647.9 ps after that edge at SS (523.1 ps in routing 6, whose clock balance added 3 delay buffers against 6 here), so an input with less than 221 ps to its register is taken at the same edge. On the routed top at SS the outputs settle in time (``cfg_out_data`` 989.8 ps after the edge at worst), so the outputs are not the cause
   * - Hand-off views (``make handoff``)
     - pass: all 34 views written with a manifest naming commit c18fcb4 and run routing-7; the pin-order file of 405 signal pins matches; loaded in a fresh OpenROAD session, the slice's abstract and Liberty time ``enq_data[0]`` to its register with setup 351.4 ps and hold 131.5 ps at slow, 465.2 ps and 58.9 ps at fast

After the run: BIST bench and lockup latches
--------------------------------------------

The BIST bench now drives and samples the slice's ports on a copy of the clock delayed by the mean clock arrival at the top's registers, which the STA session that writes the SDF reports (commit 39ea4b8). That session first read 843.6 ps, because with ``test_mode`` free the root mux passes ``clk`` on its select path too and the late arrivals came out 440 ps over the early ones; with the mux held on ``clk``, as in the mbist mode, it reads 633.7 ps at SS (flat timing, with the 5% derates, 647.9 ps). ``scripts/bist/bist_sim.sh`` on this run's netlists with the SDF at SS then passes both runs:

.. code-block:: text

   bist_sim: pass run PASS, 32 macros pass, 0 fail, BIST 1293 cycles, run 2307 cycles, clock pin to test_bist_done 1.056 ns
   bist_sim: [fault] 2 of 32 macros failed, 2 expected to
   bist_sim: fault run PASS, 30 macros pass, 2 fail, BIST 1293 cycles, run 2307 cycles, clock pin to test_bist_done 1.056 ns
   bist_sim: PASS (pass fault)

The failure in the run was therefore the bench's own port timing, as suspected. The lockup latch whose clock slew reached 61.8 ps in the rebuild above stood beside the flop that it fed, 97 um from its launching tree's leaf. The chains now place each latch beside the flop that launches into it. On a copy of that rebuild from global placement to global routing, the worst latch clock slew at SS fell from 64.1 to 21.4 ps and the worst clock pin slew of the block from 64.1 to 28.7 ps, with setup +10.4 ps and hold +15.0 ps at global routing (+13.4 and +14.6 ps before).

Next
----

- Run ``make signoff`` with the clock pin buffers and the hold ECO's margins in ps, which answer the buffer manager's setup miss, and see whether the scheduler's thin setup (+1.1 ps) and the buffer manager's lockup-latch clock slew hold.
- Drive and sample the BIST bench's ports on a clock delayed by the top's mean register arrival, as the integration notes ask of the chip, and run it again.
- Balance the top's registers against the partitions' on the routed database rather than on the tree estimate, and weigh what it costs the head path.
