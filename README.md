# Grenfell-TM

Grenfell-TM is one egress traffic manager slice of a 12.8 Tb/s switch. It keeps 40 queues for each of four 100GbE ports over a shared buffer of 4,096 cells of 256 bytes, schedules them by finish tag with token-bucket shaping, deficits and egress credits, and takes one enqueue and one dequeue every cycle at 937.5 MHz in ASAP7. It is built in five hardened partitions (four queue schedulers and a buffer manager) under a top level, with 32 register-file macros, memory BIST and scan.

![Routed slice](doc/images/tm_slice_routed.png)

The picture is the routed top level of run routing-4 before its final report, with its five partitions drawn as their abstracts: four schedulers and the buffer manager in one row, the band of top logic along the south edge and the test strip along the north edge, under the M7 to M9 power straps. The routed partitions of the same run are in doc/images/.

## Status

**Not signed off.** No level passes `signoff run`, and release 1.0 has not been made.

The latest run is routing-4 (runs/routing-4.rst): `make signoff` from a clean clone on the 400.0 x 196.0 um outline (2.04:1, 78,408 um2). Both partitions went to GDS and through `signoff run` (every check, all four modes) at commit 5987e8b. The top was resumed from placement at commit e1dd925, after a fix of the floorplan check, and was routed with no overflow and no violation, but its final report stopped on a repair buffer in a row sliver that no strap reaches. The top therefore has no GDS, no sign-off and none of the project's own checks from this run. Its figures in the table below are still those of routing-3 (commit 1e3fa99), on the old outline of 433.7 x 185.2 um.

What routing-4 closed at the partitions:

- Power, static drop and parasitics are measured at both partitions for the first time. With the partitions' M5 pairs every 2.7 um (doc/plan.rst, Power grid) the drop is 0.49% in tm_qsched and 0.62% in tm_bufmgr against 1%, with the register files at their Liberty power.
- tm_qsched meets hold (+5.2 ps at FF), slew, port skew and every other check except setup, which misses by 4.4 ps on its head inputs.
- The buffer manager's setup inside the block is met (+12.0 ps), and the routing-3 miss from a collar's select register into another bank's macro is gone.
- The routed hold ECO now routes clean past DRT-1231, by taking off the wires of the blocked pin's net in a second routing session.

What is open, with the fixes that no layout has yet:

- tm_qsched setup -4.4 ps: the routed SLVT swaps now go to 10 ps of slack, because the flow read +3.1 ps where sign-off read -4.4 ps.
- tm_bufmgr hold -93.6 ps at FF on its read addresses, port skew 113 ps and clock slew 434 ps: one long level-1 clock net (61.7 fF routed) clocks the register files of one bank side about 150 ps late, which the tree shift check measures at +156 ps. No fix is in yet.
- tm_bufmgr placement and well checks: the final report removed row slivers under cells. Slivers are now removed at the floorplan, before anything is placed, at every level.
- The top: its final report, then every top figure.

The RTL is frozen at commit b7831d6 (doc/plan.rst, RTL freeze). One change has followed it, with its reason listed there: the top's one-drop-a-cycle assertion waits for the first reset, a simulation-only change. Both partitions' gate-level runs pass on the routing-4 netlists.

