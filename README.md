# Grenfell-TM

Grenfell-TM is one egress traffic manager slice of a 12.8 Tb/s switch. It keeps 40 queues for each of four 100GbE ports over a shared buffer of 4,096 cells of 256 bytes, schedules them by finish tag with token-bucket shaping, deficits and egress credits, and takes one enqueue and one dequeue every cycle at 937.5 MHz in ASAP7. It is built in five hardened partitions (four queue schedulers and a buffer manager) under a top level, with 32 register-file macros, memory BIST and scan.

![Routed slice](doc/images/tm_slice_routed.png)

The picture is the routed top level of run routing-10, with its five partitions drawn as their abstracts: four schedulers and the buffer manager in one row, the band of top logic along the south edge and the test strip along the north edge, under the M7 to M9 power straps. The routed partitions of the same run are in doc/images/.

## Status

**`signoff run` passes at every level, but the slice is not signed off**, because two of the project's own checks still fail on the same run: the clock report and the buffer manager's clock tree shift.

The latest run is routing-10 (runs/routing-10.rst): `make signoff` from a clean clone of commit be14443, in one start, 3 hours 10 minutes. Every level went to GDS, through `signoff run` (every check, all four modes) and through the project's own checks. Every figure in the table below comes from that run. Its verdicts:

- tm_qsched: **SIGNOFF PASS**, 27 checks passed: setup +10.0 ps, hold +10.5 ps, port skew 19.8 ps.
- tm_bufmgr: **SIGNOFF PASS**, 27 checks passed: setup +13.1 ps, hold +10.6 ps, port skew 46.4 ps.
- tm_slice: **SIGNOFF PASS**, 29 checks passed, levels included: setup +21.5 ps, hold +21.0 ps, port skew 27.7 ps.

What routing-10 closed:

- Flat timing now passes in all four modes: setup +10.0 ps at SS (-9.0 ps in routing-9, -13.9 ps in routing-8), hold +6.4 ps at FF, and every cross-partition path of every scheduler copy (+14.2 ps at worst). The tree builder had centred the partitions' tree on a region reaching up the channel beside the buffer manager, and the branch to the eastern schedulers went round `u_qsched2`, 65 ps of routed wire that the placement estimate read as 9 ps. The channel registers' clock buffer now stands in the band (runs/clock-balance-1.rst), and the repair at global routing no longer puts hold buffers on the grant paths.
- Since routing-9 the timing ECO keeps the clock tree's cells out of its SLVT swaps (commit afd275f), which took the buffer manager's tree shift from +33.0 ps to +13.9 ps.

What is open (signoff/pending):

- Clock report: the flat spread of clock arrivals is 126.3 ps at SS and 105.5 ps at FF against the plan's 100 ps (151.4 ps in routing-9), from the top's earliest register to the buffer manager's latest. tm_bufmgr skew is 71.3 ps at SS against 60 ps.
- Tree shift: the buffer manager's gated trees land up to 13.9 ps later against its free tree than the tree estimate gave (3 of 48 trees), against the hold ECO's 10 ps margin.

Since routing-10, commits ec088b2 and 0b24e63 balance on measures that routing-10 showed to be wrong. The top now lines up the middle of every branch's range of register clock arrivals (each partition taken from its own routed registers rather than from its timing view, and the channel registers as a branch of their own), and the buffer manager delays its early clock gates and leaf buffers after its tree. On copies of routing-10's levels (runs/clock-balance-1.rst) the routed buffer manager with its gate balance has 48.6 ps of skew at SS and 45.0 ps at FF, with its tree shift up to +17.5 ps (8 of 48 trees). With both balances and the channel registers as a branch, the top rebuilt on those partitions passes every line of the clock report: flat spread 95.2 ps at SS and 87.6 ps at FF, flat func setup +8.8 ps and hold +10.2 ps at FF. No full run of these commits has been made, so their figures are not in the table.

**Release 1.0** is still commit fe1c333, built by run routing-6 (runs/routing-6.rst, runs/release-1.0-manifest.rst). It goes out with the slice not signed off.

The RTL is frozen at commit b7831d6 (doc/plan.rst, RTL freeze). One change has followed it, with its reason listed there: the top's one-drop-a-cycle assertion waits for the first reset, a simulation-only change.

