# Grenfell-TM

Grenfell-TM is one egress traffic manager slice of a 12.8 Tb/s switch. It keeps 40 queues for each of four 100GbE ports over a shared buffer of 4,096 cells of 256 bytes, schedules them by finish tag with token-bucket shaping, deficits and egress credits, and takes one enqueue and one dequeue every cycle at 937.5 MHz in ASAP7. It is built in five hardened partitions (four queue schedulers and a buffer manager) under a top level, with 32 register-file macros, memory BIST and scan.

![Routed slice](doc/images/tm_slice_routed.png)

The picture is the routed top level of run routing-11, with its five partitions drawn as their abstracts: four schedulers and the buffer manager in one row, the band of top logic along the south edge and the test strip along the north edge, under the M7 to M9 power straps. The routed partitions of the same run are in doc/images/.

## Status

**The slice is not signed off.** In the latest run `signoff run` passes at both partitions and fails at the top on its clock slew alone, and one of the project's own checks, the buffer manager's clock tree shift, fails.

The latest run is routing-11 (runs/routing-11.rst): `make signoff` from a clean clone of commit 2509631, in one start, 3 hours 10 minutes. Every level went to GDS, through `signoff run` (every check, all four modes) and through the project's own checks. Every figure in the table below comes from that run. Its verdicts:

- tm_qsched: **SIGNOFF PASS**, 27 checks passed: setup +10.0 ps, hold +10.5 ps, port skew 19.8 ps.
- tm_bufmgr: **SIGNOFF PASS**, 27 checks passed: setup +11.7 ps, hold +10.0 ps, port skew 39.9 ps.
- tm_slice: **SIGNOFF FAIL** on clocks, 28 checks passed: setup +30.6 ps, hold +22.1 ps, port skew 16.4 ps; the clock slew at TT is 76.6 ps against 60 ps at three registers.

What routing-11 closed:

- The clock report passes: the flat spread of clock arrivals is 72.9 ps at SS and 76.0 ps at FF against the plan's 100 ps (126.3 and 105.5 ps in routing-10), and tm_bufmgr's skew is 48.6 ps at SS (71.3 ps in routing-10). The top lines up the middle of every branch's range of register clock arrivals, with each partition's range measured on its routed registers and the channel registers as a branch of their own, and the buffer manager delays its early clock gates and leaf buffers after its tree (runs/clock-balance-1.rst).
- Flat timing still passes in all four modes: setup +8.5 ps at SS, hold +10.5 ps at FF, the cross-partition paths +41.2 ps at worst.

What is open (signoff/pending):

- Top clock slew: the tree builder hung three enqueue front-end registers on a leaf buffer 79 um away, whose far end sees 76.6 ps at TT. Commit cf9c31e moves every register farther than 30 um from its leaf buffer to the nearest leaf of its tree. It was tried on a copy of the top's tree stage only.
- Tree shift: the buffer manager's gated trees land up to 17.5 ps later against its free tree than the tree estimate gave. Commit b2444a7 holds the shift to the hold margin of the repairs made on the estimate, which must cover it (15 ps until then, against the routed hold ECO's 10 ps before), and repairs the buffer manager with 25 ps. On a routed copy its shift was +11.5 ps, its skew 49.5 ps and the flow's hold after the ECOs +14.2 ps at FF. No sign-off ran on the copy.

Run routing-12 builds both commits and has not finished, so none of its figures are here.

**Release 1.0** is still commit fe1c333, built by run routing-6 (runs/routing-6.rst, runs/release-1.0-manifest.rst). It goes out with the slice not signed off.

The RTL is frozen at commit b7831d6 (doc/plan.rst, RTL freeze). One change has followed it, with its reason listed there: the top's one-drop-a-cycle assertion waits for the first reset, a simulation-only change.