Memory BIST passes on all 32 macros at 1.0667 ns on the routing-3 netlists of every level together, with SDF delays from sign-off timing at SS (1,293 cycles to `test_bist_done`), and a fault run fails only on the two macros given a fault, at the first failing addresses that March C- predicts (`make bist-gatesim`, tb/bist/README.rst). It was not run on routing-4, whose top did not finish. `make handoff` writes the views of every level with a manifest (build/handoff). On routing-3 its pin-order check failed on the stream order inside each south-edge group, which the flow now places as valid, ready, data.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Enqueues per 1,000 cycles, all ports backlogged | at least 990 | 1,000 | signoff bench, routing-4 |
| Dequeues per 1,000 cycles | at least 990 | 1,000 | signoff bench, routing-4 |
| Longest interval between dequeues of one backlogged queue | 6 cycles | 5 | signoff bench, routing-4 |
| Grant to next head back from link memory | 6 cycles | 4 (by the pipeline, edges 1 to 5) | doc/plan.rst, bench single_queue |
| March C- on all 32 macros | 20,000 cycles | 1,293 (RTL bench, routing-4); 1,293 on the routing-3 netlists with SDF delays | signoff bench, scripts/bist/bist_sim.sh |
| RTL line and branch coverage | 90% | tm_qsched 99.4% and 99.6%; tm_bufmgr 97.9% and 98.5% | signoff coverage, routing-4 |
| Mutants caught, general and control | 85% and 70% | tm_qsched 93.3% and 100%; tm_bufmgr 90% and 95%; slice 100% and 100% (routing-3) | signoff mutants, routing-4 |
| No control output unknown after reset (four-state) | none | none; 2,144 flop bits unknown at reset release, all read-data and observation flops | scripts/xsim/xsim.sh, routing-3 |
| Setup at SS, all modes, extracted parasitics | 0 | tm_qsched -4.4 ps (7 endpoints, head_queue[4]); tm_bufmgr -7.0 ps at 9 outputs (free_count), +12.0 ps inside; tm_slice +4.0 ps (routing-3) | signoff slack, routing-4 |
| Hold at SS and FF, all modes | 0 | tm_qsched +5.2 ps; tm_bufmgr -93.6 ps (link_read_pointer to link-macro read addresses, FF); tm_slice +9.6 ps (routing-3) | signoff slack, routing-4 |
| Static IR drop | partitions 1%, top 2% | tm_qsched 0.49%; tm_bufmgr 0.62%; tm_slice not measured | signoff ir, routing-4 |
| Power at TT, register files at Liberty power | (none) | tm_qsched 20.96 mW; tm_bufmgr 136.22 mW | signoff power, routing-4 |
| DRC, LVS, routing, equivalence, crossings | no violation | tm_qsched pass; tm_bufmgr pass except 13 wells without a tap (LVS); tm_slice pass (routing-3) | signoff, routing-4 |
| Port registers within 5% of the mean clock arrival | 53 ps | tm_qsched 24.9 ps; tm_bufmgr 113.0 ps (3 of 548); tm_slice 63.9 ps (routing-3) | signoff clocks, routing-4 |
| Gated clock trees against the free tree, routed against the estimate | 10 ps (the hold ECO's margin) | tm_qsched +1.2 ps; tm_bufmgr +156.1 ps at SS | scripts/flow/tree_shift.sh, routing-4 |
| Spread of clock arrivals, flat | 100 ps (plan) | 109.7 ps at FF, 133.9 ps at SS (routing-3) | scripts/flow/clock_report.sh, routing-3 |
| Slew | 320 ps | tm_qsched met (302.7 ps); tm_bufmgr 5 clock pins up to 434 ps; tm_slice 14 pins, worst 358 ps (routing-3) | signoff electrical, routing-4 |
| Partition drop plus top drop, each rail | 3% | not checked, no top drop figure | scripts/flow/check_targets.sh |
| SLVT share of cells | at most 28% | 7.4% of the whole slice (routing-3) | scripts/flow/check_targets.sh, routing-3 |
| Scan chains | at most 400 flops | 16 a scheduler (longest 238), 12 in the buffer manager (260), 8 at the top (171); flushed intact at every level | scripts/scan/scan_sim.sh on the routing-3 netlists |
| Macro outputs bypassed in capture | read-data registers hold | every read-data register of every level holds, every observation flop matches | scripts/scan/scan_sim.sh on the routing-3 netlists |
| Flat timing across the levels with extracted parasitics | 0 | setup -70.4 ps (func, SS, a top scan input into a scheduler), hold -11.1 ps (FF); candidate to grant -21.2 ps from u_qsched0 | scripts/flow/flat_timing.sh, routing-3 |
| Cells, tm_qsched (ceiling) | 48,000 | 27,541 logic cells after routing | signoff size, routing-4 |
| Cells, tm_bufmgr (ceiling) | 36,000 | 19,076 | signoff size, routing-4 |
| Cells, tm_slice own logic (ceiling) | 22,000 | 6,253 (routing-3) | signoff size, routing-3 |
| Outline near 2:1, at most 80,000 um2 | 1.9 to 2.1 | 400.0 x 196.0 um (78,408 um2, 2.04:1), routed in routing-4 but not signed; 433.7 x 185.2 um (80,335 um2) in the last signed top (routing-3) | check_floorplan, routing-4 |

The next run redoes every level from the floorplan with the fixes above, and the buffer manager's level-1 clock nets still need a fix of their own. Open items with their figures are listed in signoff/pending. runs/ has the table of runs and a record of each run that decided something.

## Using it

You need the tools of this machine: `signoff` (the project's sign-off command), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout. `make model` also needs `rumur` (Debian package `rumur`).

| Command | What it does |
|---|---|
| `make test` | the checks of every landing: sign-off of RTL and bench (lock, design, bench, coverage, mutants), tm_qsched through global placement, early sign-off of every level, the floorplan and scan check |
| `make bench` | the top-level testbench in Verilator, ten runs |
| `make model` | the Murphi models of the queue protocol |
| `make flow-all` | every level through placement, the top on the routed partitions' views, and the cross-partition paths on the placed netlists |
| `make flow-final` | every level through the clock tree, routing, the timing ECO and GDS, with the partitions' hand-off views |
| `make signoff` | `make flow-final`, then `signoff run` on every level and the project's own checks (hours; outside CI) |
| `make qsched-gpl` | tm_qsched through global placement |
| `make early` | `signoff --early` on every level |
| `make handoff` | GDS, LEF, Liberty at three corners, netlist, SPEF and the SDC of each mode for every level, with a manifest, in build/handoff |
| `make bist-gatesim` | memory BIST on the routed netlists of all levels at 1.0667 ns, a pass run and a fault run |

The test command is `make test`.

## Layout

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file: package, common wrappers, bufmgr/, qsched/, slice/ |
| tb/ | the top-level testbench, macro simulation models, kit-cell models for the project's own simulations |
| model/ | the reference model used by the bench and the Murphi models |
| constraints/ | one SDC per level; SIGNOFF_MODE selects func, shift, capture or mbist |
| flow/ | ORFS configurations, hooks, the budget file and the pin order |
| scripts/ | checks and helpers of the flow and of CI |
| signoff/ | sign-off configurations and the locked limits |
| doc/ | the plan, the interface specification, integration notes, the design review |
| runs/ | the table of runs and a record of each run that decided something |
| tests/cases/ | inputs written for the project's own checks |
