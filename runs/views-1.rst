Views 1: partition views at the top's slews and derates, judged at global routing
=================================================================================

Run routing-13 signed off, but its grant path into ``u_qsched0`` passed flat timing by only 1.6 ps while the top, timing it on the schedulers' views, read +45.5 ps at the pin ``u_qsched0/grant_valid``. These trials found why the views read better than flat timing, changed how the partitions are budgeted and how their views are written, placed the port selector at the centre of the band, and judged each change at global routing. All of them went into runs routing-14 and routing-15.

View against flat slack
-----------------------

``scripts/flow/view_flat.sh`` times every partition pin of the routed routing-13 build twice at SS and FF, once as the top sees it on the views and once flat with both levels' netlists and extractions. It reproduces the known pin (+45.5 ps on the views, +1.6 ps flat). The views read 1,378 of the 1,390 timed pins better than flat timing, by 33.5 ps at the median input and 8.6 ps at the median output, and by up to 63.0 ps (``u_bufmgr/return_data[23]``). At FF the gaps are smaller (up to 24.4 ps).

Two causes were measured on routing-13's tm_qsched at SS:

.. list-table::
   :header-rows: 1

   * - View of ``grant_valid`` written with
     - Setup (ps)
     - Hold (ps)
   * - The flow's SDC (BUFx4 drive, 14.1 ps at the pin)
     - 402.7
     - 64.1
   * - Input transition 60 ps
     - 407.2
     - 59.2
   * - Input transition 60 ps, hold at 8 ps
     - 407.2
     - 66.8
   * - Every derate at 1.0, or early only, or late only
     - 402.7
     - 64.1

The slew at the pin moves the view by a few ps. The derates do not move it at all: OpenSTA's ``write_timing_model`` ignores every timing derate, while flat timing derates the partition's data paths late and its clock tree early. Measured as the slack of each input's paths with the derates and without them, from an ideal launch edge, the derates are worth 40.2 ps of setup and 19.0 ps of hold at ``grant_valid``, and 19.4 ps of setup at the median input. Output arcs need no such step, because the top derates a view's arcs like any other cell's, which is why the outputs' gaps stay below 10 ps.

Changes
-------

- The partitions' views are written by ``scripts/flow/write_view.tcl``, which adds each input's measured derate penalty to its setup and hold values (``scripts/flow/view_derates.tcl``) and writes the budget's transition and load onto the pins as max_transition and max_capacitance (``scripts/flow/view_limits.tcl``). The hand-off models get the same step.
- The budget file gives each partition input a transition (60 ps, 100 ps on the configuration bus, BIST bus, scan inputs and reset) and each output a load (20 fF), derived in the plan (Budgets, Drive and load) from routing-13's pins. The views are written at the transitions, and the partitions' flow takes the loads. In these trials the flow also timed its inputs at the transitions, without the BUFx4 driver that sign-off puts on them; run routing-14 showed that this repairs too little, and the driver was put back.
- ``grant_*`` gives the top 35% instead of 30%, because the top's grant segment measured 339.1 ps (31.8%) at ``u_qsched0`` (``scripts/flow/budget_segments.tcl``, now with the grant path).
- The floorplan holds the port selector's 51 registers on the partition row's middle line through global placement (``flow/hooks/selector_anchor.tcl``). In routing-13 they stood at x = 250 um, 50 um east of it, and the west copies' paths carried about 100 um more wire than their mirrors: candidate slack 12.0, 33.0, 159.2 and 84.5 ps from ``u_qsched0`` to ``u_qsched3``, and on the grant path the top's wire and repeaters took 172.8 ps to ``u_qsched0`` against 89.2 ps to ``u_qsched3``.

Results at global routing
-------------------------

The partitions were rebuilt to global routing with the new budgets. The tops were built to global routing on routing-13's routed partitions with their views rewritten by the new script (trial tB1 without the selector anchors, tB2 with them). Slack is setup at SS on the views with global-route estimates, in ps.

.. list-table::
   :header-rows: 1

   * - Level
     - routing-13
     - New budgets and views
     - With the selector anchors
   * - tm_qsched
     - +8.1
     - +9.6
     - 
   * - tm_bufmgr
     - +10.5
     - +10.5
     - 
   * - tm_slice, worst
     - +2.6
     - +13.6
     - +25.7
   * - ``grant_valid`` pin, ``u_qsched0`` to ``u_qsched3``
     - 42.3, 88.5, 110.7, 72.7
     - 26.7, 39.7, 85.0, 41.4
     - 51.7, 80.0, 72.5, 28.0
   * - ``cand_valid`` pin, ``u_qsched0`` to ``u_qsched3``
     - 27.2, 64.2, 183.0, 90.6
     - 38.2, 32.8, 160.8, 90.2
     - 85.3, 130.9, 125.8, 32.1
   * - Partition input pins above 60 ps
     - 651 of 847
     - 103
     - 99

