# Grenfell-TM

Grenfell-TM is one egress traffic manager slice of a 12.8 Tb/s switch. It keeps 40 queues for each of four 100GbE ports over a shared buffer of 4,096 cells of 256 bytes, schedules them by finish tag with token-bucket shaping, deficits and egress credits, and takes one enqueue and one dequeue every cycle at 937.5 MHz in ASAP7. It is built in five hardened partitions (four queue schedulers and a buffer manager) under a top level, with 32 register-file macros, memory BIST and scan.

![Routed slice](doc/images/tm_slice_routed.png)

The picture is the routed top level of run routing-8, with its five partitions drawn as their abstracts: four schedulers and the buffer manager in one row, the band of top logic along the south edge and the test strip along the north edge, under the M7 to M9 power straps. The routed partitions of the same run are in doc/images/.

## Status

**`signoff run` passes at every level, but the slice is not signed off**, because three of the project's own checks still fail on the same run: flat timing, the clock report and the buffer manager's clock tree shift.

The latest run is routing-8 (runs/routing-8.rst): `make signoff` from a clean clone of commit 39ea4b8, in one start, 2 hours 44 minutes. Every level went to GDS, through `signoff run` (every check, all four modes) and through the project's own checks. Every figure in the table below comes from that run. Its verdicts:

- tm_qsched: **SIGNOFF PASS**, 27 checks passed: setup +10.5 ps, hold +10.5 ps, port skew 21.0 ps.
- tm_bufmgr: **SIGNOFF PASS**, 27 checks passed: setup +20.2 ps, hold +9.1 ps, port skew 37.4 ps.
- tm_slice: **SIGNOFF PASS**, 29 checks passed, levels included: setup +24.5 ps, hold +34.1 ps, port skew 13.3 ps.

What routing-8 closed:

- tm_bufmgr setup (-2.1 ps in routing-7). Each partition's register tree and register-file tree now hang on one buffer at the clock pin, so sign-off's clock port driver sits on a common path, and the hold and timing ECOs take their 10 ps margins in ps and time with that driver.
- The buffer manager's lockup-latch clock slew (61.8 ps in a rebuild, limit 60): each scan lockup latch now stands beside the flop that launches into it; the worst clock slew is 26.3 ps.
- Memory BIST on the routed netlists with SDF delays at SS: both runs pass. The bench now drives and samples the ports on a clock delayed by the mean clock arrival at the top's registers, as the chip does.
- tm_qsched's tree shift (+6.1 ps at SS, limit 10 ps).

What is open (signoff/pending):

- Flat timing fails setup by 13.9 ps at SS (func and mbist) on the top's grant register into `u_qsched3`, through three of the top's hold buffers (145 ps). The repair at global routing adds them, because the global-route estimate reads `u_qsched3`'s clock 55 ps later against the top's than it routes; flat hold is +10.2 ps at worst. The cross-partition paths pass for all four schedulers.
- Clock report: the flat spread of clock arrivals is 143.2 ps at SS and 124.0 ps at FF against the plan's 100 ps. The top's registers are clocked about 85 ps before the partitions' registers. The timing ECO had swapped 29 of the top's clock cells to SLVT, the root mux and the delay buffers before the top's register tree among them, but without those swaps (routing-9) the spread did not shrink: every partition branch comes out later against the top's registers than the clock balance's placement estimate gave, the eastern schedulers by far the most (runs/routing-8.rst, runs/routing-9.rst). tm_bufmgr skew is 65.2 ps against 60 ps.
- Tree shift: the buffer manager's gated trees land up to 33.0 ps later against the free tree than the tree estimate gave, against the hold ECO's 10 ps margin. The timing ECO swapped 12 cells of the free register tree to SLVT, which moves it in that direction.

Since routing-8, commit afd275f keeps the clock tree's cells out of the timing ECO's swaps. Run routing-9 at that commit was still running when these lines were written, and runs/routing-9.rst records what it had reached: SIGNOFF PASS at all three levels again (setup +10.0, +13.1 and +12.5 ps), and, from the project's scripts run beside it, the buffer manager's tree shift down to +13.9 ps, flat setup -9.0 ps and a flat spread of 151.4 ps. The eastern schedulers' clock branches now dominate the spread. The table below stays on routing-8, the last complete run.

**Release 1.0** is still commit fe1c333, built by run routing-6 (runs/routing-6.rst, runs/release-1.0-manifest.rst). It goes out with the slice not signed off.

The RTL is frozen at commit b7831d6 (doc/plan.rst, RTL freeze). One change has followed it, with its reason listed there: the top's one-drop-a-cycle assertion waits for the first reset, a simulation-only change.

