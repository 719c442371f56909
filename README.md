# Grenfell-TM

Grenfell-TM is one egress traffic manager slice of a 12.8 Tb/s switch. It keeps 40 queues for each of four 100GbE ports over a shared buffer of 4,096 cells of 256 bytes, schedules them by finish tag with token-bucket shaping, deficits and egress credits, and takes one enqueue and one dequeue every cycle at 937.5 MHz in ASAP7. It is built in five hardened partitions (four queue schedulers and a buffer manager) under a top level, with 32 register-file macros, memory BIST and scan.

![Routed slice](doc/images/tm_slice_routed.png)

The picture is the routed top level with its five partitions drawn as their abstracts: four schedulers and the buffer manager in one row, the band of top logic along the south edge and the test strip along the north edge, under the M7 to M9 power straps (run routing-3, see runs/). The routed partitions are in doc/images/.

## Status

**Not signed off.** `make signoff` has rebuilt every level from a clean checkout of commit 1e3fa99 to GDS and run `signoff run` (every check, all four modes) and the project's own checks on each (run routing-3, about two and a half hours). No level passes yet. Each miss is listed with its figure and cause in signoff/pending.

The RTL is frozen at commit b7831d6 (doc/plan.rst, RTL freeze). One change has followed it, with its reason listed there: the top's one-drop-a-cycle assertion waits for the first reset, a simulation-only change.

The figures below come from run routing-3 at commit 1e3fa99. Three changes came after it and are in no layout yet: the scan-port buffers are named without brackets (sign-off's and the flow's extractions lost their nets, so no level got a power, drop or parasitics figure), the scan simulation's model folds the observation bits that each memory wrapper's caller names, and the assertion above. The RTL and bench rows were repeated by `make test` in a clean clone of commit 1e3fa99 (26 minutes, 10 passed, 0 failed).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Enqueues per 1,000 cycles, all ports backlogged | at least 990 | 1,000 | signoff bench |
| Dequeues per 1,000 cycles | at least 990 | 1,000 | signoff bench |
| Longest interval between dequeues of one backlogged queue | 6 cycles | 5 | signoff bench |
| Grant to next head back from link memory | 6 cycles | 4 (by the pipeline, edges 1 to 5) | doc/plan.rst, bench single_queue |
| March C- on all 32 macros | 20,000 cycles | 1,293 | signoff bench |
| RTL line and branch coverage, all bench runs | 90% | 99.2% and 98.9% (slice), in CI | signoff coverage, routing-3 |
| Mutants caught, general and control | 85% and 70% | tm_qsched 93.3% and 100%; tm_bufmgr 90% and 95%; slice 100% and 100% | signoff mutants, routing-3 |
| No control output unknown after reset (four-state) | none | none; 2,144 flop bits unknown at reset release, all read-data and observation flops | scripts/xsim/xsim.sh, routing-3 |
| Setup at SS, all modes, extracted parasitics | 0 | tm_qsched +2.3 ps; tm_bufmgr -6.3 ps (5 endpoints, a BIST collar register to link-macro write data); tm_slice +4.0 ps | signoff slack, routing-3 |
| Hold at SS and FF, all modes | 0 | tm_qsched -31.8 ps; tm_bufmgr -49.2 ps (scan inputs of the first flops of chains); tm_slice +9.6 ps | signoff slack, routing-3 |
| Static IR drop | partitions 1%, top 2% | not measured (see Status); routing-2 gave 1.17%, 1.05% and 11.6% on the earlier top grid | signoff ir |
| DRC, LVS, routing, equivalence, crossings | no violation | pass at every level | signoff, routing-3 |
| Port registers within 5% of the mean clock arrival | 53 ps | tm_qsched 15.8 ps; tm_bufmgr 49.8 ps; tm_slice 63.9 ps (1 of 278 registers) | signoff clocks, routing-3 |
| Clock skew inside a partition | 60 ps (plan) | tm_qsched 34.9 ps; tm_bufmgr 84.3 ps | signoff clocks, routing-3 |
| Spread of clock arrivals, flat | 100 ps (plan) | 109.7 ps at FF, 133.9 ps at SS | scripts/flow/clock_report.sh, routing-3 |
| Slew | 320 ps | tm_qsched 5 pins at 321.5 ps; tm_bufmgr met; tm_slice 14 pins, worst 358 ps | signoff electrical, routing-3 |
| Partition drop plus top drop | 3% | not checked, no drop figure | scripts/flow/check_targets.sh, routing-3 |
| SLVT share of cells | at most 28% | 7.4% of the whole slice (tm_qsched 9.0%, tm_bufmgr 0.9%, top 0.7%) | scripts/flow/check_targets.sh, routing-3 |
| Scan chains | at most 400 flops | 16 a scheduler (longest 238), 12 in the buffer manager (260), 8 at the top (171); flushed intact at every level | scripts/scan/scan_sim.sh on the routing-3 netlists |
| Macro outputs bypassed in capture | read-data registers hold | every read-data register of every level holds, every observation flop matches | scripts/scan/scan_sim.sh on the routing-3 netlists |
| Flat timing across the levels with extracted parasitics | 0 | setup -70.4 ps (func, SS, a top scan input into a scheduler), hold -11.1 ps (FF); candidate to grant -21.2 ps from u_qsched0 | scripts/flow/flat_timing.sh, routing-3 |
| Cells, tm_qsched (ceiling) | 48,000 | 27,541 logic cells after routing | signoff size, routing-3 |
| Cells, tm_bufmgr (ceiling) | 36,000 | 16,293 | signoff size, routing-3 |
| Cells, tm_slice own logic (ceiling) | 22,000 | 6,253 | signoff size, routing-3 |
| Outline near 2:1 | near 2:1 | 433.7 x 185.2 um (80,335 um2), 2.34:1 | routing-3 |

The top grid above M6 was redesigned for the buffer manager's power density: M7 pairs every 2.7 um, two 1.8 um M8 straps a rail every 20 um and three 1.8 um M9 straps a rail under each bump column. On the routing-2 floorplan, OpenROAD's drop analysis gave 4.1% (estimate) with the partitions' own power (the register files at 6.8 mW each by the platform's Liberty) and 1.1% with the register files at the specification's estimates, which the top's sign-off now takes (signoff/tm_slice.power.toml). Sign-off has not measured it yet.

The main open work is hold on the scan inputs of the partitions, which detailed routing worsened by up to 47 ps after the flow had met it, and which a hold ECO on the routed database must mend (runs/routing-3.rst), the flat timing of the top's scan inputs and the candidate path, and the drop figures that the next layout will give.

Open items with their figures are listed in signoff/pending. runs/ has the table of runs and a record of each run that decided something.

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
