Routing 11: make signoff with the clock balances on measured ranges
===================================================================

``make signoff`` rebuilt every level from a clean clone of commit 2509631 with an empty build folder, at seven threads a level, in one start (RUN_NAME=routing-11, SIGNOFF_CORES=7). Since routing 10 the top lines up the middle of every branch's range of register clock arrivals, with each partition's range measured on its routed registers and each channel group of BIST sequencer registers as a branch of its own, and the buffer manager delays its early clock gates and leaf buffers after its tree (record Clock balance 1). The buffer manager repeats the routed copy of that record exactly.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS tm_qsched: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS tm_bufmgr: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF FAIL tm_slice (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record
   flat_timing: PASS routed, modes func shift capture mbist, worst setup 8.5 ps (func ss), worst hold 10.5 ps (func ff)
   clock_report: PASS final, levels tm_qsched tm_bufmgr tm_slice, 0 misses
   tree_shift: FAIL tm_bufmgr, largest gated shift over the free tree ss +17.5 ps, ff +15.3 ps, limit 10 ps

The run's own checks, in its order: floorplan and scan targets pass at all three levels, the scan shift and capture simulation passes (84 chains, longest 316), the four-state simulation passes, flat timing passes in all four modes, the clock report passes, the scheduler's tree shift passes (-3.8 ps) and the buffer manager's fails, the target check passes (SLVT 7.9% of the slice, worst shared drop 1.38%), and memory BIST on the routed netlists with SDF delays at SS passes its pass and fault runs (1,293 cycles). The hand-off views were written (34 views, pin order matching), and their load check timed ``enq_data[0]`` with setup 524.4 ps and hold -49.3 ps at slow. The run took 3 hours 17 minutes, with copies of its levels run beside it from the partitions' routing on.

Both clock causes of routing 10 are gone
----------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Routing 10
     - Routing 11
   * - Flat spread of clock arrivals, SS and FF (limit 100 ps)
     - 126.3 and 105.5 ps
     - 72.9 and 76.0 ps
   * - ``tm_bufmgr`` skew, SS and FF (limit 60 ps)
     - 71.3 and 58.7 ps
     - 48.6 and 45.0 ps
   * - ``tm_bufmgr`` insertion at SS (limit 350 ps)
     - 331.0 ps
     - 323.0 ps
   * - ``tm_bufmgr`` sign-off setup, hold, port skew
     - +13.1, +10.6, 46.4 ps
     - +11.7, +10.0, 39.9 ps
   * - Top sign-off setup, hold, port skew
     - +21.5, +21.0, 27.7 ps
     - +30.6, +22.1, 16.4 ps
   * - Flat setup at SS, hold at FF
     - +10.0 and +6.4 ps
     - +8.5 and +10.5 ps
   * - Candidate paths, worst copy at SS
     - +14.2 ps (``u_qsched0``)
     - +41.2 ps (``u_qsched1``)

The spread is now about the buffer manager's own range: the partitions' pins land within 39 ps of each other at FF, and the balance left every branch's middle within 12 ps of the top's registers on the tree estimate (8 delay buffers).

The top's clock slew
--------------------

Sign-off fails the top on its clock slew alone:

.. code-block:: text

   slew/func/TT  76.601 ps (at most 60), u_enqueue_front.port_pointer[6]$_SDFFE_PN0P_/CLK; 3 of 1361 pins over

The tree builder hung three enqueue front-end registers at x = 66 um on the leaf buffer ``clkbuf_leaf_8_core_clk_regs`` at x = 143 um, 79 um away, while every other leaf of the top's register tree reached at most 22.6 um. Routing 10 had no such leaf: its builder chose clusters of up to 30 sinks where this placement gave 10 (``CTS-0206``), and the three registers sat on a leaf 4 um from them. Commit cf9c31e moves every register farther than 30 um from its leaf buffer to the nearest leaf of its tree, after the tree and before the balance (``flow/hooks/top_clock_leaves.tcl``). On a copy of this run's top it moved the three registers to ``clknet_leaf_7_core_clk_regs``, 7.9 to 10.2 um away, and left the balance as before.

The buffer manager's tree shift
-------------------------------

The gated trees land up to 17.5 ps later against the free tree than on the tree estimate, all of it before the clock gates (the shift at each gate's clock input equals its registers'). The check had held this to the routed hold ECO's 10 ps. That ECO times the routed trees, so the margin that must cover the shift is the one of the repairs on the tree estimate and at global routing, 15 ps, which 3 of 48 trees exceed at SS. Commit b2444a7 makes that margin the check's limit and repairs the buffer manager's hold with 25 ps. On a routed copy of this run's buffer manager from its placement:

.. list-table::
   :header-rows: 1

   * - Figure
     - Routing 11 (15 ps)
     - Copy (25 ps)
   * - Area added by hold repair at the tree stage
     - +1.0%
     - +2.8%
   * - Flow setup and hold after the ECOs (slow, fast)
     - +10.0, +25.8 and +9.9 ps
     - +10.1, +47.1 and +14.2 ps
   * - Tree shift, SS and FF
     - +17.5 and +15.3 ps
     - +11.5 and +11.1 ps
   * - Skew, SS and FF (clock report)
     - 48.6 and 45.0 ps
     - 49.5 and 45.6 ps

No sign-off was run on the copy.

What is open
------------

- The top's clock slew, which commit cf9c31e fixes, tried on a copy at the tree stage only.
- The buffer manager's tree shift, which commit b2444a7 covers with a larger hold margin, tried on a routed copy.

Run routing 12 carries both. It started from a clean clone of commit b2444a7 and was brought to commit cf9c31e before its top stage began, since that commit changes only the top's tree stage and documents.
