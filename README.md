# Grenfell-TM

Grenfell-TM is one egress traffic manager slice of a 12.8 Tb/s switch. It keeps 40 queues for each of four 100GbE ports over a shared buffer of 4,096 cells of 256 bytes, schedules them by finish tag with token-bucket shaping, deficits and egress credits, and takes one enqueue and one dequeue every cycle at 937.5 MHz in ASAP7. It is built in five hardened partitions (four queue schedulers and a buffer manager) under a top level, with 32 register-file macros, memory BIST and scan.

![Routed slice](doc/images/tm_slice_routed.png)

The picture is the routed slice of run routing-18, drawn by `make pictures` without the power grid: the four schedulers and the buffer manager in one row with their register files, the top's cells in the band along the south edge and the test strip along the north edge, and the top's wiring in grey. The routed partitions of the same run are in doc/images/.

## Status

- **Signed off in run routing-18**, `make signoff` from a clean clone of commit 392854f with an empty build folder, in one pass of 3 h 41 min (runs/routing-18.rst). SIGNOFF PASS at tm_qsched, tm_bufmgr and tm_slice, also under `signoff run --release` at every level, and every own check of `make signoff` passes (floorplan and scan targets, scan shift and capture, four-state, flat timing in four modes, clock trees and their shifts, drop budget and SLVT share, hand-off, BIST on the routed netlists, views against flat timing). signoff/pending is empty. The sign-off is an estimate, because both register-file models of the platform are characterised at the typical corner only (tt, 0.7 V, 25 C), and the constraints derate their delays by 1.10 late and 0.90 early (plan, Timing targets). The rows marked (estimate) rest on the same model. The table below comes from that run, whose netlists and parasitics are identical to those of run routing-17.
- **RTL**: the scheduler mends of commit d935413 changed the frozen RTL, as listed in the plan (RTL freeze). Finish tags are 18 bits with a lagging flag, a queue that becomes backlogged keeps its own finish tag, and the top reserves the cells still to come of open packets for admission. Each mend has a bench run that fails on the earlier RTL (fair_share, locked_drain).
- **Releases**: release 1.1 is commit 392854f (run routing-18), signed off, with the hand-off manifest in runs/release-1.1-manifest.rst. Release 1.0 is commit fe1c333 (run routing-6), which went out with the slice not signed off.
- **Open and known weaknesses**: the scheduler's mutant draw leaves survivors 9 and 27, which were judged unobservable at the ports by reading the RTL, not by proof (runs/mutants-2.rst). The slice's draw leaves survivor 108, a queue's first cell after reset about 7 cycles late, inside the bench's 30-cycle bound (same record), and the buffer manager's leaves survivor 109, a counter's saturation that a bench cannot reach (runs/mutants-1.rst). After a free-list slot is discarded for an uncorrectable error, FREE_COUNT still counts its pointer, and admission's reservation can fall short by that many (interface specification, Admission). The reservation is right only while every packet has exactly the cells that its first cell announces (integration notes, Enqueue). The admission run catches a decision that reads FREE_COUNT about 10 cycles outside the specification's window of 8 cycles, but not a count 8 cycles older than the design's, which lies only a few cycles outside it (runs/admission-1.rst). The scheduler starts at 51.3% utilization against the 54% that sized its outline, because the mends made it smaller and the outline was kept. The partitions' views agree with flat timing within 10 ps at every output and, for setup at SS, at 713 of 729 inputs; the other 16 (the buffer manager's `link_read_*` and the schedulers' `bist_mode`) read 36 to 247 ps pessimistic, because the flow's constraints leave `test_mode` free there (runs/views-3.rst). A timer that keeps only the early arc of an output would read its setup optimistic (integration notes).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Enqueues per 1,000 cycles, single-cell packets on several queues of every port | at least 990 | 1,000 | signoff bench, routing-18 |
| Dequeues per 1,000 cycles, single-cell packets on several queues of every port | at least 990 | 1,000 | signoff bench, routing-18 |
| Longest interval between dequeues of one backlogged queue | 6 cycles | 5 | signoff bench, routing-18 |
| Grants of one port | at most one in 3 cycles | 3 cycles apart at least, every port | signoff bench (workload), routing-18 |
| Grant to next head back from link memory | 6 cycles | 4 (by the pipeline, edges 1 to 5) | doc/plan.rst, bench single_queue |
| March C- on all 32 macros | 20,000 cycles | 1,293, on the RTL bench and on the routed netlists with SDF delays at SS (estimate), pass and fault runs | signoff bench, scripts/bist/bist_sim.sh, routing-18 |
| RTL line and branch coverage | 90% | tm_qsched 99.4% and 99.6%; tm_bufmgr 97.9% and 98.5%; tm_slice 99.3% and 98.9% | signoff coverage, routing-18 |
| Mutants caught, general and control | 85% and 70% | tm_qsched 93.3% and 100%; tm_bufmgr 100% and 95%; tm_slice 100% and 95% | signoff mutants, routing-18 (runs/mutants-2.rst) |
| No control output unknown after reset (four-state) | none | none; 2,144 flop bits unknown at reset release, all read-data and observation flops | scripts/xsim/xsim.sh, routing-18 |
| Setup at SS, all modes, extracted parasitics | 0 | tm_qsched +13.6 ps; tm_bufmgr +17.6 ps; tm_slice +39.0 ps (estimate) | signoff slack, routing-18 |
| Hold at SS and FF, all modes | 0 | tm_qsched +11.4 ps; tm_bufmgr +12.9 ps; tm_slice +27.5 ps (estimate) | signoff slack, routing-18 |
| Static IR drop | partitions 1%, top 2% | tm_qsched 0.49%; tm_bufmgr 0.57%; tm_slice 0.92% | signoff ir, routing-18 |
| Partition drop plus top drop, each rail | 3% | 1.49% worst (tm_bufmgr VSS and the top) | scripts/flow/check_targets.sh, routing-18 |
| Power at TT | (none) | tm_qsched 20.87 mW and tm_bufmgr 136.37 mW with the register files at Liberty power; tm_slice 106.83 mW with them at the specification's estimates | signoff power, routing-18 |
| DRC, LVS, routing, equivalence, crossings | no violation | pass at every level | signoff, routing-18 |
| Port registers within 5% of the mean clock arrival | 53 ps | tm_qsched 11.9 ps; tm_bufmgr 19.0 ps; tm_slice 34.8 ps | signoff clocks, routing-18 |
| Clock slew at TT | 60 ps | tm_qsched 25.3 ps; tm_bufmgr 20.7 ps; tm_slice 28.5 ps | signoff clocks, routing-18 |
| Gated clock trees against the free tree, routed against the estimate | the level's hold margin before routing, 15 ps in tm_qsched and 25 ps in tm_bufmgr | tm_qsched -2.4 ps; tm_bufmgr +4.0 ps at SS (+2.9 ps at FF) | scripts/flow/tree_shift.sh, routing-18 |
| Partition clock tree | 350 ps insertion, 60 ps skew (plan) | tm_qsched 252.3 and 37.6 ps; tm_bufmgr 312.2 and 40.6 ps at SS | scripts/flow/clock_report.sh, routing-18 |
| Spread of clock arrivals, flat | 100 ps (plan) | 92.4 ps at SS, 73.9 ps at FF | scripts/flow/clock_report.sh, routing-18 |
| Slew | 320 ps | tm_qsched 285.6 ps; tm_bufmgr 303.0 ps; tm_slice 96.3 ps at partition pins (their limit 100 ps) | signoff electrical, routing-18 |
| SLVT share of cells | at most 28% | 2.9% of the whole slice | scripts/flow/check_targets.sh, routing-18 |
| Scan chains | at most 400 flops | 16 a scheduler, 12 in the buffer manager, 8 at the top (84 chains), longest 316; flushed intact at every level | scripts/scan/scan_sim.sh, routing-18 |
| Macro outputs bypassed in capture | read-data registers hold | every read-data register of every level holds, every observation flop matches | scripts/scan/scan_sim.sh, routing-18 |
| Flat timing across the levels with extracted parasitics | 0 | setup +13.6 ps at SS (inside tm_qsched), hold +11.4 ps at FF, all four modes; the cross-partition paths +43.1 ps at worst, on the head path into `u_qsched0` (estimate) | scripts/flow/flat_timing.sh, routing-18 |
| Cells, tm_qsched (ceiling) | 48,000 | 26,351 logic cells after routing | signoff size, routing-18 |
| Cells, tm_bufmgr (ceiling) | 36,000 | 19,076 | signoff size, routing-18 |
| Cells, tm_slice own logic (ceiling) | 22,000 | 6,525 | signoff size, routing-18 |
| Outline near 2:1, at most 80,000 um2 | 1.9 to 2.1 | 400.0 x 196.0 um, 78,408 um2, 2.04:1 | check_floorplan and signoff goals, routing-18 |

