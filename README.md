# Grenfell-TM

Grenfell-TM is one egress traffic manager slice of a 12.8 Tb/s switch. It keeps 40 queues for each of four 100GbE ports over a shared buffer of 4,096 cells of 256 bytes, schedules them by finish tag with token-bucket shaping, deficits and egress credits, and takes one enqueue and one dequeue every cycle at 937.5 MHz in ASAP7. It is built in five hardened partitions (four queue schedulers and a buffer manager) under a top level, with 32 register-file macros, memory BIST and scan.

![Routed slice](doc/images/tm_slice_routed.png)

The picture is the routed top level of run routing-6, with its five partitions drawn as their abstracts: four schedulers and the buffer manager in one row, the band of top logic along the south edge and the test strip along the north edge, under the M7 to M9 power straps. The routed partitions of the same run are in doc/images/.

## Status

**Not signed off.** tm_qsched passes `signoff run`; tm_bufmgr and tm_slice are open.

**Release 1.0** is commit fe1c333, built by run routing-6 (`make signoff` from a clean clone). `signoff run --release` on its layouts, with signoff/pending, runs/signoff.csv and the power table brought to that run, gives SIGNOFF PASS at tm_qsched, and SIGNOFF FAIL at tm_bufmgr (clocks) and tm_slice (clocks, levels). The release therefore goes out with the slice not signed off, and the open items are listed below and in signoff/pending.

The latest run is routing-6 (runs/routing-6.rst): `make signoff` from a clean clone of commit fe1c333, in one start. Every level went to GDS, through `signoff run` (every check, all four modes) and through the project's own checks. Every figure in the table below comes from that run unless the row names another. The run's verdicts were FAIL at tm_qsched and tm_slice, and OPEN at tm_bufmgr. Each FAIL was only pending rows that the run no longer needed. With signoff/pending brought to routing-6, and with the figures and power table that the run wrote into runs/signoff.csv and signoff/tm_slice.power.toml, `signoff run` on the same layouts gives:

