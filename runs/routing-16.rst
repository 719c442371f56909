Routing 16: the release attempt from commit e165da5
===================================================

``make signoff`` started from a clean clone of commit e165da5 at 01:44 UTC with an empty build folder, at seven threads a level, in one start. It carries the buffer manager's ``alloc_*`` budget of 52% outside and the top's capacitance margin of 25%, the two fixes of run routing-15.

Partitions
----------

Both partitions reached GDS in 7,117 s and pass sign-off:

.. code-block:: text

   SIGNOFF PASS tm_qsched: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS tm_bufmgr: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

tm_qsched was built from the same inputs as in routing-15 and came out figure for figure the same (setup +10.0 ps, hold +10.3 ps, 4,510.7 um2, 20.91 mW). tm_bufmgr, built to the new ``alloc_*`` budget, closes setup at +19.5 ps and hold at +13.0 ps with 3,866.7 um2 and 136.70 mW. Its routed timing ECO swapped 145 cells to SLVT for -9.6 ps. Its detailed routing took 5,362 s against 2,659 s in routing-15, most of it in a long tail of a few violations (8 from the seventh to the ninth pass).

The top
-------

The top's tree stage stopped in the repair after the tree:

.. code-block:: text

   [INFO RSZ-0046] Found 2101 endpoints with hold violations.
       final |       0 |    3032 |            0 |    +0.4% | -17.032 | -219.562 | u_config_decoder.request_tag[1]$_SDFFE_PN0P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 3032 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The repair may add buffers up to 20% of the design's instances unless told otherwise, and the top's hold repair needs about that many. Most of its 2,101 endpoints are the configuration decoder's registers, loaded straight from the ``cfg_in_*`` ports. Their leaf buffer (``clkbuf_leaf_43_core_clk_regs``, at x = 278 um on the south edge) hangs 48 um from its branch buffer on a 59.8 fF net, so at SS the decoder's registers are clocked 636.9 ps after the root against 523.5 ps for the register that the port budget counts from. With the flow's hold margin of 45 ps each port path then needs 60 to 85 ps of delay. Routing-15's top needed 2,860 buffers for the same repair and stayed under the cap. The setup repair before it ended at -35.0 ps on ``alloc_ready`` into the buffer manager (flow timing at placement parasitics, against -64.9 ps in routing-15).

The top's repair after the tree may now add buffers up to 40% of the instances (``flow/hooks/post_cts.tcl``). The run stopped there, so the top, its sign-off and the project's own checks have no result from this run, and release 1.1 is not built.

The top on routing-16's partitions
----------------------------------

