Routing 9: make signoff with the clock cells kept out of the timing ECO's swaps
==============================================================================

``make signoff`` rebuilt every level from a clean clone of commit afd275f with an empty build folder, at seven threads a level, in one start (RUN_NAME=routing-9, SIGNOFF_CORES=7). The only change since routing 8 is that the timing ECO no longer swaps cells that drive a clock net (runs/routing-8.rst, Clock cells in the timing ECO's swaps). Everything up to the ECOs repeats routing 8 exactly, as the fixed thread count makes it: the routed setup before the swaps is -33.3 ps in the scheduler and -11.5 ps in the buffer manager in both runs.

What this record gives was read from the run's logs and reports. The checks named under Not read never ran.

Partitions
----------

.. code-block:: text

   SIGNOFF PASS tm_qsched: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS tm_bufmgr: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure, sign-off
     - tm_qsched
     - tm_bufmgr
   * - Setup at SS
     - +10.0 ps (+10.5 in routing 8)
     - +13.1 ps (+20.2)
   * - Hold
     - +10.5 ps (+10.5)
     - +10.6 ps (+9.1)
   * - Mean clock arrival at SS
     - 234.1 ps (213.5)
     - 278.9 ps (263.7)
   * - Clock skew
     - 51.7 ps (57.6)
     - 69.0 ps (79.8)
   * - Port skew (limit 53.3 ps)
     - 19.8 ps (21.0)
     - 46.4 ps (37.4)
   * - Worst clock slew at TT
     - 25.1 ps
     - 26.3 ps

The scheduler's swaps reach 10 ps with 888 cells in 9 rounds, the buffer manager's with 100 cells in one round (112 in routing 8), and no clock cell is among them. The trees are slower by the SLVT speed-up that they no longer get.

``scripts/flow/tree_shift.sh`` on the routed buffer manager of this run, outside the run's own sequence:

.. code-block:: text

   tree_shift: FAIL tm_bufmgr, largest gated shift over the free tree ss +13.9 ps, ff +12.3 ps, limit 10 ps

In routing 8 it was +33.0 ps at SS with all 48 gated trees over the limit, and +17.9 ps at FF. Now 3 of 48 are over at each corner. Keeping the free tree's cells as built removed most of the shift, and the rest is the gated trees' own change from the estimate to the routed result.

Top level
---------

The clock balance added 5 delay buffers and left the top's registers at 648.3 ps against 647.5 to 661.1 ps for the partitions on placement estimates. The routed top read -28.9 ps of setup before the swaps and met the 10 ps margin with 51 swaps, none of them on the clock tree. The hold ECO took three of six delay buffers out of the northern channel group (22 registers, 79.6 ps after the top's mean) and repaired hold at FF from -29.5 ps to +14.2 ps (-40.0 ps before its repair in routing 8), with setup +12.5 ps.

``signoff run`` on the top:

.. code-block:: text

   SIGNOFF PASS tm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +12.5 ps (+24.5 in routing 8), hold +14.8 ps (+34.1), port skew 36.1 ps (13.3), clock skew 58.0 ps, worst clock slew 42.5 ps at TT, drop 0.90%, power 105.49 mW, and a mean clock arrival of 578.0 ps at SS (455.8). The run therefore gives SIGNOFF PASS at all three levels again. The floorplan and scan target checks passed at all three levels, the scan shift and capture simulation passed (84 chains, longest 316), and the four-state simulation passed.

Own checks, run outside the run's sequence
------------------------------------------

Flat timing and the clock report were run on this run's results beside it (``scripts/flow/flat_timing.sh build/flow --signoff build/signoff`` and ``scripts/flow/clock_report.sh build/flow``, each with an output folder of its own), because the run reaches them only after the scan simulation.

.. list-table::
   :header-rows: 1

   * - Check
     - Routing 8
     - Routing 9
   * - Flat setup at SS (func and mbist)
     - -13.9 ps, ``grant_queue[4]`` into ``u_qsched3``
     - -9.0 ps, ``grant_queue[5]`` into ``u_qsched2/u_selector.first_winner_q[34]``, again through the top's hold buffers
   * - Flat hold at FF
     - +10.2 ps
     - +10.5 ps
   * - Mean clock arrival of the top's registers, SS and FF
     - 455.8 and 299.2 ps
     - 578.0 and 339.7 ps
   * - Flat spread of clock arrivals, SS and FF (limit 100 ps)
     - 143.2 and 124.0 ps
     - 151.4 and 146.1 ps
   * - ``tm_bufmgr`` skew in the clock report, SS and FF (limit 60 ps)
     - 65.2 and 49.9 ps
     - 71.3 and 58.7 ps
   * - ``tm_bufmgr`` tree shift, SS and FF (limit 10 ps)
     - +33.0 and +17.9 ps
     - +13.9 and +12.3 ps

Without the clock swaps the flat spread did not shrink. At SS the top's registers have a mean of 578.0 ps and start at 564.7 ps. Taking each partition as its pin arrival plus the mean of its own tree, the western schedulers come at 627.5 and 617.5 ps and the buffer manager at 618.5 ps, 40 to 50 ps after the top's mean, while ``u_qsched2`` and ``u_qsched3`` come at 705.6 and 705.2 ps, 128 ps after it (pins 467.8 and 467.9 ps), and hold the latest registers at 716.1 ps. On placement estimates the balance had all five branches within 14 ps of the top. Every branch thus comes out later against the top than estimated, the eastern schedulers by far the most, as at global routing in routing 8. The remaining flat setup miss is again a grant path into an eastern scheduler through hold buffers that the repair before routing inserted.

Not read
--------

The run was stopped in its own flat timing, 7,791 s after it started, and did not finish, so its flat timing, clock report, tree shift check, target check, hand-off views and memory BIST on the routed netlists never ran in sequence. Only the checks above, run beside it, stand for them. The run's figures in ``runs/signoff.csv`` and the slice's power table were not taken into the repository, which keep those of routing 8.

Next
----

- Measure where the estimate loses the eastern schedulers' clock branches (they are the mirrored copies, and their clock nets run east along the band), and balance on a measure that matches the routed result, at global routing or on the routed database.
- Keep the clock cells out of the timing ECO's swaps, which took most of the buffer manager's tree shift away.
