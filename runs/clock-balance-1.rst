Clock balance 1: where the flat spread comes from, on routing 9's partitions
===========================================================================

These experiments ran on copies of routing 9's build (commit afd275f) while routing 10 ran. Each changed one hook, reran the affected level from its tree stage, and was measured with the project's own scripts: the flow's placement and global-routing estimates, and ``scripts/flow/flat_timing.sh`` and ``scripts/flow/clock_report.sh`` on the routed results. The partitions of the top-level experiments are routing 9's, unchanged.

The top's tree stood in a channel
---------------------------------

Routing 9 clocked ``u_qsched2`` and ``u_qsched3`` 128 ps after the top's registers in flat timing, against 40 to 50 ps for the western partitions. Tracing each branch of the top's tree from the root mux to the partition clock pins, at the tree stage, at global routing and on the extracted result, shows where:

.. code-block:: text

   net clknet_1_1_0_core_clk, clkbuf_1_1_0 (267.6, 103.7) to clkbuf_1_1_1 (330.5, 103.7), HPWL 62 um
                      wire delay   next stage
   placement estimate     8.7 ps      34.5 ps
   global routing        91.7 ps      66.6 ps
   extracted             65.1 ps      58.5 ps

Both buffers stood at half the row's height, in the channels on either side of ``u_qsched2``, and the net between them had to go round that partition. The western branch ran in the band and its estimate held (5.8 ps of wire routed on a 49 um net). The tree builder log gives the reason:

.. code-block:: text

   [INFO CTS-0011]  Clock net "core_clk" for macros has 6 sinks.
   [INFO CTS-0023]  Original sink region: [(31884, 32520), (367308, 174996)].

The sixth sink was ``clkbuf_north_0``, the buffer of the 22 BIST sequencer registers in the channel beside the buffer manager, which the tree hook placed at their centroid at y = 175 um. The builder centred its tree on a region reaching that far north, and legalization moved the root from inside the buffer manager into the nearest channel.

Commit be14443 places that buffer in the band at the foot of its channel. On routing 9's partitions:

.. code-block:: text

   [INFO CTS-0023]  Original sink region: [(31884, 30535), (367308, 32520)].

.. list-table::
   :header-rows: 1

   * - Figure
     - Routing 9
     - Buffer in the band
   * - Scheduler pins at SS, flat (clock report)
     - 390.4, 380.6, 467.8, 467.9 ps
     - 331.5, 324.6, 329.7, 325.9 ps
   * - Flat func setup at SS
     - -9.0 ps
     - +10.0 ps
   * - Flat func hold at SS and FF
     - +31.1 and +10.5 ps
     - +23.8 and +6.4 ps
   * - Flat spread of clock arrivals, SS and FF (limit 100 ps)
     - 151.4 and 146.1 ps
     - 126.3 and 105.5 ps
   * - Hold before the repair at global routing
     - 727 endpoints under the 45 ps margin, worst -54.6 ps (inputs of ``u_qsched2``)
     - 249 endpoints under the margin, worst +17.8 ps

The flat candidate paths from all four schedulers pass (+14.2 ps at worst, ``u_qsched0``). The spread still misses: the top's earliest register is at 494.0 ps and the buffer manager's latest at 620.3 ps at SS.

What the spread is made of
--------------------------

On the routed top of the experiment above, with the flow's constraints at SS:

.. list-table::
   :header-rows: 1

   * - Branch
     - Tree estimate
     - Global routing
     - Extracted
   * - Top register leaves, mean of the latest sink per leaf
     - 556.0 ps
     - 574.9 ps
     - 545.4 ps
   * - Scheduler clock pins
     - 333.0 to 346.7 ps
     - 357.7 to 368.5 ps
     - 340.7 to 347.9 ps
   * - Buffer manager clock pin
     - 287.1 ps
     - 318.9 ps
     - 306.9 ps

The balance took each partition at its pin plus the middle of its view's minimum and maximum tree latency. Those latencies missed the registers: tm_qsched's view gives 197.7 and 239.7 ps, while its own routed registers, with the same constraints, are clocked from 213.4 to 251.7 ps (mean 240.6), and tm_bufmgr's view gives 237.8 and 320.4 ps against 261.6 to 336.5 ps (mean 289.3). The partitions thus ran 14 to 20 ps later than the balance took them, and the top's register tree came out 16 ps earlier against the partition pins after routing than on the estimate.