To learn whether the top closes before another full run, the top was built outside ``make signoff`` from commit c20997d's flow on routing-16's routed partitions, with their views written again by the scripts of record Views 3 (tables over the input transition, the clock pin at the tree's transition, early output arcs). Synthesis to global routing ran at four threads and the rest at seven, so its figures stand for the flow but would not repeat exactly in a full run.

The tree stage's repair finished (2,101 hold endpoints at the start, as in routing-16), and global routing read setup -6.9 ps on ``u_qsched2/test_mode``, which only the flow's mode times, and +6.5 ps on the worst functional path, with hold +44.2 ps and no overflow. Detailed routing ended with no violation in 947 s, and the routed ECO read setup +14.1 ps, hold +70.0 ps at SS and +26.5 ps at FF.

Sign-off of that top failed on one pin:

.. code-block:: text

   SIGNOFF FAIL tm_slice (not signed off): 27 passed; failed: electrical, record; not applicable: lock, frozen, antenna, rebuilt, faults
   capacitance/func/SS: 1 pins over; worst u_qsched0/link_write_pointer[5] 20.28 fF (at most 20)

Its setup was +14.1 ps, hold +26.7 ps, port skew 22.4 ps and clock slew 29.4 ps, and the drop 0.92%. The record check failed only because this session ran without ``--record``, so its figures were compared with routing-13's. The pin's net runs 70 um from ``u_qsched0`` to a single gate and carries 19.6 fF of wire. The hold ECO now puts a buffer beside each partition output loaded within 10% of its budget (``flow/eco/hold_eco.tcl``), and on this top it moved the loads of 15 such outputs and left none over, with setup unchanged. The top's finish stage and sign-off were then run again on the repaired database, this time with ``--record``:

.. code-block:: text

   SIGNOFF PASS tm_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

It reads setup +14.1 ps, hold +26.7 ps, port skew 22.5 ps, clock slew 29.4 ps at TT, drop 0.92%, 1,757.1 um2 of the top's cells and 107.11 mW. Lock reads not applicable because the trial's folder has no locked limits beside it. This is a trial on one run's partitions and not a clean run, so it signs nothing off, and its figures are not in the README's table. Flat timing of both levels on the sign-off extractions (``scripts/flow/flat_timing.sh``) passes in all four modes:

.. code-block:: text

   flat_timing: PASS routed, modes func shift capture mbist, worst setup 10.2 ps (func ss), worst hold 10.3 ps (func ff)

The worst flat paths are inside the partitions, at the margin they keep (tm_qsched +10.0 ps alone). Of the paths across a partition's edge, the candidate path reads +38.1 ps at worst (``u_qsched3``) and the head path +35.0 ps (``u_qsched0``), where routing-13 read +1.6 ps on the grant path and +12.0 ps on the candidate path.

The project's other checks were then run on the trial's build (routing-16's partitions and the trial top). The floorplan and scan check of the top, the scan shift and capture simulation of every level (longest chain 316), the four-state simulation, the target check (SLVT 9.2% of the slice, drops 1.39% at worst summed over the levels), the hand-off (34 views) and BIST on the routed netlists with SDF delays at SS (pass and fault runs) pass. The tree shifts were not run. The clock report fails on the buffer manager:

.. code-block:: text

   clock_report: tm_bufmgr ss 3758 sinks (72 observation flops unclocked in func, 48 scan lockup latches left out as test-only), insertion min 298.1 max 355.3 mean 326.8 ps, skew 57.2 ps
   clock_report: FAIL tm_bufmgr ss insertion 355.3 ps, limit 350 ps

Routing-15's buffer manager read 329.0 ps at most and 51.0 ps of skew on the same report. Before its gated-tree balance, routing-16's buffer manager tree already reached 351.4 ps at its latest sink (321.9 ps in routing-15), and the balance then lifted the other branches toward it with 242 delay buffers (113 in routing-15). In the routed tree the latest pin is the read clock of bank 0's link macro 3. Since a clean build repeats routing-16's buffer manager exactly, the next full run would fail this check too unless that branch is found and mended first. The tree stage was repeated on routing-16's placed buffer manager with the balance stopped before it adds buffers. The latest points are the two branches of ``clknet_macro_11`` (351.4 ps), the register-file buffer of bank 1's link macro 3, ahead of two read gates in bank 1 (348.7 and 347.6 ps) and the next register-file buffer (333.3 ps). At the placement estimate that macro's write clock runs from the root through ``clkbuf_1_0__f_clk`` (53.4 fF, 44.5 ps slew), two delay buffers that the tree builder's latency balancing put in (``delaybuf_10_clk`` 54.2 ps and ``delaybuf_6_clk`` 24.9 ps) and the register-file buffer's own two-level tree, whose last buffer stands 33 um north of the macro. Why that branch came out later than in routing-15 was not found.

Views against flat timing on this top (``scripts/flow/view_flat.sh``), before the load repair:

.. list-table::
   :header-rows: 1

   * - Check
     - Median view minus flat
     - Range
     - Pins within 10 ps
   * - SS setup, inputs
     - +2.0 ps
     - -234.7 to +3.3 ps
     - 717 of 729
   * - SS setup, outputs
     - +0.1 ps
     - -1.7 to +11.8 ps
     - 660 of 661
   * - SS hold, inputs
     - +0.3 ps
     - -0.8 to +4.2 ps
     - 729 of 729
   * - SS hold, outputs
     - +1.9 ps
     - -12.1 to +3.7 ps
     - 660 of 661
   * - FF setup, inputs
     - +1.0 ps
     - -90.2 to +2.2 ps
     - 717 of 729
   * - FF hold, outputs
     - +0.8 ps
     - -11.0 to +1.7 ps
     - 660 of 661

The pins outside 10 ps are the twelve ``link_read_*`` inputs, which the views read worse (Views 2), and ``u_qsched1/bist_fail``, which they read 11.8 ps better at SS setup and 12.1 ps worse at SS hold (Views 3). Flat slack of the worst pin of each copy at SS, with its group's grant and candidate pins:

.. list-table::
   :header-rows: 1

   * - Copy
     - Worst pin, flat
     - ``grant_*``
     - ``cand_*``
   * - ``u_qsched0``
     - +34.9 ps, ``head_pointer[6]``
     - +44.9 ps
     - +58.3 ps
   * - ``u_qsched1``
     - +79.5 ps, ``scan_out[10]``
     - +107.7 ps
     - +105.4 ps
   * - ``u_qsched2``
     - +72.3 ps, ``grant_queue[4]``
     - +72.3 ps
     - +109.9 ps
   * - ``u_qsched3``
     - +14.4 ps, ``bus_read_data[12]``
     - +43.2 ps
     - +38.1 ps
   * - ``u_bufmgr``
     - +61.0 ps, ``alloc_ready``
     -
     -

The outer copies' grant paths now come out within 1.7 ps of each other, and their candidate paths within 20.2 ps. The worst partition pin of the slice is the configuration bus's read data from ``u_qsched3`` (+14.4 ps flat), an output that leaves the top 75% of the period.

The top carries 5,326 hold buffers (routing-15's 5,490) beside its 7,343 cells from synthesis, from repair to its hold margin of 45 ps. Which paths they sit on was not broken down.
