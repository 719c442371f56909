# Grenfell-TM

Grenfell-TM is one egress traffic manager slice of a 12.8 Tb/s switch. It keeps 40 queues for each of four 100GbE ports over a shared buffer of 4,096 cells of 256 bytes, schedules them by finish tag with token-bucket shaping, deficits and egress credits, and takes one enqueue and one dequeue every cycle at 937.5 MHz in ASAP7. It is built in five hardened partitions (four queue schedulers and a buffer manager) under a top level, with 32 register-file macros, memory BIST and scan.

![Routed slice](doc/images/tm_slice_routed.png)

The picture is the routed top level of run routing-7, with its five partitions drawn as their abstracts: four schedulers and the buffer manager in one row, the band of top logic along the south edge and the test strip along the north edge, under the M7 to M9 power straps. The routed partitions of the same run are in doc/images/.

## Status

**Not signed off.** In the latest full run, tm_qsched passes `signoff run`, tm_bufmgr misses setup by 2.1 ps on two endpoints, and tm_slice passes every check of its own but fails its level check, which reads the buffer manager's report.

**Release 1.0** is still commit fe1c333, built by run routing-6 (runs/routing-6.rst, runs/release-1.0-manifest.rst). It goes out with the slice not signed off.

The latest run is routing-7 (runs/routing-7.rst): `make signoff` from a clean clone of commit c18fcb4, in one start, 3 hours 22 minutes. Every level went to GDS, through `signoff run` (every check, all four modes) and through the project's own checks. Every figure in the table below comes from that run unless the row names another. Its verdicts:

- tm_qsched: **SIGNOFF PASS**, 27 checks passed, in the run itself.
- tm_bufmgr: SIGNOFF FAIL, slack only: setup -2.1 ps at SS on 2 of 10,925 endpoints (`bist_address[3]` into a bank-2 collar register).
- tm_slice: SIGNOFF FAIL, levels only, 28 checks passed: setup +12.3 ps, hold +22.5 ps, port skew 35.1 ps.

What routing-7 closed:

- tm_bufmgr clocks: port skew 94.1 ps in routing-6, 42.3 ps now. Global routing now has the whole capacity of M5 and M6 in the buffer manager, and the clock net that went 151.6 um around bank 3's channel stays in its own.
- tm_slice clocks: port skew 144.6 ps in routing-6, 35.1 ps now, with the hold ECO's trim of the channel clock chain kept after its SLVT swaps.

What is open:

- tm_bufmgr setup, -2.1 ps. The flow read +8.7 ps. It leaves off the driving cell that sign-off holds the clock port to, and the register tree and the register-file tree part at the clock pin, so the driver's early and late delays count against port paths. Since the run (commits f514d0f and 98a6c64) the flow hangs both trees on one buffer at the clock pin: at global routing the buffer manager then reads +7.3 ps with or without the driver, against +10.8 and +1.0 ps before. A rebuild of the buffer manager with that buffer met setup at sign-off but missed hold by 1.5 ps on one scan input and clock slew by 1.8 ps on one lockup latch (runs/routing-7.rst). No full run has the change yet.
- Flat timing (scripts/flow/flat_timing.sh, run again on routing-7's results after commit 9ca7661, which counts the port budgets from the top's own registers as sign-off does) fails setup by 29.9 ps (func and mbist) from `u_port_selector.grant_queue[4]` into `u_qsched3`; hold passes in every mode (+5.7 ps at FF). The cross-partition paths pass for all four schedulers (candidate +70.3 ps at worst).
- Clock report: the flat spread of clock arrivals is 178.9 ps at SS against the plan's 100 ps, since the top's registers are clocked about 90 ps before the partitions'; tm_bufmgr skew 67.0 ps against 60 ps.
- Tree shift: tm_qsched +11.5 ps and tm_bufmgr +44.4 ps at SS against the hold ECO's 10 ps margin.
- Memory BIST on the routed netlists with SDF delays: March C- completes on all 32 macros in 1,293 cycles with no failure, but every configuration response that the bench reads mismatches its request, in both runs. Routing-6 passed the same bench. The likely cause, not yet confirmed by a run, is the bench's own timing: it drives the inputs 426.7 ps after the edge at the clock pin, and the top's registers are now clocked 647.9 ps after that edge at SS (523.1 ps in routing-6), so inputs with short paths are taken a cycle early. The integration notes have the chip clock the slice's ports at that mean arrival, which the bench does not yet model.
- The hold and timing ECOs took their 10 ps margins in the wrong unit, so they repaired hold and swapped for setup only below 0 ps. Fixed after the run (commit 418811a), with the hold ECO now timing as sign-off does, clock driver included. Run again on routing-7's routed buffer manager, it took setup from +2.7 to +20.0 ps and hold at FF from +4.2 to +10.2 ps in the flow's timing, and `signoff run` on that block passed every slack item (setup +20.0 ps, hold +7.6 ps) and every other check but the stale pending row and the record of the run's figures. Not yet in a full run.

The RTL is frozen at commit b7831d6 (doc/plan.rst, RTL freeze). One change has followed it, with its reason listed there: the top's one-drop-a-cycle assertion waits for the first reset, a simulation-only change.