`make handoff` wrote the 34 views of every level with a manifest in routing-11 (build/handoff), and the pin-order file matches the table in doc/integration.rst (Pins). Loaded in a fresh OpenROAD session, the slice's abstract and Liberty time `enq_data[0]` to its register with setup 524.4 ps and hold -49.3 ps at slow (458.6 and -63.5 ps at fast), with the chip's clock taken at the slice's clock pin with no latency and the pin's minimum input delay at 0 ps. That check judges that the model times the pin, not the slack. Sign-off's port hold, which counts from the mean clock arrival at the top's registers, passes. In routing-8 the hold was +113.7 ps at slow, with the top's registers clocked 52 ps earlier.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Enqueues per 1,000 cycles, all ports backlogged | at least 990 | 1,000 | signoff bench, routing-11 |
| Dequeues per 1,000 cycles | at least 990 | 1,000 | signoff bench, routing-11 |
| Longest interval between dequeues of one backlogged queue | 6 cycles | 5 | signoff bench, routing-11 |
| Grant to next head back from link memory | 6 cycles | 4 (by the pipeline, edges 1 to 5) | doc/plan.rst, bench single_queue |
| March C- on all 32 macros | 20,000 cycles | 1,293, on the RTL bench and on the routed netlists with SDF delays at SS, pass and fault runs | signoff bench, scripts/bist/bist_sim.sh, routing-11 |
| RTL line and branch coverage | 90% | tm_qsched 99.4% and 99.6%; tm_bufmgr 97.9% and 98.5%; tm_slice 99.2% and 98.9% | signoff coverage, routing-11 |
| Mutants caught, general and control | 85% and 70% | tm_qsched 93.3% and 100%; tm_bufmgr 90% and 95%; tm_slice 100% and 100% | signoff mutants, routing-11 |
| No control output unknown after reset (four-state) | none | none; 2,144 flop bits unknown at reset release, all read-data and observation flops | scripts/xsim/xsim.sh, routing-11 |
| Setup at SS, all modes, extracted parasitics | 0 | tm_qsched +10.0 ps; tm_bufmgr +11.7 ps; tm_slice +30.6 ps | signoff slack, routing-11 |
| Hold at SS and FF, all modes | 0 | tm_qsched +10.5 ps; tm_bufmgr +10.0 ps; tm_slice +22.1 ps | signoff slack, routing-11 |
| Static IR drop | partitions 1%, top 2% | tm_qsched 0.49%; tm_bufmgr 0.47%; tm_slice 0.92% | signoff ir, routing-11 |
| Partition drop plus top drop, each rail | 3% | 1.38% worst (tm_qsched VSS and the top) | scripts/flow/check_targets.sh, routing-11 |
| Power at TT | (none) | tm_qsched 20.84 mW and tm_bufmgr 136.28 mW with the register files at Liberty power; tm_slice 106.11 mW with them at the specification's estimates | signoff power, routing-11 |
| DRC, LVS, routing, equivalence, crossings | no violation | pass at every level | signoff, routing-11 |
| Port registers within 5% of the mean clock arrival | 53 ps | tm_qsched 19.8 ps; tm_bufmgr 39.9 ps; tm_slice 16.4 ps | signoff clocks, routing-11 |
| Clock slew at TT | 60 ps | tm_qsched 25.1 ps; tm_bufmgr 26.6 ps; **tm_slice 76.6 ps, 3 of 1,361 pins over** | signoff clocks, routing-11 |
| Gated clock trees against the free tree, routed against the estimate | the level's hold margin before routing, 15 ps in this run | tm_qsched -3.8 ps; **tm_bufmgr +17.5 ps at SS** (+15.3 ps at FF) | scripts/flow/tree_shift.sh, routing-11, whose own check still held it to 10 ps |
| Partition clock tree | 350 ps insertion, 60 ps skew (plan) | tm_qsched 250.6 and 36.9 ps; tm_bufmgr 323.0 and 48.6 ps at SS | scripts/flow/clock_report.sh, routing-11 |
| Spread of clock arrivals, flat | 100 ps (plan) | 72.9 ps at SS, 76.0 ps at FF | scripts/flow/clock_report.sh, routing-11 |
| Slew | 320 ps | tm_qsched 284.3 ps; tm_bufmgr 300.4 ps; tm_slice 190.3 ps | signoff electrical, routing-11 |
| SLVT share of cells | at most 28% | 7.9% of the whole slice | scripts/flow/check_targets.sh, routing-11 |
| Scan chains | at most 400 flops | 16 a scheduler, 12 in the buffer manager, 8 at the top, longest 316; flushed intact at every level | scripts/scan/scan_sim.sh, routing-11 |
| Macro outputs bypassed in capture | read-data registers hold | every read-data register of every level holds, every observation flop matches | scripts/scan/scan_sim.sh, routing-11 |
| Flat timing across the levels with extracted parasitics | 0 | setup +8.5 ps at SS (func), hold +10.5 ps at FF, all four modes; the cross-partition paths +41.2 ps at worst (the candidate path from `u_qsched1`) | scripts/flow/flat_timing.sh, routing-11 |
| Cells, tm_qsched (ceiling) | 48,000 | 27,541 logic cells after routing | signoff size, routing-11 |
| Cells, tm_bufmgr (ceiling) | 36,000 | 19,076 | signoff size, routing-11 |
| Cells, tm_slice own logic (ceiling) | 22,000 | 6,253 | signoff size, routing-11 |
| Outline near 2:1, at most 80,000 um2 | 1.9 to 2.1 | 400.0 x 196.0 um, 78,408 um2, 2.04:1 | check_floorplan and signoff goals, routing-11 |

The figures come from run routing-11 at commit 2509631. The commits after it change records and documents, the buffer manager's hold margin before routing with the tree shift check's limit (b2444a7), and the top's clock leaves (cf9c31e), which no finished run has built yet. Open items with their figures are listed in signoff/pending. runs/ has the table of runs and a record of each run that decided something.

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