Every figure comes from run routing-18, built from commit 392854f (runs/routing-18.rst). Commit 6394fc0 later added two admission cases to the bench (runs/admission-1.rst). A clean-clone run of CI's checks at that commit gave the same bench figures and the same coverage and mutant figures for tm_slice; the partitions' coverage and mutant draws were not run again with it. A port that sends a packet of several cells gets one cell in five cycles, as the interface specification states (Scheduling), so the throughput rows hold for single-cell packets. The hand-off of that run (34 views, pin order matching doc/integration.rst) is described in doc/integration.rst, and runs/ has the table of runs and a record of each run that decided something.

## Using it

You need the tools of this machine: `signoff` (the project's sign-off command), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout. `make model` also needs `rumur` (Debian package `rumur`).

| Command | What it does |
|---|---|
| `make test` | the checks of every landing: sign-off of RTL and bench (lock, design, bench, coverage, mutants), tm_qsched through global placement, early sign-off of every level, the floorplan and scan check, the view assembly on its failing cases |
| `make bench` | the top-level testbench in Verilator, twelve runs |
| `make model` | the Murphi models of the queue protocol |
| `make flow-all` | every level through placement, the top on the routed partitions' views, and the cross-partition paths on the placed netlists |
| `make flow-final` | every level through the clock tree, routing, the timing ECO and GDS, with the partitions' hand-off views |
| `make signoff` | `make flow-final`, then `signoff run` on every level and the project's own checks (hours; outside CI) |
| `make qsched-gpl` | tm_qsched through global placement |
| `make early` | `signoff --early` on every level |
| `make handoff` | GDS, LEF, Liberty at three corners, netlist, SPEF and the SDC of each mode for every level, with a manifest, in build/handoff |
| `make bist-gatesim` | memory BIST on the routed netlists of all levels at 1.0667 ns, a pass run and a fault run |
| `make pictures` | layout pictures of the routed levels, in build/pictures |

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