The buffer manager's own skew
-----------------------------

The rest of the spread is the buffer manager's own skew (71.3 ps in routing 9). Its sinks on the tree estimate, grouped by the tree that clocks them:

.. code-block:: text

   free register tree        277.4 to 310.1 ps   127 leaf buffers
   register-file clocks      268.4 to 314.0 ps    48 leaf buffers
   gated read-data trees     273.9 to 319.6 ps   192 leaf buffers

The 24 read-data clock gates see their clock from 166.6 to 205.3 ps, and every gated tree behind a gate takes 106 to 118 ps. The tree builder balances the gates and the register-file buffers as sinks of one tree and does not see the trees behind them, so the gated registers spread by the gates' 39 ps alone.

Two attempts, each from the tree stage of a copy of routing 9's buffer manager:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Tree estimate
     - Global routing
     - Result
   * - Routing 9
     - 268.4 to 319.6 ps (51.2)
     - 282.4 to 356.4 ps (74.0)
     - 
   * - ``-balance_levels`` added to the tree builder
     - 268.4 to 319.6 ps
     - 282.4 to 356.4 ps
     - the same tree to the tenth of a ps: the levels were already equal (2 to 3 and 5 buffers)
   * - Delay buffers in front of each clock gate and each free leaf buffer (``flow/hooks/partition_clock_balance.tcl``), sized to the deficit from below
     - 291.8 to 322.1 ps (30.3)
     - 299.7 to 351.1 ps (51.4)
     - 130 buffers. Setup at global routing +10.6 ps (+10.2 without), 55 hold buffers (144 without)

A first version of the hook added one BUFx2 a round and passed the latest sink by up to 25 ps (max 343.8 ps): a point early by a little more than the tolerance took a whole buffer's delay. Resizing a buffer in place between rounds stopped the next placement estimate with ``[ERROR EST-0104] inconsistent parasitics state``, so the hook now only adds buffers, each the slowest cell whose delay (scaled by what that point's last buffer was seen to add) stays within the deficit. Points early by less than the fastest cell's delay (about 28 ps) keep their deficit, which sets the 30 ps left on the estimate.

Balancing the middle of each range
----------------------------------

``scripts/flow/clock_insertion.tcl`` measures a routed partition's register and register-file clock pins with its own constraints at SS (lockup latches left out) and writes the least, greatest and mean insertion delay beside its views. The top's balance now takes each partition at its pin plus those figures, the top at the least and greatest of its own registers, and lines up the middle of each range. On the experiment above, from the top's tree stage:

.. code-block:: text

   clock balance: before, top        registers centred at 560.8 ps
   clock balance: before, u_bufmgr   registers centred at 501.3 ps
   clock balance: before, u_qsched0  registers centred at 512.7 ps
   clock balance: after,  top        registers centred at 560.8 ps
   clock balance: after,  u_bufmgr   registers centred at 559.5 ps
   clock balance: after,  u_qsched0  registers centred at 569.8 ps
   clock balance: 9 delay buffers added

.. list-table::
   :header-rows: 1

   * - Figure
     - Middle of view latencies
     - Middle of measured ranges
   * - Flat spread of clock arrivals, SS and FF (limit 100 ps)
     - 126.3 and 105.5 ps
     - 96.9 and 88.8 ps
   * - Flat func setup at SS
     - +10.0 ps
     - +10.0 ps
   * - Flat func hold at SS and FF
     - +23.8 and +6.4 ps
     - +31.1 and +10.5 ps
   * - Flat candidate setup, worst copy
     - +14.2 ps (``u_qsched0``)
     - +21.8 ps (``u_qsched1``)
   * - Clock pins at SS (clock report): ``u_bufmgr``, and the schedulers
     - 292.5, and 324.6 to 331.5 ps
     - 265.8, and 307.0 to 331.7 ps

The spread now passes at both corners, by 3.1 ps at SS. Its ends are the top's earliest register (``u_hazard_tracker``, 496.8 ps) and the buffer manager's latest (593.7 ps), so the buffer manager's own 71.3 ps of skew sets most of it. Both balances go into the flow together, for the next full run to judge. The buffer manager's was taken only to global routing here.

The buffer manager's gate balance, routed
-----------------------------------------

