Views 3: check tables, the clock pin and early output arcs
===========================================================

Record Views 2 found what separated the views from flat timing at SS setup on run routing-15 and left FF and hold unchecked. The partitions' views are now written by ``scripts/flow/write_view.tcl`` with three changes, and this record measures them against flat timing for setup and hold at SS and FF on routing-15's routed databases:

- Each input's setup and hold checks are tables over the constrained pin's transition at 8, 20, 40, 60 and 100 ps. The model is written once at each point in the same session, and the derate penalty is measured at each point (``scripts/flow/view_derates.tcl``).
- The ``clk`` pin takes the transition that the top's tree delivers, 24.5 ps early and 28.5 ps late at SS, 12.5 and 14.5 ps at FF (plan, Budgets, Drive and load).
- Each output carries a second arc from the clock with its earliest arrival beside the model writer's arc, which holds the latest (``scripts/flow/view_limits.tcl``).

The top's routed database and extraction are routing-15's, timed by ``scripts/flow/view_flat.tcl`` on the views in both timers. The flat records at SS are routing-15's own. Routing-15's flat run at FF was stopped after two copies, so the FF records were made again with the same scripts (548 s on two threads). Its first two copies match the stopped run's line for line.

Agreement with flat timing
--------------------------

View minus flat slack at the partition pins, in ps; a positive figure reads the pin better on the views than flat. The 13 ``link_read_*`` inputs are left out (see below). Each cell gives the median, the range, and the pins within 10 ps.

.. list-table::
   :header-rows: 1

   * - Check
     - Pins
     - Routing-15's views
     - New views
   * - SS setup, inputs
     - 716
     - -17.2 (-32.0 to +4.8), 47
     - +2.1 (-4.1 to +4.4), 716
   * - SS setup, outputs
     - 661
     - +8.9 (-6.3 to +23.0), 587
     - +0.2 (-1.6 to +14.3), 659
   * - SS hold, inputs
     - 716
     - +4.3 (-14.0 to +9.7), 697
     - +0.4 (-0.7 to +4.8), 716
   * - SS hold, outputs
     - 661
     - +12.3 (+3.0 to +24.7), 44
     - +1.9 (-7.4 to +3.6), 661
   * - FF setup, inputs
     - 716
     - -12.8 (-22.1 to +0.0), 128
     - +0.9 (-2.4 to +2.7), 716
   * - FF setup, outputs
     - 661
     - +3.7 (-9.4 to +17.3), 657
     - +0.3 (-0.9 to +13.8), 659
   * - FF hold, inputs
     - 716
     - +2.1 (-10.6 to +6.5), 716
     - +0.0 (-0.6 to +3.7), 716
   * - FF hold, outputs
     - 661
     - +7.7 (-2.0 to +14.5), 620
     - +0.6 (-8.6 to +1.6), 661

No hold check reads more than 4.8 ps better on the new views than flat (``u_qsched0/grant_queue[1]`` at SS). The worst pins of Views 2 now read ``u_bufmgr/alloc_ready`` +2.2 ps (was -20.1) and ``u_qsched3/grant_valid`` +1.2 ps (was -13.0) at SS setup. The two pins outside 10 ps at each corner are ``bist_fail`` outputs, below.

``scripts/flow/view_flat_table.tcl`` now prints these figures for all four checks (with the ``link_read_*`` pins), so ``make signoff`` reports them for every build.

Hold
----

With the clock pin at 26 ps and the setup tables of Views 2, the output hold read a median 19.4 ps better than flat and the input hold 3.6 ps worse. Both came from the model writer:

- The writer gives each output a single arc from the clock, with the latest arrival, and the top took it for hold as well. Early paths inside a partition are shorter than late ones, mostly through the smaller pin capacitance that the libraries give the early side (``rise_capacitance_range``). At the buffer manager's ``free_count[7]`` at SS, without derates and with no load on the pin, the latest fall arrives 444.8 ps after the ``clk`` pin and the earliest 413.0 ps: the register's QN drives 5.30 fF late and 4.00 fF early, the port clock buffer 16.14 and 15.01 fF. Flat timing took 392.1 ps from the partition's ``clk`` pin to that pin for hold, the view 422.1 ps (the late arc with the early derate), and hold read 32.0 ps better on the view. With the early arc the view takes 392.5 ps for hold and reads 2.5 ps better. The widest spread between the two arcs is 31.8 ps at SS, 17.7 ps at FF.
- The writer timed every input's hold at one transition, 8 ps, while the top delivers 16 to 86 ps, and a slower edge delays the data. ``u_qsched2/scan_in[2]`` read 21.9 ps worse at SS hold; with the hold table it reads 0.7 ps worse.

The early arc carries ``sdf_cond : "early"`` because OpenSTA keeps only one of two timing groups with the same pins and type, and drops the first. A view with the early arc alone in its place would read setup better than it is, so ``view_limits.tcl`` fails on any output arc that is not from the rising clock, on an output without arrivals and on arrivals later early than late.

What is left
------------

The scheduler's ``bist_fail`` output reads setup 7.9 to 14.3 ps better on the views than flat and hold 3.7 to 8.6 ps worse, on all four copies. The partition drives the pin from a BUFx6f (``place9690`` in ``u_qsched1``) over its own wire, whose resistance the top's net and buffer (16 fF) sit behind in flat timing. A view pin has no resistance between the driver and the pin. On ``u_qsched1`` at SS, flat timing takes 22.98 ps of wire from that buffer to the top's first buffer (``place8515``) and delivers it 73.9 ps of slew, so that buffer takes 50.38 ps. On the views the top's own wire takes 5.94 ps, the slew is 34.1 ps and the buffer takes 40.85 ps. From the top's last clock buffer to the output of ``place8515`` flat timing takes 429.3 ps and the views 414.6 ps. Measuring each output's arrival with loads of 0 to 80 fF on the pin instead did not help: on this net the timer's arrival at the pin fell as the load rose from 5 to 10 fF, and the gap grew to 18.8 ps. A buffer beside the pin in the partition would remove the wire from the boundary.

The ``link_read_*`` inputs still read setup up to 243 ps worse at SS and 98 ps at FF, because the views are written from the flow's SDC, which leaves ``test_mode`` and ``scan_en`` free (Views 2). Their hold agrees within 3.4 ps at both corners; at SS it read up to 10.9 ps better on routing-15's views.

``scripts/handoff/handoff.sh`` writes all 34 views from routing-15's routed levels with these scripts and passes every check, with the load check at SS and FF. The slice's own hand-off model gets early arcs in the same way, without tables, since the slice's inputs keep their driving cells; its outputs' earliest arrivals lie up to 109.3 ps before the latest at SS (``alloc_valid``).

Not checked: the typical views against flat timing, the slice's hand-off model against a chip, and a top built on these views, whose repair would act on different figures.

Cost
----

Each corner's view takes five model writes, the derate penalties at five transitions and the output arrivals in one session. With one thread on the shared machine, a corner of tm_qsched took 103 s against 55 s for the previous script (92 to 163 s with the two levels writing side by side), and a corner of tm_bufmgr 41 s against 37 s. Of tm_qsched's time the five models take about 12 s each and the penalties 21 s; the arrivals take under a second.
