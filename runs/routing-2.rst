Routing 2: both partitions to GDS
=================================

Both partitions were built again from synthesis with the fixes of routing 1: the flow's constraint mode ``flow``, chains ordered by clock class, register-file clock buffers on ungated leaves, and clock cells released after the floorplan. Each reached GDS with no overflow and no routing violation, and a timing ECO on the routed database closed the last setup misses.

The flow's figures at SS, in ps (the final column is the flow's own report after the ECO, which reads the SPEF once for both corners)::

    level      global route    detailed route   after ECO   final report
    tm_qsched  WNS -3.6        WNS -22.0         met        setup +1.0, hold +4.4
               TNS            TNS -4,713.8
    tm_bufmgr  WNS -58.2       WNS -50.7         met        setup -6.0, hold -0.9
                               TNS -244.5

Detailed routing took eight passes in each partition, from 12,453 and 8,454 violations at the first to none.

The ECO went through four forms before it ran:

.. list-table::
   :header-rows: 1

   * - Form
     - What happened
   * - repair_timing with incremental global routing, then detailed routing of the changed nets
     - ``[ERROR RSZ-0074] Failed to build tree from global routes for pin 'return_corrected$_SDFF_PN0_/QN' ... found route to 1 pins``: the resizer's buffering needs global routes that the routed nets lack.
   * - The same after a full global route
     - The same error, and the router, given fresh guides beside the old wires, reported 836,161 violations in its first pass.
   * - repair_timing on placement estimates with the SPEF read over them
     - ``Signal 11 received`` in the first iteration, with any set of moves.
   * - Swapping each failing path's cells to their SLVT twins (same layout but for the implant)
     - No wire moves. tm_bufmgr: 102 cells in one round, -50.7 ps to met. tm_qsched: 548 cells in three rounds, -22.0 ps and -4,713.8 ps TNS to met.

Sign-off's LVS then found two M2 wires of the database missing from the GDS of tm_bufmgr. The ECO had written its database after extracting in the same session, and extraction drops the router's patches. Extraction now runs in a session of its own, and both partitions were finished again from their routed databases.

Sign-off also asked for the 64x64 register file among the buffer manager's RTL macros, because the memory wrapper instantiates either one. Both are now listed for both partitions.

The scheduler's own mutant draw caught 24 of 30 (80%, limit 85%). The bench then got a two-word BIST fault in one memory, zero-rate shapers on every queue of port 0, a directed virtual-time sequence, finish tags spread round the whole range, and deficit reads under long packets. A rerun of the check alone caught 28 of 30 and 20 of 20 control mutants; the slice's own draw stays at 30 of 30. The two survivors are held to be equivalent, which no proof has confirmed:

- Mutant 9 holds the tail memory's read enable at 1 outside BIST. The extra reads only refresh the read register in idle cycles, and the held word is used only when a cell for a queue at or above the queue count is discarded, where it reaches a link write and an update whose valid bits are low.
- Mutant 24 drops the stop bit from the second selector level. A stopped queue has its head-known bit clear and never gets a head again before reset, and the first level still checks the stop bit, so the second level never sees it as eligible.

The top was then built on the partitions' views: synthesis, floorplan, placement (setup +6.7 ps with ideal clocks), a clock tree from the root mux balanced to the partitions' clock pins, global routing with no overflow (8.2% of the resources, 602 tracks on M7), detailed routing with no violation, and the same ECO (41 cells swapped). Its stock metrics report after global routing ran for eight minutes without ending, because the root clock mux selects the clock ahead of the ports' reference pin, so the step was stopped and the top's stock reports are skipped since. The routed partitions' scan-port buffering (commit 2e4b40a) came after these layouts were placed.

Sign-off of the three levels (all four modes, SS, TT and FF, extracted parasitics):

.. list-table::
   :header-rows: 1

   * - Figure
     - tm_qsched
     - tm_bufmgr
     - tm_slice
   * - Setup slack
     - -7.3 ps, 3 endpoints from grant_queue[2]
     - +0.8 ps
     - +20.2 ps
   * - Hold slack
     - +4.3 ps
     - +2.2 ps
     - -14.7 ps, 4 endpoints from cfg_out_ready
   * - Static drop
     - 1.17%
     - 1.05%
     - 11.6%
   * - Clock skew and port skew
     - 37 ps, met
     - 149 ps, 83 ps over the mean
     - port registers 62 ps over the mean
   * - DRC, LVS, routing, equivalence
     - pass
     - pass
     - pass
   * - Power (sign-off workload)
     - 23.2 mW
     - 171.6 mW
     - 270.3 mW

The top's drop is the largest miss. Sign-off powers each partition with its own run's power, and the buffer manager's 24 register files draw 6.8 mW each by the platform's Liberty, against the specification's estimate of 1.6 mW. That is about 9.9 W/mm2 over the buffer manager, fed from bumps 40 um apart through M9 and M8 straps, and the drop reaches 11.6% at its centre.

The project's own checks on the routed levels: the scan flush and capture simulation passes at every level (84 chains at the top, longest 257, every read-data register holds, 0 unknown bits). Flat timing across the levels (OpenSTA on the three final netlists and SPEFs, every partition copy) gives setup -14.9 ps in func at SS and hold -21.2 ps in shift at FF; of the cross-partition paths the candidate path from u_qsched0 is -0.2 ps, the grant to macro address +258.1 ps and the return to head flops +10.3 ps. Flat clock arrivals spread 159.9 ps at FF against the plan's 100 ps. SLVT is 7.4% of all cells.
