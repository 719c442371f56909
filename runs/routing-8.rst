Routing 8: make signoff with the clock pin buffers, the ECO margins in ps and the lockup latches on their launching leaf
======================================================================================================================

``make signoff`` rebuilt every level from a clean clone of commit 39ea4b8 with an empty build folder, at seven threads a level, in one start (RUN_NAME=routing-8, SIGNOFF_CORES=7). It took 2 hours 44 minutes. Since routing 7 it has:

- one ``BUFx24`` at each partition's clock pin, driving both the register tree and the register-file tree (doc/plan.rst, Clock);
- the hold and timing ECOs with their 10 ps margins in ps, the hold ECO timed with sign-off's clock port driver, and its SLVT swaps guarded (runs/routing-7.rst);
- each scan lockup latch placed beside the flop that launches into it, on that flop's clock leaf;
- the BIST bench driving and sampling the ports on a clock delayed by the mean clock arrival at the top's registers;
- flat timing counting the port budgets from the top's own registers and reading the levels' sign-off extractions.

Before the start, signoff/pending lost the rows ``tm_bufmgr:slack`` and ``tm_slice:levels``, on the evidence of the rebuilt and repaired buffer manager of routing 7. The run wrote its own figures into ``runs/signoff.csv`` and the slice's power table, as every ``make signoff`` does.

Sign-off
--------

``signoff run`` gave SIGNOFF PASS at all three levels in the run itself:

.. code-block:: text

   SIGNOFF PASS tm_qsched: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS tm_bufmgr: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS tm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - tm_qsched
     - tm_bufmgr
     - tm_slice
   * - Setup at SS, all modes
     - +10.5 ps (+1.1 in routing 7)
     - +20.2 ps (-2.1)
     - +24.5 ps (+12.3)
   * - Hold, SS and FF
     - +10.5 ps (+8.0)
     - +9.1 ps (+1.7)
     - +34.1 ps (+22.5)
   * - Port skew (limit 53.3 ps)
     - 21.0 ps (18.2)
     - 37.4 ps (42.3)
     - 13.3 ps (35.1)
   * - Clock skew, worst clock slew at TT (limit 60 ps)
     - 57.6 ps, 25.0 ps
     - 79.8 ps, 26.3 ps (55.9 ps in routing 7, 61.8 ps in its rebuild)
     - 34.9 ps, 33.5 ps
   * - Mean clock arrival at the registers, SS
     - 213.5 ps
     - 263.7 ps
     - 455.8 ps (647.9)
   * - Worst slew (limit 320 ps)
     - 284.3 ps
     - 295.4 ps
     - 189.3 ps
   * - Static drop (limit 1%, 1%, 2%)
     - 0.49%
     - 0.47%
     - 0.91%
   * - Power at TT
     - 20.93 mW
     - 135.74 mW
     - 105.97 mW, register files at the specification's estimates
   * - Logic cells, placed cells
     - 27,541, 33,394
     - 19,076, 24,051
     - 6,253, 14,656

Partitions
----------

In the flow's own timing, in ps:

.. list-table::
   :header-rows: 1

   * - Level
     - Global route
     - Routed, before and after the SLVT swaps
     - Hold ECO, before and after (with sign-off's clock driver)
   * - ``tm_qsched``
     - +8.1 (+8.9 in routing 7)
     - -33.3, then 0.0 after 892 swaps in 5 rounds
     - setup +10.7, hold at FF +7.4 to +10.5 with 4 buffers
   * - ``tm_bufmgr``
     - +10.2 (+10.6)
     - -11.5, then 0.0 after 112 swaps
     - setup +19.5 to +20.2, hold at FF +4.2 to +10.1 with 3 buffers and 4 swaps; slew 323.2 to 295.4 ps

Global routing had no overflow, and detailed routing and each ECO's routing ended with no violation at every level. The swaps now reach 10 ps of setup slack rather than 0 ps, which took the scheduler from +1.1 to +10.5 ps at sign-off. The flow's figures after the hold ECO and sign-off's agree within 0.2 ps on setup and 1.0 ps on hold at both partitions, since the flow now times with sign-off's clock port driver and that driver sits on a common path. The scheduler's SLVT share rose to 9.8% of its cells (7.9% across the slice, limit 28%).

Top level
---------

The top was built on the partitions' views. Their tree latency is lower with the pin buffer, and the tree builder put fewer delay buffers before the top's register tree, so the top's mean clock arrival at SS fell from 647.9 to 455.8 ps. The clock balance added 5 delay buffers in front of partition clock pins. The timing ECO swapped 138 cells in 3 rounds and left hold at -39.8 ps. The hold ECO took three of five delay buffers out of the northern channel group (22 registers, 75.0 ps after the top's mean), repaired hold with 28 buffers and 7 swaps, and routed clean in one session: setup +24.5 ps, hold at FF -40.0 to +16.8 ps.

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
     - pass, no control output unknown after reset
   * - SLVT share, utilization and the shared drop budget (``scripts/flow/check_targets.sh``)
     - pass: 7.9% SLVT across the slice, at most 1.37% for a partition's drop and the top's together
   * - Memory BIST on the routed netlists with SDF delays at SS (``scripts/bist/bist_sim.sh``)
     - pass: both runs, March C- 1,293 cycles, the fault run finds its two macros at the expected addresses; ports on the clock delayed by 444.7 ps, the mean arrival at the top's registers in the SDF session; ``test_bist_done`` 0.797 ns after the clock pin
   * - Hand-off views (``make handoff``)
     - pass: 34 views with a manifest; loaded in a fresh session, ``enq_data[0]`` to its register with setup 306.1 ps and hold 113.7 ps at slow, 469.5 ps and 42.3 ps at fast
   * - Clock tree shift (``scripts/flow/tree_shift.sh``)
     - ``tm_qsched`` passes (+6.1 ps at SS, -0.8 ps at FF); ``tm_bufmgr`` fails: all 48 gated trees shift 12.3 to 33.0 ps against the free tree at SS (+44.4 ps in routing 7), 4 over 10 ps at FF (+17.9 ps)
   * - Clock report (``scripts/flow/clock_report.sh``)
     - fail: flat spread 143.2 ps at SS and 124.0 ps at FF against 100 ps (178.9 and 117.7 ps in routing 7); ``tm_bufmgr`` skew 65.2 ps at SS against 60 ps (49.9 ps at FF); ``tm_qsched`` passes (38.4 ps, insertion 231.1 ps)
   * - Flat timing (``scripts/flow/flat_timing.sh``)
     - fail: setup -13.9 ps at SS in func and mbist (-29.9 ps on routing 7's results); hold passes in every mode, +10.2 ps at FF at worst; the cross-partition paths pass for all four schedulers (candidate +35.2 ps, head +131.4 ps, link read +320.7 ps at SS)

Flat timing
-----------

The failing path is the one of routing 7, from the top's grant register into ``u_qsched3``. Nearly half of its delay is three of the top's hold buffers:

.. code-block:: text

   Startpoint: u_port_selector.grant_queue[4]$_SDFF_PN0_
   Endpoint: u_qsched3/u_queues.depth[176]$_SDFFE_PN0P_
                         498.1  498.1   clock network delay (propagated)
        37.0  600.3 ^ hold13375/Y (BUFx2_ASAP7_75t_R)
        55.0  675.8 v hold13376/Y (BUFx2_ASAP7_75t_R)
        53.0  769.7 v hold13377/Y (BUFx2_ASAP7_75t_R)
                         501.8 1568.4   clock network delay (propagated)
                               -13.9   slack (VIOLATED)

The repair at global routing inserted them (they are absent from the tree database and present in the global-route database). Flat, the path would meet hold without them: the worst flat hold in func is +30.3 ps at SS and +10.2 ps at FF in mbist, on other paths. The global-route estimate reads the eastern schedulers' clocks far later than they come out, in ps at SS (the mean of the top's registers; each partition as its pin plus its view's tree latency):

.. list-table::
   :header-rows: 1

   * - Branch
     - Global route estimate
     - Routed, the ECO without clock swaps
   * - Top's registers
     - 650.6
     - 587.4
   * - ``u_qsched0``, ``u_qsched1``
     - 684.3, 674.7
     - 614.2, 602.9
   * - ``u_qsched2``, ``u_qsched3``
     - 766.0, 763.2
     - 646.9, 645.5
   * - ``u_bufmgr``
     - 681.6
     - 615.2

At global routing ``u_qsched3``'s registers read 113 ps after the top's, against 58 ps routed, so an input of ``u_qsched3`` fed from the top looked short of hold by some 55 ps more than it is.

Clock balance of the top
------------------------

The flat spread comes mostly from the top's own registers, which are clocked before the partitions' registers: at SS the top's registers start at 440.6 ps with a mean of 455.8 ps, and the partitions' registers lie between 500 and 584 ps (pin arrivals 270.0 to 355.9 ps plus their own trees). The clock balance measures on placement estimates. On routing 7's top, measured again on its databases with the same method (mean of the top's registers; partition pin plus its view's tree latency), in ps at SS:

.. list-table::
   :header-rows: 1

   * - Branch
     - After the tree, placement estimate
     - Global route estimate
     - Routed, flow extraction
   * - Top's registers
     - 726.3
     - 752.9
     - 690.0
   * - ``u_qsched0``
     - 815.5
     - 795.0
     - 730.8
   * - ``u_qsched1``
     - 819.0
     - 806.4
     - 742.9
   * - ``u_qsched2``
     - 790.1
     - 858.6
     - 762.3
   * - ``u_qsched3``
     - 791.4
     - 856.7
     - 760.0
   * - ``u_bufmgr``
     - 797.0
     - 800.1
     - 732.7

The estimates are off by different amounts on each branch, from -28 to -85 ps at placement and -63 to -97 ps at global routing. The balance's steps are coarse as well: in routing 7 a ``BUFx2`` before a partition pin moved that partition by 11 to 87 ps and moved the others too, and two partitions ended 26 ps past the target. Against the top's registers, the global-route estimate is right within 5 ps for ``u_qsched0``, ``u_qsched1`` and ``u_bufmgr`` and 33 ps late for ``u_qsched2`` and ``u_qsched3``.

Clock cells in the timing ECO's swaps
-------------------------------------

After the run, the clock path of the top's registers was compared between the stages. Up to the fill cells the root mux and its delay buffers are LVT; in the routed database after the ECOs they are SLVT. The timing ECO swaps every cell on the paths under 10 ps of setup slack, and a path's pins start at the launching register's clock, so it took the tree's cells too. The hold ECO already kept them out of its own swaps. Clock-driving cells with an SLVT master, before and after the ECOs:

.. list-table::
   :header-rows: 1

   * - Level
     - Clock-driving cells
     - SLVT before the ECOs
     - SLVT after
   * - ``tm_slice``
     - 93 (90 after the hold ECO's trim)
     - 1
     - 29, the root mux and the delay buffers before the register tree among them
   * - ``tm_qsched``
     - 233
     - 0
     - 23
   * - ``tm_bufmgr``
     - 636
     - 0
     - 12, the pin buffer and the upper levels of the free register tree (``clkbuf_regs_0_clk``, ``clkbuf_0_clk_regs`` and below)

In the buffer manager the swaps sped up the free tree and none of the gated trees' own buffers, which is the direction of its tree shift (every gated tree later against the free tree, by 12.3 to 33.0 ps) and of its skew. At the top they sped up the long common path to the top's registers more than the partitions' branches. On the top's routed database, the same measurement as above with the flow's extraction gives:

.. list-table::
   :header-rows: 1

   * - Branch, SS
     - Placement estimate after the tree (the balance's view)
     - Routed, with the ECO's clock swaps
     - Routed, the ECO run again without them
   * - Top's registers
     - 621.2
     - 485.5
     - 587.4
   * - ``u_qsched0`` to ``u_qsched3``
     - 635.7, 625.1, 639.5, 639.9
     - 524.8, 538.9, 570.3, 545.3
     - 614.2, 602.9, 646.9, 645.5
   * - ``u_bufmgr``
     - 650.6
     - 550.9
     - 615.2

Without the clock swaps the top's registers lie 16 to 60 ps before the partitions' rather than 40 to 85 ps. The rest is the estimate's error, mostly on ``u_qsched2`` and ``u_qsched3``. Commit afd275f keeps clock-driving and dont-touch cells out of the timing ECO's swaps. Run again on this run's routed scheduler, it reaches 0 ps of setup with 888 swaps in 9 rounds (892 in 5 before), and the top needs 31 swaps instead of 138; its hold at FF then stays at -49.1 ps for the hold ECO to repair.

Next
----

- Run ``make signoff`` with the clock cells kept out of the timing ECO's swaps (routing 9, started from commit afd275f), and see how the flat spread, the buffer manager's tree shift and skew and the flat setup path move.
- Balance the top's registers against the partitions on the routed database, as a scripted stage before the hold ECO: delay the top's register tree by the measured difference and take out the balance buffers that the routed result does not need, then let the hold ECO repair what the move leaves. This answers the flat spread and should take the top's hold buffers off the grant path.
- Find why global routing reads the clock nets to ``u_qsched2`` and ``u_qsched3`` about 55 ps slower than they route, since its repair then buffers their inputs for hold that the routed design does not need.
- Reduce the buffer manager's gated-tree shift (+33.0 ps at SS), whose skew of 65.2 ps is the rest of the clock report's miss.
