Routing 4: make signoff on the 2:1 outline
==========================================

``make signoff`` built every level on the 400.0 x 196.0 um outline from a clean clone, at seven threads a level, with the changes listed in the README since routing 3. It took five starts in one clone, because the first four stopped in the partitions' last stages. The clone was brought forward to each fix, and ``make`` redid only the stages whose inputs had changed, from the ECO stage on. The figures below come from the fifth start, at commit 5987e8b.

Before the run
--------------

Two changes went in before the first start.

The scheduler's head inputs take 52% of the period inside and the buffer manager's return outputs 18%, in the flow, the sign-off port budgets and the plan (Budgets). The buffer manager's return segment was 120 ps in routing 3, well inside 18% (192 ps), and placement trials of the narrower scheduler missed 50%.

Sign-off's drop analysis of the buffer manager from an earlier, unfinished attempt on this outline read 1.52% on VDD (10.6 mV at a clock buffer in the 9 um channel between bank columns) and 1.00% on VSS, against 1%. The macros drew 124.3 of its 135.7 mW at their Liberty power. The rails in a channel reach the grid only where an M5 pair crosses them, and with pairs every 5.4 um the channel had one VDD pair, 4.2 um from that buffer. The analysis was repeated outside sign-off on a copy of the same placement with the grid rebuilt by the flow's own grid script, with sign-off's sources and instance power:

.. list-table::
   :header-rows: 1

   * - M5 pairs
     - Worst VDD drop
     - Mean VDD drop
   * - every 5.4 um (as routed)
     - 10.6 mV, 1.52%
     - 0.34 mV
   * - every 2.7 um
     - 5.2 mV, 0.74%
     - 0.16 mV

The 5.4 um case gave sign-off's own figure exactly, so the partitions' M5 pairs now stand every 2.7 um. The buffer manager's global routing had no overflow with them (M5 at 25.7% of its capacity).

Stops in the partitions' last stages
------------------------------------

Both partitions reached the ECO stage. The scheduler's final report then stopped again with ``PSM-0069``: with the end caps of its 112 row slivers gone, the sliver rails themselves were unconnected (``Unconnected shape on net VDD at (55.612um, 143.901um) - (55.944um, 143.919um), layer: M2``). The rail pieces and rail vias over the slivers are now removed with them, and ``check_power_grid`` finds both nets connected.

The buffer manager's hold ECO stopped in detailed routing with ``[ERROR DRT-1231] Pin g_bank\[1\].u_bank.select_issued\[4\]$_SDFF_PN0_/SE does not have access point``, on a scan-enable net that the ECO had not touched, as in routing 3. The ECO now routes in sessions of its own, and a session that stops on DRT-1231 is followed by one in which the named pin's net loses its wires as well. On a copy of this block the second session routed clean (216 markers after the first pass, none after the ninth). The result was still refused, for two reasons. Its slew repair had put a buffer on the clock net ``clknet_1_0__leaf_clk`` (434 ps at five loads), which delayed those registers by 34 ps and gave setup -49.4 ps, so clock nets are now left out of the slew repair. Its hold figure also counted output ports, whose hold the ECO leaves to the level above, so only endpoints inside the block count now.

The second start also kept the routed SLVT swaps off the clock tree. The tree shift check (``scripts/flow/tree_shift.sh``) had shown that 16 root buffers of the buffer manager's free tree were swapped to SLVT, which moved the free registers 27 ps earlier at SS. Without those swaps the buffer manager ended its setup ECO at -16.9 ps instead of met, and 115 endpoints missed hold by up to 99 ps at FF (the register files' read addresses from the ``link_read_*`` inputs, whose macros were then clocked later) against 2 before. The change was taken back, and the third start ran with the swaps as before.

In the third start the buffer manager's hold ECO routed clean in its second session and met hold inside the block (1.3 ps at FF, from -9.2 ps), but was refused because setup moved from -7.8 ps to -7.9 ps. A move of under 1 ps is now accepted. The fourth start then stopped in the buffer manager's final report, killed by the kernel at 49 GB: the new rail removal compared each of its 77,000 supply boxes with each of its 1,584 row slivers, most of them between macros. The slivers are now indexed by height, and rails are taken off only at the core edge, because the channel straps of the grid tie the rails between macros to M5. Both partitions' routed grids then passed ``check_power_grid`` on both nets in 20 s.

Partitions
----------

Both partitions reached GDS in the fifth start. In the flow's own timing, in ps:

.. list-table::
   :header-rows: 1

   * - Level
     - Global route
     - After routing
     - After the SLVT swaps
     - After the hold ECO
   * - ``tm_qsched``
     - -4.7
     - -34.7
     - 0.0
     - +3.1, hold +4.8 at FF
   * - ``tm_bufmgr``
     - -2.7
     - -86.2
     - 0.0
     - -7.9, hold +1.3 at FF inside the block

