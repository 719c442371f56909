Routing 12: make signoff with the buffer manager's hold margin and the top's clock leaves
========================================================================================

``make signoff`` rebuilt every level from a clean clone of commit b2444a7 with an empty build folder, at seven threads a level, in one start (RUN_NAME=routing-12, SIGNOFF_CORES=7). The clone was brought to commit cf9c31e while the partitions were being routed, before the top's stages began. That commit changes only the top's configuration, two hooks that only the top's tree stage reads, the stage hashes and documents, so the partitions' stages saw no changed input and were not rebuilt, and the run is the one that a clean start from cf9c31e gives at this thread count. Since routing 11 the buffer manager repairs hold on the tree estimate and at global routing with 25 ps, over the 17.5 ps by which its gated trees shifted, and the top moves registers that the tree builder hung on a distant leaf to the nearest leaf of their tree (record Routing 11).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS tm_qsched: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS tm_bufmgr: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS tm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   flat_timing: FAIL routed, modes func shift capture mbist, worst setup -1.8 ps (func ss), worst hold 10.5 ps (func ff)
   clock_report: PASS final, levels tm_qsched tm_bufmgr tm_slice, 0 misses
   tree_shift: PASS tm_qsched, largest gated shift over the free tree ss -3.8 ps, ff -3.5 ps, limit 15 ps
   tree_shift: PASS tm_bufmgr, largest gated shift over the free tree ss +11.5 ps, ff +11.1 ps, limit 25 ps

The run's own checks, in its order: floorplan and scan targets pass at all three levels, the scan shift and capture simulation passes (84 chains, longest 316), the four-state simulation passes, flat timing fails by 1.8 ps on one endpoint (below), the clock report passes, both tree shifts pass, the target check passes (SLVT 7.7% of the slice, worst shared drop 1.38%), and memory BIST on the routed netlists with SDF delays at SS passes its pass and fault runs (1,293 cycles). The flat timing line is the run's own. The clock report, tree shift and target lines were taken with the same scripts on the run's build folder, beside the run, while its own copies of those checks and its hand-off were still running.

The buffer manager
------------------

The buffer manager repeats the routed copy of record Routing 11 exactly.

.. list-table::
   :header-rows: 1

   * - Figure
     - Routing 11 (15 ps)
     - Routing 12 (25 ps)
   * - Sign-off setup, hold, port skew
     - +11.7, +10.0, 39.9 ps
     - +10.1, +14.6, 41.9 ps
   * - Cell area
     - 3,626.0 um2
     - 3,810.9 um2
   * - Tree shift, SS and FF (limit: the hold margin before routing)
     - +17.5 and +15.3 ps (15 ps)
     - +11.5 and +11.1 ps (25 ps)
   * - Skew, SS and FF (clock report, limit 60 ps)
     - 48.6 and 45.0 ps
     - 49.5 and 45.6 ps
   * - Flow setup and hold after the ECOs (slow, fast)
     - +10.0, +25.8 and +9.9 ps
     - +10.1, +47.1 and +14.2 ps

The larger margin added 5% of cell area, in hold buffers. The largest shift is now on a read-data gate of bank 0 (``g_bank[0].u_bank.g_link[2].u_sram.u_read_gate``), +8.1 ps against the free tree's -3.4 ps at SS.

The top's clock leaves
----------------------

This run's placement again gave the tree builder a distant leaf: ``u_config_decoder.request_data[10]`` hung 72.3 um from its leaf buffer. The new step moved it and four registers just over 30 um to nearer leaves of the same tree, and no register is left farther than 30.0 um from its leaf buffer.

.. code-block:: text

   clock leaves: u_config_decoder.request_data\[10\]$_SDFFE_PN0P_ from clknet_leaf_44_core_clk_regs (72.3 um) to clknet_leaf_37_core_clk_regs (6.5 um)
   clock leaves: core_clk_regs, 52 leaves, farthest register 30.0 um from its leaf buffer
   clock leaves: 5 registers moved

.. list-table::
   :header-rows: 1

   * - Figure
     - Routing 11
     - Routing 12
   * - Top sign-off setup, hold, port skew
     - +30.6, +22.1, 16.4 ps
     - +12.4, +28.7, 16.5 ps
   * - Worst clock slew at TT (limit 60 ps)
     - 76.6 ps, 3 pins over
     - 31.3 ps
   * - Static drop, power at TT
     - 0.92%, 106.11 mW
     - 0.92%, 106.06 mW
   * - Flat spread of clock arrivals, SS and FF (limit 100 ps)
     - 72.9 and 76.0 ps
     - 72.4 and 74.8 ps
   * - Flat setup at SS, hold at FF
     - +8.5 and +10.5 ps
     - -1.8 and +10.5 ps

The top's worst setup path is now the candidate path from ``u_qsched0`` into ``u_port_selector.grant_pointer[11]``, timed on the scheduler's view, at +12.4 ps.

Flat timing
-----------

Flat timing fails on one endpoint, in func and mbist at SS:

.. code-block:: text

   Startpoint: u_port_selector.grant_valid[0]$_SDFF_PN0_
   Endpoint: u_qsched0/u_selector.first_winner_q[10]$_SDFF_PN0_
                         544.5  544.5   clock network delay (propagated)
       10    8.9   96.1  107.0  651.5 v u_port_selector.grant_valid[0]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
       10   21.8  119.6   62.2  713.7 ^ _07208_/Y (INVx3_ASAP7_75t_L)
        1   13.6   66.9   85.3  798.9 ^ place6475/Y (BUFx3_ASAP7_75t_L)
        1   18.7   86.9   70.7  869.7 ^ place6474/Y (BUFx3_ASAP7_75t_L)
        2   13.6   57.9   54.9  924.6 ^ u_qsched0/input3930/Y (BUFx3_ASAP7_75t_SL)
                              1517.7   data arrival time
                         490.8 1557.5   clock network delay (propagated)
                                -1.8   slack (VIOLATED)

The grant bit reaches the scheduler's pin 380 ps after the top's clock, through an inverter with ten loads and two repeaters in the band, and the scheduler's selector takes the rest. The capturing register is clocked 53.7 ps before the launching one, with the 5% derates on both trees. The top's sign-off times the same path on the scheduler's timing view and passes it, as every top path passes by at least +12.4 ps. The flat check therefore sees at least 14 ps less on this path than the view-based timing that the top's repair aims at. Routing 11 passed it (+8.5 ps at worst), with a different placement of the top. Shift and capture pass, hold passes in every mode (+10.5 ps at FF), and every cross-partition path passes (the candidate path from ``u_qsched0`` +3.7 ps).

What is open
------------

- Flat setup on the grant path into ``u_qsched0``, -1.8 ps. The top's setup repair works on the schedulers' views, so its 10 ps margin would have to cover the difference between view-based and flat timing on paths that end inside a partition; this run shows that difference to be at least 14 ps on this path. A margin derived from it, or a budget that gives the grant path's top half less time, has not been tried.