`make handoff` wrote the 34 views of every level with a manifest in routing-7 (build/handoff), and the pin-order file matches the table in doc/integration.rst (Pins). Loaded in a fresh OpenROAD session, the slice's abstract and Liberty time `enq_data[0]` to its register with setup 351.4 ps and hold 131.5 ps at slow.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Enqueues per 1,000 cycles, all ports backlogged | at least 990 | 1,000 | signoff bench, routing-7 |
| Dequeues per 1,000 cycles | at least 990 | 1,000 | signoff bench, routing-7 |
| Longest interval between dequeues of one backlogged queue | 6 cycles | 5 | signoff bench, routing-7 |
| Grant to next head back from link memory | 6 cycles | 4 (by the pipeline, edges 1 to 5) | doc/plan.rst, bench single_queue |
| March C- on all 32 macros | 20,000 cycles | 1,293 on the RTL bench; on the routing-7 netlists with SDF delays the BIST completes in 1,293 cycles but the bench's configuration reads fail | signoff bench, scripts/bist/bist_sim.sh, routing-7 |
| RTL line and branch coverage | 90% | tm_qsched 99.4% and 99.6%; tm_bufmgr 97.9% and 98.5%; tm_slice 99.2% and 98.9% | signoff coverage, routing-7 |
| Mutants caught, general and control | 85% and 70% | tm_qsched 93.3% and 100%; tm_bufmgr 90% and 95%; tm_slice 100% and 100% | signoff mutants, routing-7 |
| No control output unknown after reset (four-state) | none | none; 2,144 flop bits unknown at reset release, all read-data and observation flops | scripts/xsim/xsim.sh, routing-7 |
| Setup at SS, all modes, extracted parasitics | 0 | tm_qsched +1.1 ps; tm_bufmgr -2.1 ps; tm_slice +12.3 ps | signoff slack, routing-7 |
| Hold at SS and FF, all modes | 0 | tm_qsched +8.0 ps; tm_bufmgr +1.7 ps; tm_slice +22.5 ps | signoff slack, routing-7 |
| Static IR drop | partitions 1%, top 2% | tm_qsched 0.49%; tm_bufmgr 0.41%; tm_slice 0.91% | signoff ir, routing-7 |
| Partition drop plus top drop, each rail | 3% | 1.37% worst (tm_qsched VSS and the top) | scripts/flow/check_targets.sh, routing-7 |
| Power at TT | (none) | tm_qsched 20.78 mW and tm_bufmgr 135.96 mW with the register files at Liberty power; tm_slice 106.0 mW with them at the specification's estimates | signoff power, routing-7 |
| DRC, LVS, routing, equivalence, crossings | no violation | pass at every level | signoff, routing-7 |
| Port registers within 5% of the mean clock arrival | 53 ps | tm_qsched 18.2 ps; tm_bufmgr 42.3 ps; tm_slice 35.1 ps | signoff clocks, routing-7 |
| Gated clock trees against the free tree, routed against the estimate | 10 ps (the hold ECO's margin) | tm_qsched +11.5 ps; tm_bufmgr +44.4 ps at SS | scripts/flow/tree_shift.sh, routing-7 |
| Partition clock tree | 350 ps insertion, 60 ps skew (plan) | tm_qsched 246.8 and 39.7 ps; tm_bufmgr 321.3 and 67.0 ps at SS | scripts/flow/clock_report.sh, routing-7 |
| Spread of clock arrivals, flat | 100 ps (plan) | 178.9 ps at SS, 117.7 ps at FF | scripts/flow/clock_report.sh, routing-7 |
| Slew | 320 ps | tm_qsched 289.0 ps; tm_bufmgr 303.9 ps; tm_slice 209.8 ps | signoff electrical, routing-7 |
| SLVT share of cells | at most 28% | 7.7% of the whole slice | scripts/flow/check_targets.sh, routing-7 |
| Scan chains | at most 400 flops | 16 a scheduler, 12 in the buffer manager, 8 at the top, longest 316; flushed intact at every level | scripts/scan/scan_sim.sh, routing-7 |
| Macro outputs bypassed in capture | read-data registers hold | every read-data register of every level holds, every observation flop matches | scripts/scan/scan_sim.sh, routing-7 |
| Flat timing across the levels with extracted parasitics | 0 | setup -29.9 ps (func, SS, the top's grant register into `u_qsched3`), hold +5.7 ps at FF; the cross-partition paths +70.3 ps at worst | scripts/flow/flat_timing.sh at 9ca7661 on routing-7's results |
| Cells, tm_qsched (ceiling) | 48,000 | 27,541 logic cells after routing | signoff size, routing-7 |
| Cells, tm_bufmgr (ceiling) | 36,000 | 19,076 | signoff size, routing-7 |
| Cells, tm_slice own logic (ceiling) | 22,000 | 6,253 | signoff size, routing-7 |
| Outline near 2:1, at most 80,000 um2 | 1.9 to 2.1 | 400.0 x 196.0 um, 78,408 um2, 2.04:1 | check_floorplan and signoff goals, routing-7 |

The main branch has moved on since routing-7: the clock pin buffer in each partition, the hold ECO's margins in ps and its timing with sign-off's clock driver, and flat timing's port reference. The next run is the first with all of them. Open items with their figures are listed in signoff/pending. runs/ has the table of runs and a record of each run that decided something.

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