- tm_qsched: **SIGNOFF PASS**, 28 checks passed.
- tm_bufmgr: SIGNOFF OPEN, 26 checks passed, its clocks open (the run's own verdict).
- tm_slice: SIGNOFF OPEN, 28 checks passed, its clocks and levels open.

What routing-6 closed:

- tm_qsched setup: -10.9 ps in routing-5, +1.1 ps now, with resistance-aware global routing, which took the finish-tag nets off M2 and M3.
- tm_slice hold, -96.8 ps on the reset input in routing-5, now +15.7 ps. Its slew, 48 pins over in routing-5 behind one buffer of that run's hold ECO, now has no pin over (258.6 ps worst against 320 ps).
- The top's channel registers now sit behind a clock buffer of their own. Port registers over the skew limit went from 108 of 278 to 1.
- The clock report counts scan lockup latches as test-only sinks.

What is open:

- tm_slice port skew is 144.6 ps on one BIST sequencer register in the channel beside the buffer manager. The tree builder put eight delay buffers in front of that channel's clock buffer. The hold ECO measured the group 151.5 ps late and took six of them out, but its new wires slowed a partition-to-top path by 15.5 ps and took setup from +7.1 to -2.5 ps, so the whole repair was refused. The ECO now swaps such paths to SLVT before it judges the repair. On a copy of the routing-6 top the repair was then kept, and every slack, clock and electrical item of sign-off passed: port skew 16.5 ps, setup +18.1 ps, hold +8.5 ps. No full run has this change yet.
- Flat timing shows setup -58.2 ps and hold -48.5 ps, both on port paths. Their budgets count from a reference register in that same late channel group. The three cross-partition paths pass for all four schedulers (candidate +8.0 ps at worst).
- tm_bufmgr port skew is 94.1 ps on one read-data register. The global route sends the clock net ahead of that register's gated tree east around the bank-3 channel, 151.6 um for pins within 15 x 40 um, because the channel between bank 2's link columns is full on M3 and M5. The clock report's tm_bufmgr skew (129.4 ps) and the tree-shift check (+86.7 ps) fail on the same tree. No fix is in yet.
- The tree-shift check gives tm_qsched +11.5 ps at SS against the hold ECO's 10 ps margin. The flat spread of clock arrivals is 210.0 ps at SS against the plan's 100 ps, from the same two late groups.

The RTL is frozen at commit b7831d6 (doc/plan.rst, RTL freeze). One change has followed it, with its reason listed there: the top's one-drop-a-cycle assertion waits for the first reset, a simulation-only change.

Memory BIST passes on all 32 macros at 1.0667 ns on the routing-6 netlists of every level together, with SDF delays from sign-off timing at SS (1,293 cycles to `test_bist_done`), and a fault run fails only on the two macros given a fault, at the first failing addresses that March C- predicts (macro 13 at address 100, macro 26 at address 41; `make bist-gatesim`, tb/bist/README.rst). `make handoff` wrote the 34 views of every level with a manifest in routing-6 (build/handoff), and the pin-order file matches the table in doc/integration.rst (Pins). Loaded in a fresh OpenROAD session, the slice's abstract and Liberty time `enq_data[0]` to its register with setup 327.9 ps and hold 34.5 ps at slow.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Enqueues per 1,000 cycles, all ports backlogged | at least 990 | 1,000 | signoff bench, routing-6 |
| Dequeues per 1,000 cycles | at least 990 | 1,000 | signoff bench, routing-6 |
| Longest interval between dequeues of one backlogged queue | 6 cycles | 5 | signoff bench, routing-6 |
| Grant to next head back from link memory | 6 cycles | 4 (by the pipeline, edges 1 to 5) | doc/plan.rst, bench single_queue |
| March C- on all 32 macros | 20,000 cycles | 1,293, on the RTL bench and on the routing-6 netlists with SDF delays | signoff bench, scripts/bist/bist_sim.sh, routing-6 |
| RTL line and branch coverage | 90% | tm_qsched 99.4% and 99.6%; tm_bufmgr 97.9% and 98.5%; tm_slice 99.2% and 98.9% | signoff coverage, routing-6 |
| Mutants caught, general and control | 85% and 70% | tm_qsched 93.3% and 100%; tm_bufmgr 90% and 95%; tm_slice 100% and 100% | signoff mutants, routing-6 |
| No control output unknown after reset (four-state) | none | none; 2,144 flop bits unknown at reset release, all read-data and observation flops | scripts/xsim/xsim.sh, routing-6 |
| Setup at SS, all modes, extracted parasitics | 0 | tm_qsched +1.1 ps; tm_bufmgr +4.7 ps; tm_slice +7.1 ps | signoff slack, routing-6 |
| Hold at SS and FF, all modes | 0 | tm_qsched +8.0 ps; tm_bufmgr +0.1 ps; tm_slice +15.7 ps | signoff slack, routing-6 |
| Static IR drop | partitions 1%, top 2% | tm_qsched 0.49%; tm_bufmgr 0.47%; tm_slice 0.94% | signoff ir, routing-6 |
| Partition drop plus top drop, each rail | 3% | 1.43% worst (tm_qsched VDD and the top) | scripts/flow/check_targets.sh, routing-6 |
| Power at TT | (none) | tm_qsched 20.78 mW and tm_bufmgr 136.01 mW with the register files at Liberty power; tm_slice 106.2 mW with them at the specification's estimates | signoff power, routing-6 |
| DRC, LVS, routing, equivalence, crossings | no violation | pass at every level | signoff, routing-6 |
| Port registers within 5% of the mean clock arrival | 53 ps | tm_qsched 18.2 ps; tm_bufmgr 94.1 ps (1 of 546); tm_slice 144.6 ps (1 of 278) | signoff clocks, routing-6 |
| Gated clock trees against the free tree, routed against the estimate | 10 ps (the hold ECO's margin) | tm_qsched +11.5 ps; tm_bufmgr +86.7 ps at SS | scripts/flow/tree_shift.sh, routing-6 |
| Partition clock tree | 350 ps insertion, 60 ps skew (plan) | tm_qsched 246.8 and 39.7 ps; tm_bufmgr 393.4 and 129.4 ps at SS | scripts/flow/clock_report.sh, routing-6 |
| Spread of clock arrivals, flat | 100 ps (plan) | 210.0 ps at SS, 190.9 ps at FF | scripts/flow/clock_report.sh, routing-6 |
| Slew | 320 ps | tm_qsched 289.0 ps; tm_bufmgr 303.2 ps; tm_slice 258.6 ps | signoff electrical, routing-6 |
| SLVT share of cells | at most 28% | 7.9% of the whole slice | scripts/flow/check_targets.sh, routing-6 |
| Scan chains | at most 400 flops | 16 a scheduler, 12 in the buffer manager, 8 at the top, longest 316; flushed intact at every level | scripts/scan/scan_sim.sh, routing-6 |
| Macro outputs bypassed in capture | read-data registers hold | every read-data register of every level holds, every observation flop matches | scripts/scan/scan_sim.sh, routing-6 |
| Flat timing across the levels with extracted parasitics | 0 | setup -58.2 ps (func, SS, deq_ready into the dequeue output), hold -48.5 ps (FF, a deq_data output); the cross-partition paths +8.0 ps at worst | scripts/flow/flat_timing.sh, routing-6 |
| Cells, tm_qsched (ceiling) | 48,000 | 27,541 logic cells after routing | signoff size, routing-6 |
| Cells, tm_bufmgr (ceiling) | 36,000 | 19,076 | signoff size, routing-6 |
| Cells, tm_slice own logic (ceiling) | 22,000 | 6,253 | signoff size, routing-6 |
| Outline near 2:1, at most 80,000 um2 | 1.9 to 2.1 | 400.0 x 196.0 um, 78,408 um2, 2.04:1 | check_floorplan and signoff goals, routing-6 |

The next run redoes every level with the hold ECO's SLVT swaps after the repair. Open items with their figures are listed in signoff/pending. runs/ has the table of runs and a record of each run that decided something.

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