``signoff run`` on each partition, every check, all four modes, SS, TT and FF with extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tm_qsched``
     - ``tm_bufmgr``
   * - Verdict
     - FAIL: setup open, and four pending rows that no longer fail
     - FAIL: placement, LVS (wells), clocks, electrical, slack
   * - Setup at SS
     - -4.4 ps, 7 endpoints from ``head_queue[4]``
     - +12.0 ps inside, -7.0 ps at 9 outputs (``free_count``)
   * - Hold
     - +5.2 ps at FF
     - -93.6 ps at FF, 56 endpoints, ``link_read_pointer`` to link-macro read addresses
   * - Port skew (limit 53.3 ps)
     - 24.9 ps
     - 113.0 ps, 3 read-data registers behind gated trees
   * - Slew (limit 320 ps)
     - 302.7 ps worst, none over
     - 5 clock pins up to 434 ps at FF
   * - Power at TT (macros at Liberty power)
     - 20.96 mW (10.37 mW macros)
     - 136.22 mW (124.28 mW macros)
   * - Static drop (limit 1%)
     - 0.49% VDD, 0.46% VSS
     - 0.61% VDD, 0.62% VSS
   * - Parasitics
     - every loaded net
     - every loaded net
   * - DRC, routing, equivalence, crossings, gate-level runs
     - pass
     - pass
   * - Cells, buffers and ties aside
     - 27,541
     - 19,076
   * - Mutants caught, general and control
     - 93.3% and 100%
     - 90% and 95%

The renamed scan-port buffers extracted cleanly, so power, drop and parasitics were measured at both partitions for the first time. The denser M5 pairs took both partitions' drop well under 1% with the register files at their Liberty power.

The scheduler misses setup by 4.4 ps on its head inputs. The flow read +3.1 ps on the same database, because its SLVT swaps stopped at zero slack in its own timing, and sign-off measures the input budget from a register's clock arrival with its own extraction. The swaps now go to 10 ps of slack.

The buffer manager's remaining misses share one cause. The level-1 clock net ``clknet_1_0__leaf_clk`` was routed at 61.7 fF against 48.3 fF in the tree's estimate, and its far leaf buffers see a 412 ps edge at SS. Their delay rises to 182 ps at FF, so the register files behind them are clocked about 150 ps late. That gives the hold misses from ``link_read_pointer`` into their read addresses, the port skew of the read-data registers and the slew misses. The tree shift check measured the same net on the first attempt's buffer manager: gated trees up to 73.2 ps later than the free tree at SS. The flow's own timing of the read addresses gave +36 ps, and the gap to sign-off's -93.6 ps was not explained in this run. The placement and well misses come from the final report's sliver removal, which took rows and taps from 14 cells in the 2.4 um gaps between macro columns. Only slivers at the core edge without logic are removed since.

Top level
---------

The top was built on the partitions' views of the fifth start. Its floorplan check first stopped it at placement, at a utilization of 71.3% against 70%, because the check counted the partitions, which fill 70% of the top's core by design. The top's cells are now measured against the area outside the partitions (1,179 um2 of about 23,300 um2), and the top was resumed from placement with that check, outside ``make signoff``.

Global routing had no overflow (9.8% of the capacity used) and detailed routing ended with no violation. The SLVT swaps took setup from -60.7 ps to met, with hold at -0.5 ps in the flow's timing. The hold ECO then stopped on a top port among its slew pins (``pin 'cfg_out_data[58]' not found``), so the flow kept the database before it. Ports are left out of the slew repair since. The final report stopped with ``PSM-0069``: the repair buffer ``hold11068`` stood in a row sliver 0.27 um wide at the east edge, whose rail no strap reaches, and the sliver rows holding logic were kept. Row slivers under 2 um are now removed with their end caps before the grid is built, at every level, so that nothing can be placed in them.

The top therefore has no GDS, no sign-off run and no flat timing, clock report, drop budget, BIST simulation or hand-off views from this run. The picture in doc/images/tm_slice_routed.png is its routed database before the final report.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Clock tree shift (``scripts/flow/tree_shift.sh``)
     - ``tm_qsched`` passes, worst gated tree +1.2 ps over the free tree at SS. ``tm_bufmgr`` fails, +156.1 ps at SS and +134.3 ps at FF, on the gated trees of ``g_bank[0]``
   * - Floorplan and scan targets, flat timing, clock report, scan and four-state simulation, targets and drop budget, BIST, hand-off
     - not run, because the top stopped

Next
----

- Run the flow again with the fixes of this run (sliver rows at the floorplan, the 10 ps swap margin, the hold ECO on ports), which redoes every level from the floorplan.
- Buffer the buffer manager's level-1 clock nets, or limit the tree's wire length between buffers, so that the routed tree matches the estimate.
- Find the 130 ps gap between the flow's and sign-off's hold on the buffer manager's read addresses.
