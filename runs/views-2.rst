Views 2: what still separates the views from flat timing
=========================================================

Run routing-15 is the first routed top on the views of Views 1 (budget transitions, derate penalties). Its view and flat report (``scripts/flow/view_flat.sh``) finished at SS before the run was stopped, and the gap has changed sign. At SS the views now read the partition inputs a median 17.3 ps worse than flat timing and the outputs 8.9 ps better:

.. list-table::
   :header-rows: 1

   * - Pin
     - View
     - Flat
     - View minus flat
   * - ``u_bufmgr/alloc_ready``
     - -16.8 ps
     - +3.3 ps
     - -20.1 ps
   * - ``u_qsched3/grant_valid``
     - +17.0 ps
     - +30.0 ps
     - -13.0 ps
   * - ``u_qsched0/grant_queue[0]``
     - +42.0 ps
     - +56.2 ps
     - -14.2 ps
   * - ``u_qsched3/cand_valid``
     - +56.0 ps
     - +46.9 ps
     - +9.0 ps
   * - ``u_qsched0/scan_out[9]``
     - +71.3 ps
     - +62.5 ps
     - +8.8 ps

Only 47 of 717 input pins and 587 of 661 output pins agree within 10 ps. The top's repair therefore works on inputs that are worse than they are, which costs area and not correctness, and on outputs that are up to 9 ps better than they are, which only flat timing catches.

Cause
-----

The paths were taken apart term by term in both timers, on the routed databases of routing-15. Launch clock, the top's data path, CRPR and uncertainty agree within 0.2 ps, and the derate penalty that the views add is right to under 1 ps (``alloc_ready`` 32.62 ps, 19.35 ps of data path and 13.28 ps of capture clock). Two terms are left:

.. list-table::
   :header-rows: 1

   * - Term
     - ``alloc_ready``
     - ``u_qsched3/grant_valid``
   * - Data slew: the view at the 60 ps budget, the top delivers 15.8 and 28.3 ps (first buffer 48.45 against 33.46 ps, 43.56 against 35.58 ps)
     - -15.6 ps
     - -8.2 ps
   * - Clock slew: the view is written with 0 ps at ``clk``, the top delivers 23.9 and 24.5 ps (``clkbuf_port`` 20.78 against 27.28 ps)
     - -6.5 ps
     - -6.6 ps
   * - Clock arrival at the partition's ``clk`` pin (the view's lumped pin load)
     - +1.9 ps
     - +2.0 ps
   * - Launch register and top data path
     - -0.3 ps
     - -0.2 ps
   * - Total
     - -20.1 ps
     - -13.0 ps

The outputs' 8.9 ps is the same clock-slew term on the launch side: the port clock buffer takes 23.16 ps in the view against 31.59 ps in flat timing. Output load is not a cause, because the arcs are tables over load.

The view's single transition serves a budget check well (the top must deliver at most 60 ps) but times every input as if the top delivered exactly that. The budget is a limit, and the delivered slews spread from 16 to 86 ps.

Views written otherwise
-----------------------

Views were rewritten from routing-15's partitions outside the flow and the top timed on them, with the same flat records:

.. list-table::
   :header-rows: 1

   * - Views
     - Inputs, median view minus flat
     - Inputs within 10 ps
     - Outputs, median
     - Outputs within 10 ps
   * - As built (60 ps inputs, ideal clock)
     - -17.2 ps
     - 47 of 717
     - +8.9 ps
     - 587 of 661
   * - Clock pin at 26 ps
     - -10.0 ps
     - 361 of 717
     - +0.9 ps
     - 659 of 661
   * - Clock pin at 26 ps, inputs at one 20 ps transition
     - +4.1 ps (worst +23.2 ps)
     - 566 of 717
     - +1.0 ps
     - 658 of 661
   * - Clock pin at 26 ps, input checks as tables over 8, 20, 40, 60 and 100 ps
     - +2.6 ps (10th to 90th percentile +1.8 to +2.7 ps)
     - 716 of 717
     - +1.0 ps
     - 659 of 661

The twelve ``link_read_*`` pins are left out of these figures. They read 96 to 243 ps low on every view, because the views are written from the flow's SDC, where ``test_mode`` and ``scan_en`` are free, so the model takes the scan observation registers behind their clock gate. In func mode that clock is stopped. A func view with both held at 0 moves them to within -0.6 to -10.6 ps, but it has no arcs on the test controls, which the top's flow times as data.

Fix for the next build
----------------------

``scripts/flow/write_view.tcl`` will set the clock pin's transition to the 26 ps that the top's clock tree delivers, write the model once for each of the five transitions (one session each, since the derate measurement changes the session), and ``scripts/flow/view_limits.tcl`` will write each input's setup and hold as a table over the constrained pin's transition, keeping the budget as the pin's ``max_transition``. Views 1 chose a single budget transition because the installed model writer cannot write input checks as tables over the input slew. It can be run once at each transition and the tables assembled from the runs.

Not checked: the FF corner, the tables together with the func-mode view, the ``bist_fail`` outputs (still +10.9 to +15.0 ps), and hold. With the clock pin at 26 ps the output hold reads 19.4 ps better than flat and the input hold 3.6 ps worse, so the hold arcs need their own measurement before this goes into a build. None of it is in release 1.1, which was built before this measurement.
