Routing 3: make signoff from a clean checkout
============================================

``make signoff`` rebuilt every level from a clean clone of commit 1e3fa99 with an empty build folder, at seven threads a level: both partitions side by side from synthesis to GDS and their views, the top on those views, ``signoff run`` on each level (the partitions beside the top's flow) and the project's own checks. It took about two and a half hours from synthesis to the last check. It is the first build of the frozen RTL, with the observation bits of design review B5.

Two starts were stopped before this one. A single make with ``-j2`` stopped in the floorplan of both partitions with ``No rule to make target .../2_1_floorplan.sdc``, because the flow's stages may not run in parallel within one make, so each partition now builds in a make of its own. A second start was stopped after the repository was updated in the clone while the buffer manager's clock tree was running: it had the old pre-tree hook and the new post-tree hook, which left its register files unclocked. The run below started again from synthesis.

What changed since routing 2
----------------------------

- Each register file is clocked through a buffer placed at its clock pins before the tree, so the tree builder balances that buffer like a clock gate. Before, a buffer added after the tree hung on a level-3 tree net of 75 um and 16 loads, and the register files of bank 0 arrived at 414 ps against 281 to 375 ps for the registers.
- Setup is repaired with 10 ps of margin and slew with 20% at every level, and the top repairs hold with 45 ps.
- The top grid has M7 pairs every 2.7 um, two 1.8 um M8 straps a rail every 20 um and three 1.8 um M9 straps a rail under each bump column.
- The buffer manager's global routing keeps 15% of the capacity back, not 25%. With 25% it stopped with an overflow of 90 at the register files' pin edges in bank 2 (``[ERROR GRT-0116] Global routing finished with congestion``), where the read-data nets' repair buffers crowd since the slew margin. With 15% it had no overflow.

Flow figures
------------

Setup at SS in the flow's own mode, in ps::

    level      global route   after routing   after the ECO
    tm_qsched  +9.9           -25.1           met, hold -26.9
    tm_bufmgr  +7.1           met             met, hold -41.6
    tm_slice   -77.0          -48.4           -9.8, hold met

Detailed routing took 5, 8 and 7 passes (27, 36 and 20 minutes) to no violation. Global routing had no overflow at any level.

Sign-off
--------

All four modes, SS, TT and FF, extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - tm_qsched
     - tm_bufmgr
     - tm_slice
   * - Setup slack
     - +2.3 ps
     - -6.3 ps, 5 endpoints, a collar's select register to link-macro write data
     - +4.0 ps
   * - Hold slack
     - -31.8 ps, 6 to 8 endpoints, scan_in ports to the first flop of a chain
     - -49.2 ps, 2 to 8 endpoints, the same kind of path
     - +9.6 ps
   * - Clock skew, port registers over the mean
     - 34.9 ps, 15.8 ps
     - 84.3 ps, 49.8 ps (limit 53.3 ps)
     - 102.5 ps, 63.9 ps (1 of 278, a BIST sequencer register in the test strip)
   * - Slew over 320 ps
     - 5 pins at 321.5 ps
     - none
     - 14 pins, worst 358 ps
   * - Power, static drop, parasitics
     - not measured (see below)
     - not measured
     - not measured
   * - DRC, LVS, routing, equivalence, crossings
     - pass
     - pass
     - pass
   * - Gate-level simulation
     - stops at an assertion (below)
     - stops at an assertion
     - pass
   * - Mutants caught, general and control
     - 93.3% and 100%
     - 90% and 95%
     - 100% and 100%

The register-file clock buffers closed the buffer manager's port skew (83 ps to 49.8 ps) and cut its clock skew from 149 ps to 84 ps. Its slew misses and the scheduler's setup miss on the grant pins are gone. The top meets setup and hold in every mode.

Sign-off could not measure power, static drop or parasitics at any level. Its power check stopped with ``the parasitics do not fit the layout (instance scan_out\[7\]_buffer:A not found)``, and its parasitics check found 64, 48 and 32 nets with no or partial parasitics, which are exactly the nets of the scan-port buffers. Those buffers were named after their port, brackets included (``scan_out[7]_buffer``), and their nets did not come back from the extraction's SPEF, in sign-off's extraction and in the flow's own alike (``scripts/flow/clock_report.sh`` found 65 and 89 driven nets without parasitics in the partitions). The stitching script names them with a plain suffix since (``scan_out_7_buffer``), which no layout has yet. The top's drop could therefore not be judged either, and ``scripts/flow/partition_power.py`` had no partition power to write.

The gate-level runs of both partitions stopped from a random start (seed 2) at the top's one-drop-a-cycle assertion (``tm_slice.sv:342: Assertion failed``), which fired before the pipelined reset reached the schedulers' drop registers, as the hazard tracker's had in routing 2. The assertion now waits for the first reset (an RTL change after the freeze, listed in the plan).

Hold
----

Both partitions left detailed routing with hold misses that global routing had met with 15 ps to spare. They are all on scan inputs: from a scan_in port through its buffer to the first flop of a chain, and in the buffer manager also between chain neighbours, where the capturing flop is a read-data register behind its clock gate. The gated read-data trees come out later after routing than in the estimate that the tree and the repairs use.

A hold ECO on the routed database was then tried on the buffer manager of this run, outside the flow: a buffer in front of each endpoint under 10 ps (20 buffers for 8 endpoints), legalization of the new buffers alone, incremental global routing and detailed routing. Detailed routing stopped three times with ``[ERROR DRT-1231] Pin g_bank\[0\].u_bank.u_free_list.line_entry\[34\]$_SDFFE_PN0P_/SE does not have access point``, on a net that the ECO had not touched: at two threads after 35 minutes, again after the wires of the 2,830 nets with a pin without a preferred access point were taken off, and again with the guides of every unchanged net taken off, where 334 violations were left after two passes. The nearest new buffer stands eight rows from that flop, so the new cells do not block the pin. The router's access analysis, run on the routed block with its wires in place, finds none of the pin's access points free, and it checks every pin, touched or not. The ECO is therefore not part of the flow yet, and its next form must give the router the pin access of the original routing.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan and scan targets (scripts/flow/check_floorplan.tcl), every level
     - pass
   * - Scan shift and capture (scripts/scan/scan_sim.sh)
     - failed on tm_qsched and tm_slice as run: the observation flop u_tail_sram.observe[2] gave 0 where the script's model, which still folded every mask bit, gave 1. The model now folds the bits that each wrapper's caller names. Rerun on this run's netlists: every chain flushed intact at every level (16, 12 and 84 chains, longest 238, 260 and 260), every read-data register held and every observation flop matched
   * - Four-state simulation (scripts/xsim/xsim.sh)
     - pass, no control output unknown after reset
   * - Flat timing (scripts/flow/flat_timing.sh)
     - setup -70.4 ps in func at SS, from scan_in_qsched3[8]: the top's input buffer drives 49.9 fF with a 308 ps edge into the scheduler's hold buffers. Hold -11.1 ps at FF. The candidate path from u_qsched0 is -21.2 ps, because the top's grant registers are clocked 137 ps before u_qsched0's candidate register
   * - Clock trees (scripts/flow/clock_report.sh)
     - flat spread 109.7 ps at FF and 133.9 ps at SS against 100 ps. The partitions were not measured, because their own SPEF lack the nets of the bracket-named scan-port buffers
   * - SLVT share, utilization, drop budget (scripts/flow/check_targets.sh)
     - SLVT 9.0%, 0.9% and 0.7% at the three levels, 7.4% of the whole slice. Utilization 61.7% and 58.7%. The drop budget was not checked, because no level has a drop figure

All 72 observation flops of the buffer manager and all 6 of a scheduler are in the synthesized netlists, against 40 and 4 in routing 2.
