# Grenfell-TM

Grenfell-TM is one egress traffic manager slice of a 12.8 Tb/s switch. It keeps 40 queues for each of four 100GbE ports over a shared buffer of 4,096 cells of 256 bytes, schedules them by finish tag with token-bucket shaping, deficits and egress credits, and takes one enqueue and one dequeue every cycle at 937.5 MHz in ASAP7. It is built in five hardened partitions (four queue schedulers and a buffer manager) under a top level, with 32 register-file macros, memory BIST and scan.

![Placed slice](doc/images/tm_slice_placed.png)

The picture is the placed top level with its five partitions (run placement-2, see runs/).

## Status

**Not signed off.** The design is placed at every level at full size; clock trees, routing, GDS and the full `signoff` runs have not been made yet. The RTL, the testbench and the queue-protocol models pass.

Figures below come from commit a681d5c. The RTL, bench and tm_qsched rows were repeated by `make test` on a clean clone of that commit (16 minutes, 10 passed, 0 failed); the other placed figures are from run placement-2 on the same RTL. Two mutants survive in the draw (a lost reset of the tag order in u_qsched3 and one queue's tag update), within the bars.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Enqueues per 1,000 cycles, all ports backlogged | at least 990 | 1,000 | signoff bench (func-1) |
| Dequeues per 1,000 cycles | at least 990 | 1,000 | signoff bench (func-1) |
| Longest interval between dequeues of one backlogged queue | 6 cycles | 5 | signoff bench (func-1) |
| Grant to next head back from link memory | 6 cycles | 4 (by the pipeline, edges 1 to 5) | doc/plan.rst, bench single_queue |
| March C- on all 32 macros | 20,000 cycles | 1,293 | signoff bench (func-1) |
| RTL line and branch coverage | 90% | 99.2% and 98.9% | signoff coverage (func-1) |
| Mutants caught, general and control | 85% and 70% | 96.7% and 95.0% | signoff mutants (func-1) |
| Queue-protocol models (Murphi) | no violation | pass, 2.35 M and 0.24 M states | make model |
| Placed setup WNS at SS, tm_qsched | -53 ps (5% of the period) | -3.9 ps | placement-2 |
| Placed setup WNS at SS, tm_bufmgr | -53 ps | -0.7 ps | placement-2 |
| Placed setup WNS at SS, tm_slice on the partition views | -53 ps | -35.6 ps, on a scan output timed in func mode; functional paths meet | placement-2 |
| Cross-partition single-cycle paths, flat on the placed netlists | -53 ps before the clock tree | candidate to grant -4.2 ps, grant to macro address +283.9 ps, return to head flops +132.1 ps | placement-2, make cross-paths |
| SLVT share of cells | at most 28% | 3.7% (4.4% in each scheduler, 0.1% buffer manager, 0% top) | placement-2 |
| Scan chains | at most 400 flops | 16 a scheduler, 12 buffer manager, 8 top, at most 238 flops | placement-2 |
| Cells, tm_qsched (ceiling) | 48,000 | 32,391 at 40 queues | synthesis |
| Cells, tm_bufmgr (ceiling) | 36,000 | 18,024 | synthesis |
| Cells, tm_slice own logic (ceiling) | 22,000 | 7,388 | synthesis |
| Outline near 2:1 | near 2:1 | 433.7 x 185.2 um, 2.34:1 | floorplan |
| Setup and hold in every mode after routing, IR drop, DRC, LVS | as specified | not run | |

Open: clock trees, routing, GDS and hand-off views at every level; the full sign-off runs in all four modes; flat timing with extracted parasitics; scan shift simulation; the four-state simulation; IR drop; the outline is 2.34:1, wider than near 2:1, because the schedulers grew with their 40 queues; the slice is about 155,000 cells against the estimate of 125,000 (doc/plan.rst, Trial synthesis). Open items with their figures are listed in signoff/pending.

## Using it

You need the tools of this machine: `signoff` (the project's sign-off command), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout. `make model` also needs `rumur` (Debian package `rumur`).

| Command | What it does |
|---|---|
| `make test` | the checks of every landing: sign-off of RTL and bench (lock, design, bench, coverage, mutants), tm_qsched through global placement, early sign-off of every level, the floorplan and scan check |
| `make bench` | the top-level testbench in Verilator, ten runs |
| `make model` | the Murphi models of the queue protocol |
| `make flow-all` | synthesis and placement of every level, abstracts of the partitions, the cross-partition paths |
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
