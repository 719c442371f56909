# Grenfell-TM

Grenfell-TM is one egress traffic manager slice of a 12.8 Tb/s switch. It keeps 40 queues for each of four 100GbE ports over a shared buffer of 4,096 cells of 256 bytes, schedules them by finish tag with token-bucket shaping, deficits and egress credits, and takes one enqueue and one dequeue every cycle at 937.5 MHz in ASAP7. It is built in five hardened partitions (four queue schedulers and a buffer manager) under a top level, with 32 register-file macros, memory BIST and scan.

![Routed slice](doc/images/tm_slice_routed.png)

The picture is the routed top level with its five partitions drawn as their abstracts: four schedulers and the buffer manager in one row, the band of top logic along the south edge and the test strip along the north edge (run routing-2, see runs/). The routed partitions are in doc/images/.

## Status

**Not signed off.** Every level has been taken through the clock tree, routing, a timing ECO and GDS, and `signoff run` (every check, all four modes) has been run on each. None passes yet; each miss is listed with its figure and cause in signoff/pending. The RTL is not frozen: the scan capture simulation showed that one observation flop of most memory wrappers is constant (design review B5), which calls for one more RTL change.

The layout figures come from run routing-2: the partitions were built with the flow as of commit b859791, and the top on their views with the same flow and the report setting of commit e097053. The scan-port buffering added in commit 2e4b40a is not yet in these layouts. The RTL is that of commit 1d49b8e, unchanged since. The RTL and bench rows were repeated by `make test` on a clean clone of commit 2e4b40a (20 minutes, 10 passed, 0 failed).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Enqueues per 1,000 cycles, all ports backlogged | at least 990 | 1,000 | signoff bench |
| Dequeues per 1,000 cycles | at least 990 | 1,000 | signoff bench |
| Longest interval between dequeues of one backlogged queue | 6 cycles | 5 | signoff bench |
| Grant to next head back from link memory | 6 cycles | 4 (by the pipeline, edges 1 to 5) | doc/plan.rst, bench single_queue |
| March C- on all 32 macros | 20,000 cycles | 1,293 | signoff bench |
| RTL line and branch coverage, all bench runs | 90% | 99.2% and 98.9% (slice), in CI | signoff coverage |
| Mutants caught, general and control | 85% and 70% | slice 100% and 100%; tm_bufmgr 90% and 95%; tm_qsched 93% and 100%, two survivors held equivalent (runs/routing-2.rst) | signoff mutants; tm_qsched after the bench change of this commit |
| No control output unknown after reset (four-state) | none | none; 2,144 flop bits unknown at reset release, all read-data and observation flops | scripts/xsim/xsim.sh |
| Setup at SS, all modes, extracted parasitics | 0 | tm_qsched -7.3 ps (3 endpoints, grant pins); tm_bufmgr +0.8 ps; tm_slice +20.2 ps | signoff slack, routing-2 |
| Hold at SS and FF, all modes | 0 | tm_qsched +4.3 ps; tm_bufmgr +2.2 ps; tm_slice -14.7 ps (4 endpoints from cfg_out_ready) | signoff slack, routing-2 |
| Static IR drop | partitions 1%, top 2% | tm_qsched 1.17%; tm_bufmgr 1.05%; tm_slice 11.6% with the partitions' own power (see below) | signoff ir, routing-2 |
| DRC and routing | no violation | 0 at every level | signoff drc, routing, routing-2 |
| Clock skew inside a partition | 60 ps (plan) | tm_qsched 37 ps; tm_bufmgr 149 ps | signoff clocks, routing-2 |
| Spread of clock arrivals, flat | 100 ps (plan) | 159.9 ps at FF (partition pins at 148 to 178 ps, buffer manager insertion 150 to 256 ps) | scripts/flow/clock_report.sh, routing-2 |
| Partition drop plus top drop | 3% | 12.75% (see below) | scripts/flow/check_targets.sh, routing-2 |
| Port registers within 5% of the mean clock arrival | 53 ps | tm_qsched met; tm_bufmgr 83 ps; tm_slice 62 ps | signoff clocks, routing-2 |
| SLVT share of cells | at most 28% | 7.4% of the whole slice (tm_bufmgr 1.2%, top 5.0%) | scripts/flow/check_targets.sh, routing-2 |
| Scan chains | at most 400 flops | 16 a scheduler (longest 238), 12 in the buffer manager (257), 8 at the top; flushed intact at every level | scripts/scan/scan_sim.sh, routing-2 |
| Macro outputs bypassed in capture | read-data registers hold | every read-data register of every level holds | scripts/scan/scan_sim.sh |
| Flat timing across the levels with extracted parasitics | 0 | setup -14.9 ps (func, SS), hold -21.2 ps (shift, FF); candidate to grant -0.2 ps from u_qsched0, grant to macro address +258.1 ps, return to head flops +10.3 ps | scripts/flow/flat_timing.sh, routing-2 |
| Cells, tm_qsched (ceiling) | 48,000 | 32,391 at 40 queues | synthesis |
| Cells, tm_bufmgr (ceiling) | 36,000 | 18,126 | synthesis |
| Cells, tm_slice own logic (ceiling) | 22,000 | 7,509 placed | routing-2 |
| Outline near 2:1 | near 2:1 | 433.7 x 185.2 um (80,334 um2), 2.34:1 | routing-2 |

The drop at the top is computed by sign-off with each partition drawing the power of its own run, and the buffer manager's run gives 171.6 mW, 162.7 mW of it in its 24 register files (6.8 mW each from the platform's Liberty, against the specification's estimate of 1.6 mW). That is about 9.9 W/mm2 over the buffer manager, fed from bumps 40 um apart through M9 and M8 straps, and the drop reaches 11.6% at its centre. The grid above M6 has not been designed for that density yet.

`make signoff` (scripts/signoff_all.sh) has not yet been run end to end from a clean checkout. The layouts above come from the stage runs of routing-2, and each sign-off run and own check was run on them one by one.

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
