Routing 15: make signoff of the new views and budgets
=====================================================

``make signoff`` started from a clean clone of commit 4b767bd at 22:37 UTC with an empty build folder, at seven threads a level, in one start. It carries the changes of the record Views 1 and the fix of run routing-14. This record was written while the run was in its own checks after the top's sign-off. Those checks (scan and four-state simulations, flat timing, clock report, tree shifts, targets, hand-off, BIST, the view and flat report) are not in it.

Partitions
----------

Both partitions reached GDS in 5,015 s and pass sign-off:

.. code-block:: text

   SIGNOFF PASS tm_qsched: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS tm_bufmgr: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

tm_qsched closes setup at +10.0 ps and hold at +10.3 ps (+9.3 ps at global routing), tm_bufmgr at +25.5 and +11.8 ps (+10.6 ps at global routing), with 20.91 mW and 136.43 mW and 4,510.7 um2 and 3,834.1 um2 of cells. With the flow's inputs behind sign-off's driver again, both routed ECOs read as sign-off does (tm_qsched +10.3 ps, tm_bufmgr +13.5 ps before the hold ECO). The views carry the derate penalties (``grant_valid`` 37.8 ps of setup and 19.3 ps of hold at SS).

The top
-------

The top's clock balance found all 21 registers of its one north group and added 6 delay buffers. Its routed timing ECO, timing as sign-off does in func mode at SS, read -20.6 ps, and timed on the routed database with its extraction the worst path misses by 16.2 ps:

.. code-block:: text

   Startpoint: alloc_ready (input port clocked by clk)
   Endpoint: u_bufmgr (rising edge-triggered flip-flop clocked by clk)
        548.6  548.6   clock network delay (propagated)
        426.7  975.3 v input external delay
               1090.1   data arrival time
        225.0 1291.7   clock network delay (propagated)
       -185.9 1073.8   library setup time
               -16.2   slack (VIOLATED)

``alloc_ready`` runs from the slice's port through two buffers and a gate to the buffer manager, 114.8 ps. The port's budget leaves the slice 60% of the period, but the buffer manager's ``alloc_*`` inputs were budgeted with 35% outside, as if they came from a top register, so the two budgets together asked for 105% of the period. In routing-13 the buffer manager happened to build the path short (100.9 ps of setup at the pin), and the view's missing derates hid another 32.6 ps. In this run the pin's setup is 185.9 ps, 32.6 ps of it the derate penalty, and the path fails. The timing ECO found no cell to swap, because every cell of the top's part is already SLVT.

The top's sign-off failed on that path and on the partitions' output loads:

.. code-block:: text

   SIGNOFF FAIL tm_slice (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record
   setup/func/SS: -0.016841 ns (at least 0), alloc_ready to u_bufmgr/alloc_ready; 1 of 3451 endpoints miss
   capacitance/func/SS: 9 pins over; worst u_qsched0/bus_read_data[20] 24.45 fF (at most 20), u_qsched0/bus_read_data[27] 23.46 fF (at most 20)

Slew at every partition pin passes (worst 94.9 ps against a 100 ps budget, and within 60 ps on the 60 ps pins), so the top held the new transition limits. The capacitance limit is the output load budget that the views now carry: the top's repair before routing held it, and routing added wire to the long read-data nets of the configuration bus. The top now repairs capacitance with a 25% margin (CAP_MARGIN in its configuration).

The budget file now gives ``alloc_*`` 52% outside (40% at the port and the measured 10.8% of the top's part, rounded up), which the plan derives (Budgets). That needs the buffer manager rebuilt, so it goes into the next full run.
