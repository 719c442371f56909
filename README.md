# Grenfell-TM

Grenfell-TM is one egress traffic manager slice of a 12.8 Tb/s switch. It keeps 40 queues for each of four 100GbE ports over a shared buffer of 4,096 cells of 256 bytes, schedules them by finish tag with token-bucket shaping, deficits and egress credits, and takes one enqueue and one dequeue every cycle at 937.5 MHz in ASAP7. It is built in five hardened partitions (four queue schedulers and a buffer manager) under a top level, with 32 register-file macros, memory BIST and scan.

![Routed slice](doc/images/tm_slice_routed.png)

The picture is the routed slice of run routing-13, drawn by `make pictures` without the power grid: the four schedulers and the buffer manager in one row with their register files, the top's cells in the band along the south edge and the test strip along the north edge, and the top's wiring in grey. The routed partitions of the same run are in doc/images/.

## Status

**The slice is signed off in run routing-13.** `signoff run` gives SIGNOFF PASS at all three levels, and the project's own checks pass on the same results: flat timing in all four modes, the drop budget, the clock report, the tree shifts, the floorplan, scan and target checks, the scan simulation, the four-state simulation and memory BIST on the routed netlists. signoff/pending is empty.

Run routing-13 (runs/routing-13.rst) is `make signoff` from a clean clone of commit 8a4a0bc with an empty build folder, in one start, at seven threads a level. Every level went to GDS, through `signoff run` (every check, all four modes) and through the project's own checks. Every figure in the table below comes from that run. Its verdicts:

- tm_qsched: **SIGNOFF PASS**, 27 checks passed: setup +10.0 ps, hold +10.5 ps, port skew 19.8 ps.
- tm_bufmgr: **SIGNOFF PASS**, 27 checks passed: setup +10.1 ps, hold +14.6 ps, port skew 41.9 ps.
- tm_slice: **SIGNOFF PASS**, 29 checks passed, levels included: setup +20.6 ps, hold +28.5 ps, port skew 14.5 ps.

What the last three runs closed:

- The clock report passes since routing-11: the flat spread of clock arrivals is 73.1 ps at SS and 75.9 ps at FF against the plan's 100 ps (126.3 and 105.5 ps in routing-10), and tm_bufmgr's skew is 49.5 ps at SS (71.3 ps in routing-10). The top lines up the middle of every branch's range of register clock arrivals, with each partition's range measured on its routed registers and the channel registers as a branch of their own, and the buffer manager delays its early clock gates and leaf buffers after its tree (runs/clock-balance-1.rst).
- The buffer manager repairs hold before routing with 25 ps, which covers the shift of its gated trees from the tree estimate to the routed result (+11.5 ps; +17.5 ps in routing-11 with 15 ps of margin).
- The top moves registers that the tree builder hangs on a distant leaf to the nearest leaf of their tree. In routing-11 three registers 79 um from their leaf buffer failed sign-off's clock slew (76.6 ps at TT against 60 ps); in routing-13 the worst clock pin sees 30.1 ps.
- Flat timing passes: setup +1.6 ps on the grant path from `u_port_selector.grant_valid[0]` into `u_qsched0/u_selector.first_winner_q[10]` (-1.8 ps in routing-12).

What stays weak, though no check fails:

- The grant path into `u_qsched0` passes flat timing by 1.6 ps, and the top's own repair cannot see that figure. The top times the path on the scheduler's timing view, which gives its pin +45.5 ps: a view takes each input pin's values at the slew of the partition's own input drive (15.5 ps there, against 97.6 ps that the top's repeater brings) and counts the partition's clock tree without the early derate. The top's setup margin was raised from 10 to 25 ps for this path and did not reach it; the 3.4 ps gained over routing-12 came from small moves of the placement. A slew limit of 60 ps on the partitions' input pins, tried on a copy of the top, sped the top's half of the path by 17 ps but left flat timing at +2.3 ps, because the clocks of that placement moved the other way (runs/routing-13.rst). A later placement of the top may lose the path again, so flat timing stays the judge of every path across a partition's edge.
- The top's clock balance (flow/hooks/top_clock_balance.tcl) measures each group of registers north of the band by the names that the database gives them, whose bus brackets keep their escapes, and the timer then finds only the registers without brackets: in routing-13, the middle of the 22 registers behind `clkbuf_north_0` was taken over the 5 without brackets, and the 17 others were missed, each with a warning at every measurement. On a copy of the top built with a 50 ps setup margin, every register of a group had brackets, and the top's tree stage stopped with an error. Taking the groups' clock pins from the timer's own register pins mends it on that copy; the change is not in the flow, because routing-13 was built without it.

**Release 1.0** is still commit fe1c333, built by run routing-6 (runs/routing-6.rst, runs/release-1.0-manifest.rst). It goes out with the slice not signed off.

The RTL is frozen at commit b7831d6 (doc/plan.rst, RTL freeze). One change has followed it, with its reason listed there: the top's one-drop-a-cycle assertion waits for the first reset, a simulation-only change.

`make handoff` wrote the 34 views of every level with a manifest in routing-13 (build/handoff), and the pin-order file matches the table in doc/integration.rst (Pins). Loaded in a fresh OpenROAD session, the slice's abstract and Liberty time `enq_data[0]` to its register with setup 549.9 ps and hold -60.2 ps at slow (467.5 and -73.6 ps at fast), with the chip's clock taken at the slice's clock pin with no latency and the pin's minimum input delay at 0 ps. That check judges that the model times the pin, not the slack. Sign-off's port hold, which counts from the mean clock arrival at the top's registers, passes. In routing-8 the hold was +113.7 ps at slow, with the top's registers clocked 52 ps earlier.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Enqueues per 1,000 cycles, all ports backlogged | at least 990 | 1,000 | signoff bench, routing-13 |
| Dequeues per 1,000 cycles | at least 990 | 1,000 | signoff bench, routing-13 |
| Longest interval between dequeues of one backlogged queue | 6 cycles | 5 | signoff bench, routing-13 |
| Grant to next head back from link memory | 6 cycles | 4 (by the pipeline, edges 1 to 5) | doc/plan.rst, bench single_queue |
| March C- on all 32 macros | 20,000 cycles | 1,293, on the RTL bench and on the routed netlists with SDF delays at SS, pass and fault runs | signoff bench, scripts/bist/bist_sim.sh, routing-13 |
| RTL line and branch coverage | 90% | tm_qsched 99.4% and 99.6%; tm_bufmgr 97.9% and 98.5%; tm_slice 99.2% and 98.9% | signoff coverage, routing-13 |
| Mutants caught, general and control | 85% and 70% | tm_qsched 93.3% and 100%; tm_bufmgr 90% and 95%; tm_slice 100% and 100% | signoff mutants, routing-13 |
| No control output unknown after reset (four-state) | none | none; 2,144 flop bits unknown at reset release, all read-data and observation flops | scripts/xsim/xsim.sh, routing-13 |
| Setup at SS, all modes, extracted parasitics | 0 | tm_qsched +10.0 ps; tm_bufmgr +10.1 ps; tm_slice +20.6 ps | signoff slack, routing-13 |
| Hold at SS and FF, all modes | 0 | tm_qsched +10.5 ps; tm_bufmgr +14.6 ps; tm_slice +28.5 ps | signoff slack, routing-13 |
| Static IR drop | partitions 1%, top 2% | tm_qsched 0.49%; tm_bufmgr 0.47%; tm_slice 0.92% | signoff ir, routing-13 |
| Partition drop plus top drop, each rail | 3% | 1.38% worst (tm_qsched VSS and the top) | scripts/flow/check_targets.sh, routing-13 |
| Power at TT | (none) | tm_qsched 20.84 mW and tm_bufmgr 136.33 mW with the register files at Liberty power; tm_slice 106.06 mW with them at the specification's estimates | signoff power, routing-13 |
| DRC, LVS, routing, equivalence, crossings | no violation | pass at every level | signoff, routing-13 |
| Port registers within 5% of the mean clock arrival | 53 ps | tm_qsched 19.8 ps; tm_bufmgr 41.9 ps; tm_slice 14.5 ps | signoff clocks, routing-13 |
| Clock slew at TT | 60 ps | tm_qsched 25.1 ps; tm_bufmgr 25.8 ps; tm_slice 30.1 ps | signoff clocks, routing-13 |
| Gated clock trees against the free tree, routed against the estimate | the level's hold margin before routing, 15 ps in tm_qsched and 25 ps in tm_bufmgr | tm_qsched -3.8 ps; tm_bufmgr +11.5 ps at SS (+11.1 ps at FF) | scripts/flow/tree_shift.sh, routing-13 |
| Partition clock tree | 350 ps insertion, 60 ps skew (plan) | tm_qsched 250.6 and 36.9 ps; tm_bufmgr 325.1 and 49.5 ps at SS | scripts/flow/clock_report.sh, routing-13 |
| Spread of clock arrivals, flat | 100 ps (plan) | 73.1 ps at SS, 75.9 ps at FF | scripts/flow/clock_report.sh, routing-13 |
| Slew | 320 ps | tm_qsched 284.3 ps; tm_bufmgr 299.7 ps; tm_slice 189.1 ps | signoff electrical, routing-13 |
| SLVT share of cells | at most 28% | 7.7% of the whole slice | scripts/flow/check_targets.sh, routing-13 |
| Scan chains | at most 400 flops | 16 a scheduler, 12 in the buffer manager, 8 at the top, longest 316; flushed intact at every level | scripts/scan/scan_sim.sh, routing-13 |
| Macro outputs bypassed in capture | read-data registers hold | every read-data register of every level holds, every observation flop matches | scripts/scan/scan_sim.sh, routing-13 |
| Flat timing across the levels with extracted parasitics | 0 | setup +1.6 ps at SS (func and mbist, the grant path into `u_qsched0`), hold +10.5 ps at FF, all four modes; the cross-partition paths +12.0 ps at worst (the candidate path from `u_qsched0`) | scripts/flow/flat_timing.sh, routing-13 |
| Cells, tm_qsched (ceiling) | 48,000 | 27,541 logic cells after routing | signoff size, routing-13 |
| Cells, tm_bufmgr (ceiling) | 36,000 | 19,076 | signoff size, routing-13 |
| Cells, tm_slice own logic (ceiling) | 22,000 | 6,253 | signoff size, routing-13 |
| Outline near 2:1, at most 80,000 um2 | 1.9 to 2.1 | 400.0 x 196.0 um, 78,408 um2, 2.04:1 | check_floorplan and signoff goals, routing-13 |

The figures come from run routing-13, built from commit 8a4a0bc. The commits after it change records, documents and comments only. signoff/pending is empty. runs/ has the table of runs and a record of each run that decided something.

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