`make handoff` wrote the 34 views of every level with a manifest in routing-10 (build/handoff), and the pin-order file matches the table in doc/integration.rst (Pins). Loaded in a fresh OpenROAD session, the slice's abstract and Liberty time `enq_data[0]` to its register with setup 283.4 ps and hold -3.7 ps at slow (458.7 and -42.2 ps at fast), with the chip's clock taken at the slice's clock pin with no latency and the pin's minimum input delay at 0 ps. That check judges that the model times the pin, not the slack. Sign-off's port hold, which counts from the mean clock arrival at the top's registers, passes. In routing-8 the hold was +113.7 ps at slow, with the top's registers clocked 52 ps earlier.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Enqueues per 1,000 cycles, all ports backlogged | at least 990 | 1,000 | signoff bench, routing-10 |
| Dequeues per 1,000 cycles | at least 990 | 1,000 | signoff bench, routing-10 |
| Longest interval between dequeues of one backlogged queue | 6 cycles | 5 | signoff bench, routing-10 |
| Grant to next head back from link memory | 6 cycles | 4 (by the pipeline, edges 1 to 5) | doc/plan.rst, bench single_queue |
| March C- on all 32 macros | 20,000 cycles | 1,293, on the RTL bench and on the routed netlists with SDF delays at SS, pass and fault runs | signoff bench, scripts/bist/bist_sim.sh, routing-10 |
| RTL line and branch coverage | 90% | tm_qsched 99.4% and 99.6%; tm_bufmgr 97.9% and 98.5%; tm_slice 99.2% and 98.9% | signoff coverage, routing-10 |
| Mutants caught, general and control | 85% and 70% | tm_qsched 93.3% and 100%; tm_bufmgr 90% and 95%; tm_slice 100% and 100% | signoff mutants, routing-10 |
| No control output unknown after reset (four-state) | none | none; 2,144 flop bits unknown at reset release, all read-data and observation flops | scripts/xsim/xsim.sh, routing-10 |
| Setup at SS, all modes, extracted parasitics | 0 | tm_qsched +10.0 ps; tm_bufmgr +13.1 ps; tm_slice +21.5 ps | signoff slack, routing-10 |
| Hold at SS and FF, all modes | 0 | tm_qsched +10.5 ps; tm_bufmgr +10.6 ps; tm_slice +21.0 ps | signoff slack, routing-10 |
| Static IR drop | partitions 1%, top 2% | tm_qsched 0.49%; tm_bufmgr 0.47%; tm_slice 0.90% | signoff ir, routing-10 |
| Partition drop plus top drop, each rail | 3% | 1.37% worst (tm_qsched VSS and the top) | scripts/flow/check_targets.sh, routing-10 |
| Power at TT | (none) | tm_qsched 20.84 mW and tm_bufmgr 135.69 mW with the register files at Liberty power; tm_slice 105.46 mW with them at the specification's estimates | signoff power, routing-10 |
| DRC, LVS, routing, equivalence, crossings | no violation | pass at every level | signoff, routing-10 |
| Port registers within 5% of the mean clock arrival | 53 ps | tm_qsched 19.8 ps; tm_bufmgr 46.4 ps; tm_slice 27.7 ps | signoff clocks, routing-10 |
| Clock slew at TT | 60 ps | tm_qsched 25.1 ps; tm_bufmgr 26.3 ps; tm_slice 41.1 ps | signoff clocks, routing-10 |
| Gated clock trees against the free tree, routed against the estimate | 10 ps (the hold ECO's margin) | tm_qsched -3.8 ps; tm_bufmgr +13.9 ps at SS (+12.3 ps at FF) | scripts/flow/tree_shift.sh, routing-10 |
| Partition clock tree | 350 ps insertion, 60 ps skew (plan) | tm_qsched 250.6 and 36.9 ps; tm_bufmgr 331.0 and 71.3 ps at SS | scripts/flow/clock_report.sh, routing-10 |
| Spread of clock arrivals, flat | 100 ps (plan) | 126.3 ps at SS, 105.5 ps at FF | scripts/flow/clock_report.sh, routing-10 |
| Slew | 320 ps | tm_qsched 284.3 ps; tm_bufmgr 296.3 ps; tm_slice 188.7 ps | signoff electrical, routing-10 |
| SLVT share of cells | at most 28% | 7.8% of the whole slice | scripts/flow/check_targets.sh, routing-10 |
| Scan chains | at most 400 flops | 16 a scheduler, 12 in the buffer manager, 8 at the top, longest 316; flushed intact at every level | scripts/scan/scan_sim.sh, routing-10 |
| Macro outputs bypassed in capture | read-data registers hold | every read-data register of every level holds, every observation flop matches | scripts/scan/scan_sim.sh, routing-10 |
| Flat timing across the levels with extracted parasitics | 0 | setup +10.0 ps at SS (func), hold +6.4 ps at FF, all four modes; the cross-partition paths +14.2 ps at worst (the candidate path from `u_qsched0`) | scripts/flow/flat_timing.sh, routing-10 |
| Cells, tm_qsched (ceiling) | 48,000 | 27,541 logic cells after routing | signoff size, routing-10 |
| Cells, tm_bufmgr (ceiling) | 36,000 | 19,076 | signoff size, routing-10 |
| Cells, tm_slice own logic (ceiling) | 22,000 | 6,253 | signoff size, routing-10 |
| Outline near 2:1, at most 80,000 um2 | 1.9 to 2.1 | 400.0 x 196.0 um, 78,408 um2, 2.04:1 | check_floorplan and signoff goals, routing-10 |

The figures come from run routing-10 at commit be14443. The commits after it change records and documents, and the clock balances of commits ec088b2, 0b24e63 and 3b2594c (the top's balance on measured insertion ranges with the channel registers as a branch, the buffer manager's gate balance), which no full run has built yet. Open items with their figures are listed in signoff/pending. runs/ has the table of runs and a record of each run that decided something.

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
