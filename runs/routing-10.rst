Routing 10: make signoff with the partitions' clock tree kept in the band
=========================================================================

``make signoff`` rebuilt every level from a clean clone of commit be14443 with an empty build folder, at seven threads a level, in one start (RUN_NAME=routing-10, SIGNOFF_CORES=7). The only change since routing 9 is at the top's tree stage: the clock buffer of the BIST sequencer registers in the channel beside the buffer manager now stands in the band at the channel's foot, so the tree builder centres the partitions' tree on the band (record Clock balance 1). The partitions repeat routing 9 exactly, as the fixed thread count makes them, and the run wrote its figures into ``runs/signoff.csv`` and the slice's power table.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS tm_qsched: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS tm_bufmgr: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS tm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   flat_timing: PASS routed, modes func shift capture mbist, worst setup 10.0 ps (func ss), worst hold 6.4 ps (func ff)
   clock_report: FAIL final, levels tm_qsched tm_bufmgr tm_slice, 3 misses
   tree_shift: FAIL tm_bufmgr, largest gated shift over the free tree ss +13.9 ps, ff +12.3 ps, limit 10 ps

The run's own checks, in its order: floorplan and scan targets pass at all three levels, the scan shift and capture simulation passes (84 chains, longest 316), the four-state simulation passes, flat timing passes in all four modes, the clock report fails, the scheduler's tree shift passes (-3.8 ps) and the buffer manager's fails, the target check passes (SLVT 7.8% of the slice, worst shared drop 1.37%), and memory BIST on the routed netlists with SDF delays at SS passes its pass and fault runs (1,293 cycles). The hand-off views were written (34 views, pin order matching) and their load check timed ``enq_data[0]`` with setup 283.4 ps and hold -3.7 ps at slow. The run took 3 hours 10 minutes.

Top level
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Routing 9
     - Routing 10
   * - Sign-off setup and hold
     - +12.5 and +14.8 ps
     - +21.5 and +21.0 ps
   * - Port skew, clock skew
     - 36.1 and 58.0 ps
     - 27.7 and 50.2 ps
   * - Worst clock slew at TT
     - 42.5 ps
     - 41.1 ps
   * - Static drop, power at TT
     - 0.90%, 105.49 mW
     - 0.90%, 105.46 mW
   * - Mean clock arrival of the top's registers at SS
     - 578.0 ps
     - 507.9 ps
   * - Hold before the repair at global routing
     - 727 endpoints under the 45 ps margin, worst -54.6 ps
     - 249 endpoints under the margin, worst +17.8 ps
   * - Routed setup before the timing ECO
     - -28.9 ps (51 swaps)
     - met, nothing to repair
   * - Flat setup at SS, func and mbist
     - -9.0 ps
     - +10.0 ps
   * - Flat hold at FF
     - +10.5 ps
     - +6.4 ps
   * - Flat spread of clock arrivals, SS and FF (limit 100 ps)
     - 151.4 and 146.1 ps
     - 126.3 and 105.5 ps

The clock balance added 11 delay buffers on placement estimates, and every scheduler's pin now lands within 7 ps of the others at SS in flat timing (324.6 to 331.5 ps). The candidate paths pass for all four schedulers, +14.2 ps at worst (``u_qsched0``), the link read +318.6 ps and the head path +122.4 ps at SS.

What is open
------------

- The flat spread (126.3 ps at SS) runs from the top's earliest register, ``u_hazard_tracker.entry_data[133]`` at 494.0 ps, to the buffer manager's ``u_free_list.tail[2]`` at 620.3 ps. The balance took each partition at the middle of its view's tree latencies, which missed the registers' range by 14 to 20 ps, and the buffer manager's own 71.3 ps of skew sets the rest.
- The buffer manager's skew is 71.3 ps at SS against 60, from its read-data clock gates, which see their clock 39 ps apart.
- The buffer manager's gated trees shift up to +13.9 ps against its free tree from the tree estimate to the routed result.

Commit ec088b2, after this run's start, takes both clock causes on: the top lines up the middle of every level's measured range, and the buffer manager delays its early clock gates and leaf buffers. On copies of this run's levels it gave the figures in the record Clock balance 1. A full run of that commit has not been made.
