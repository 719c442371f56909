Routing 14: make signoff stopped at the partitions' ECO
=======================================================

``make signoff`` started from a clean clone of commit c2927b3 at 21:28 UTC with an empty build folder, at seven threads a level, with the changes of the record Views 1. It was stopped at 22:36, while the buffer manager was in detailed routing and the scheduler in its hold ECO, because the scheduler could not pass sign-off's setup.

Both partitions came out of global routing as in the trials (tm_qsched +9.6 ps, tm_bufmgr +10.5 ps). The scheduler's timing ECO, which times in the flow's own mode, then reported no setup violation, while its hold ECO, which times as sign-off does, read -13.0 ps:

.. code-block:: text

   eco: before, setup WNS -13.9 ps, TNS -217.5 ps, hold WNS 0.0 ps
   eco: 707 cells swapped to SLVT in 2 rounds
   eco: after, setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 0.0 ps
   hold_eco: before, setup WNS -13.0 ps, hold slow 27.6 ps, hold fast 1.7 ps, worst slew 298.9 ps against 320.0 ps, 0 pins over

In routing-13 both read +10.0 ps. The flow's constraints of this commit timed the partitions' inputs at the budget's transition (set_input_transition) in place of the BUFx4 driving cell that sign-off keeps on every input. A driving cell adds its own delay to every input path, a transition adds none, so the flow repaired each input path by about the driver's delay less than sign-off times it.

The flow now keeps the BUFx4 driver on every input in every mode and takes only the budget's loads. The views alone are written at the budget's transitions: the view writer drops the data inputs' driving cells from the final SDC and sets the transitions before it writes the model, and the hand-off models do the same. On routing-13's scheduler the slow view so written gives ``grant_valid`` 447.6 ps of setup and 85.6 ps of hold, the same as the flow's view. Nothing of this run was signed off, and the full run that follows is routing-15.