Pin figures are the timer's slack property at the pin, except the anchored candidate pins, which are the worst path through the pin: there the property read 51.2 ps better than the path at three of the copies (136.5 against 85.3 ps at ``u_qsched0``), for a reason not found. The routing-13 column reads the old views, which were optimistic by the derates, so its pin figures stand higher than the new views'. On the new views the anchors raise the top's worst slack from +13.6 to +25.7 ps and the west copies' grant and candidate pins by 25 to 100 ps. They do not make the outer copies equal: ``u_qsched3``'s candidate and grant pins read 32.1 and 28.0 ps against 85.3 and 51.7 ps at ``u_qsched0``.

The worst paths of the anchored top show why. The credit counters stay east of the middle (x 241 to 252 um), pulled by the ``credit_return`` pins on the east edge, and the eligibility gates of ports 2 and 3 and the grant inverters of those ports were placed among them. The east copies' candidate nets and grant trunks therefore pass through the counters and carry their load: from the partition's clock pin to the selector's middle logic ``u_qsched3`` takes 49.3 ps longer than ``u_qsched0``, and from the grant register to the partition pin 46.1 ps longer. The tree also launched ``u_qsched3`` 12.0 ps later, and the synthesized select logic is not mirror-symmetric.

Holding the credit counters' registers too, mirrored about the middle line below the selector's rows, removed that asymmetry in three further builds to global routing (the two copies' segments within 1 to 8 ps), and raised the worse outer copy's candidate pin from 32.1 to 61.0 ps and its grant pin from 28.0 to 33.2 ps. It was not adopted, because in each of those builds the top's worst slack fell to between +3.0 and +8.1 ps, on port-input paths away from the selector (``enq_valid``, ``alloc_ready``, ``deq_ready``), with the mean clock arrival of the top's registers moved by up to 20 ps, and that has not been traced. The remaining gaps between the outer copies there (19.8 ps on the candidate pin, 13.1 ps on the grant pin) came mostly from the clock tree. Single pins moved by 20 to 40 ps between builds, so one build does not settle the choice. The 99 pins above 60 ps at this stage were not broken down by group; 100 ps is allowed on part of them, and sign-off's slew check on the routed top judges every pin against its limit.

Name lookups
------------

The top's clock balance took the clock pins of its north register groups by the database's names, whose bus brackets keep their escapes, and in routing-13 found 5 of the 22 registers behind ``clkbuf_north_0`` (187 STA-0363 warnings in the tree stage). It now matches the timer's register pins by their names without escapes and stops when a group's count differs (``scripts/flow/clock_groups.tcl``, with the case ``tests/cases/clock_groups``, run in CI, on which the old lookup finds 1 of 4). Trial tB1 then stopped its tree stage on a buffer output with no net and two north groups of 1 and 29 registers; the lookup now skips such a net.

Every other hook and script that finds objects by name was read and, where it could, measured on routing-13's databases and logs:

.. list-table::
   :header-rows: 1

   * - Place
     - Finding on routing-13
     - Now
   * - Timing ECO swap loop (``flow/eco/timing_eco.tcl``)
     - ``findInst`` on timer names found 332 of 433 path instances in tm_qsched and 84 of 96 in tm_bufmgr; every one missed was a register
     - pins mapped through the database, 433 of 433 and 96 of 96
   * - Hold ECO swap step (``flow/eco/hold_eco.tcl``)
     - same code; not exercised, no path under its margin
     - same fix
   * - Buffer manager macro banks (``scripts/flow/floorplan_util.tcl``)
     - the bank index matched none of the 24 macros; they fell into banks six at a time by name, which gave the same banks
     - matched on the name without escapes
   * - Clock-port loads (``flow/hooks/post_cts.tcl``), the top balance's root loads
     - no bracketed name on those nets in routing-13; a register there would have been missed
     - escapes dropped
   * - Blocked pin of the hold ECO's route retry
     - not exercised; it would stop with an error
     - retried with escapes
   * - Unconnected outputs in the hold ECO and tree shift checks
     - 3,172 STA-0101 warnings for a net named NULL, with the right result
     - tested for NULL
   * - Clock leaves, tree stage, scan stitching and chains, pin order, flat timing, clock report, targets, floorplan check, hand-off, BIST
     - lookups iterate objects, use port names or partition pin names (which carry no escapes), or strip escapes; no miss
     - unchanged

Five lookups pass one escaped name at a time to the timer, which works because Tcl's list parsing strips the backslashes first (``pre_floorplan.tcl`` clock gates, the partition clock balance, two lookups of the hold ECO, the tree shift's gate pins). They find every object in routing-13 and were left as they are.

Not run
-------

These trials stopped at global routing. Flat timing, hold at FF, detailed routing and sign-off of the changes come from a full run.