`make handoff` wrote the 34 views of every level with a manifest in routing-8 (build/handoff), and the pin-order file matches the table in doc/integration.rst (Pins). Loaded in a fresh OpenROAD session, the slice's abstract and Liberty time `enq_data[0]` to its register with setup 306.1 ps and hold 113.7 ps at slow.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Enqueues per 1,000 cycles, all ports backlogged | at least 990 | 1,000 | signoff bench, routing-8 |
| Dequeues per 1,000 cycles | at least 990 | 1,000 | signoff bench, routing-8 |
| Longest interval between dequeues of one backlogged queue | 6 cycles | 5 | signoff bench, routing-8 |
| Grant to next head back from link memory | 6 cycles | 4 (by the pipeline, edges 1 to 5) | doc/plan.rst, bench single_queue |
| March C- on all 32 macros | 20,000 cycles | 1,293, on the RTL bench and on the routed netlists with SDF delays at SS, pass and fault runs | signoff bench, scripts/bist/bist_sim.sh, routing-8 |
| RTL line and branch coverage | 90% | tm_qsched 99.4% and 99.6%; tm_bufmgr 97.9% and 98.5%; tm_slice 99.2% and 98.9% | signoff coverage, routing-8 |
| Mutants caught, general and control | 85% and 70% | tm_qsched 93.3% and 100%; tm_bufmgr 90% and 95%; tm_slice 100% and 100% | signoff mutants, routing-8 |
| No control output unknown after reset (four-state) | none | none; 2,144 flop bits unknown at reset release, all read-data and observation flops | scripts/xsim/xsim.sh, routing-8 |
| Setup at SS, all modes, extracted parasitics | 0 | tm_qsched +10.5 ps; tm_bufmgr +20.2 ps; tm_slice +24.5 ps | signoff slack, routing-8 |
| Hold at SS and FF, all modes | 0 | tm_qsched +10.5 ps; tm_bufmgr +9.1 ps; tm_slice +34.1 ps | signoff slack, routing-8 |
| Static IR drop | partitions 1%, top 2% | tm_qsched 0.49%; tm_bufmgr 0.47%; tm_slice 0.91% | signoff ir, routing-8 |
| Partition drop plus top drop, each rail | 3% | 1.37% worst (tm_qsched VSS and the top) | scripts/flow/check_targets.sh, routing-8 |
| Power at TT | (none) | tm_qsched 20.93 mW and tm_bufmgr 135.74 mW with the register files at Liberty power; tm_slice 105.97 mW with them at the specification's estimates | signoff power, routing-8 |
| DRC, LVS, routing, equivalence, crossings | no violation | pass at every level | signoff, routing-8 |
| Port registers within 5% of the mean clock arrival | 53 ps | tm_qsched 21.0 ps; tm_bufmgr 37.4 ps; tm_slice 13.3 ps | signoff clocks, routing-8 |
| Clock slew at TT | 60 ps | tm_qsched 25.0 ps; tm_bufmgr 26.3 ps; tm_slice 33.5 ps | signoff clocks, routing-8 |
| Gated clock trees against the free tree, routed against the estimate | 10 ps (the hold ECO's margin) | tm_qsched +6.1 ps; tm_bufmgr +33.0 ps at SS | scripts/flow/tree_shift.sh, routing-8 |
| Partition clock tree | 350 ps insertion, 60 ps skew (plan) | tm_qsched 231.1 and 38.4 ps; tm_bufmgr 314.9 and 65.2 ps at SS | scripts/flow/clock_report.sh, routing-8 |
| Spread of clock arrivals, flat | 100 ps (plan) | 143.2 ps at SS, 124.0 ps at FF | scripts/flow/clock_report.sh, routing-8 |
| Slew | 320 ps | tm_qsched 284.3 ps; tm_bufmgr 295.4 ps; tm_slice 189.3 ps | signoff electrical, routing-8 |
| SLVT share of cells | at most 28% | 7.9% of the whole slice | scripts/flow/check_targets.sh, routing-8 |
| Scan chains | at most 400 flops | 16 a scheduler, 12 in the buffer manager, 8 at the top, longest 316; flushed intact at every level | scripts/scan/scan_sim.sh, routing-8 |
| Macro outputs bypassed in capture | read-data registers hold | every read-data register of every level holds, every observation flop matches | scripts/scan/scan_sim.sh, routing-8 |
| Flat timing across the levels with extracted parasitics | 0 | setup -13.9 ps (func and mbist, SS, the top's grant register into `u_qsched3`), hold +10.2 ps at FF; the cross-partition paths +35.2 ps at worst | scripts/flow/flat_timing.sh, routing-8 |
| Cells, tm_qsched (ceiling) | 48,000 | 27,541 logic cells after routing | signoff size, routing-8 |
| Cells, tm_bufmgr (ceiling) | 36,000 | 19,076 | signoff size, routing-8 |
| Cells, tm_slice own logic (ceiling) | 22,000 | 6,253 | signoff size, routing-8 |
| Outline near 2:1, at most 80,000 um2 | 1.9 to 2.1 | 400.0 x 196.0 um, 78,408 um2, 2.04:1 | check_floorplan and signoff goals, routing-8 |

The figures come from run routing-8 at commit 39ea4b8. The commits after it change records, documents and the BIST map, and one flow script: the timing ECO, which now keeps clock cells out of its swaps (afd275f). Open items with their figures are listed in signoff/pending. runs/ has the table of runs and a record of each run that decided something.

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
