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