The copy with the gate balance (commit ec088b2's hook) went on through routing, the timing ECO, the hold ECO and the final stage at three threads, and was measured with the project's scripts beside routing 10's buffer manager, which is routing 9's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Routing 10
     - Gate balance
   * - Routed setup before the timing ECO
     - -11.5 ps
     - -15.2 ps (133 SLVT swaps, against 100)
   * - Flow's setup and FF hold after the hold ECO
     - +13.1 and +10.6 ps
     - +10.0 and +9.9 ps
   * - Clock report skew, SS and FF (limit 60 ps)
     - 71.3 and 58.7 ps
     - 48.6 and 45.0 ps
   * - Clock report insertion at SS (limit 350 ps)
     - 331.0 ps
     - 323.0 ps
   * - Tree shift, SS and FF (limit 10 ps)
     - +13.9 and +12.3 ps, 3 of 48 trees over
     - +17.5 and +15.3 ps, 8 of 48 trees over

The skew now passes with 11 ps to spare. The tree shift got worse: the free tree came out 7.0 ps earlier than its estimate and the gated trees from 15.5 ps earlier to 10.5 ps later, so the estimate's error per gated tree, not the balance, sets it. The largest shift is on an observation gate (``g_bank[2].u_bank.g_link[3].u_sram.u_observe_gate``), whose four flops are unclocked in func.

Both balances together, and the channel group
---------------------------------------------

The routed buffer manager above was given its views and measured insertion range (277.0 to 328.1 ps), and the top was rebuilt on them from its tree stage with commit ec088b2's flow. The partitions are routed copies, the top is the experiment's own.

.. code-block:: text

   clock_report: ok   tm_bufmgr ss skew 48.6 ps, limit 60 ps
   clock_report: FAIL tm_slice ss spread of arrivals 110.4 ps, limit 100 ps
   clock_report: tm_slice ss earliest u_bist_sequencer.second$_SDFFE_PN0P_/CLK, latest u_bufmgr/g_bank[2].u_bank.g_free[0].u_collar.step_data$_DFF_P_/CLK
   clock_report: ok   tm_slice ff spread of arrivals 85.7 ps, limit 100 ps
   flat_timing: func ss setup WNS 1.2 ps TNS 0.0 ps (81 s)
   hold_eco: clkbuf_north_0, 22 registers -45.3 ps after the top's mean, 5 delay buffers of 25.1 ps before it, 0 to take out

The earliest register is now in the channel group. Its buffer hangs on the partitions' tree, not on the top's register tree, so the balance delayed the top's registers to the partitions and left the group behind, 45 ps before the top's mean, which the hold ECO can only trim further. The balance now takes each channel group as a branch of its own (the middle of its registers' arrivals, delayed at its buffer's input) and leaves those registers out of the top's range. At the tree stage of the same top it added 12 buffers and put every branch's middle between 557.9 and 571.5 ps, the channel group at 559.5 ps. After global routing the only setup miss was -4.6 ps from the ``test_mode`` port into ``u_bufmgr``, a path that the flow times because it leaves ``test_mode`` free and that every sign-off mode holds constant. Routed, the top met setup before the timing ECO (+16.8 ps in the flow), and the hold ECO read the channel group 7.8 ps before the top's mean (45.3 ps before without the branch). On that top and the two routed partition copies:

.. code-block:: text

   clock_report: ok   tm_bufmgr ss skew 48.6 ps, limit 60 ps
   clock_report: ok   tm_bufmgr ff skew 45.0 ps, limit 60 ps
   clock_report: ok   tm_slice ss spread of arrivals 95.2 ps, limit 100 ps
   clock_report: ok   tm_slice ff spread of arrivals 87.6 ps, limit 100 ps
   flat_timing: func ss setup WNS 8.8 ps TNS 0.0 ps (67 s)
   flat_timing: func ff hold WNS 10.2 ps TNS 0.0 ps (58 s)

Every line of the clock report passes on this copy, the spread by 4.8 ps at SS. Its ends are still the top's ``u_hazard_tracker`` and the buffer manager's bank 2 collar. The candidate paths pass for all four schedulers (+11.1 ps at worst, ``u_qsched1``).

Not run
-------

Only func mode was timed flat in these experiments, and neither sign-off nor the scan, BIST or tree shift checks were run on the experiment tops. The buffer manager's tree shift (+17.5 ps) is the one check that the copies still fail.
