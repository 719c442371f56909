Routing 18: one pass from an empty folder, and the release bars
===============================================================

Run routing-17 reached SIGNOFF PASS at every level, but in two passes in one folder, and ``signoff run --release`` was not run. ``make signoff`` was started from a clean clone of commit 392854f with an empty build folder at 19:43 UTC, at seven threads a level, and ran through in one pass. Commit 392854f differs from routing-17's commit 5ad8eb3 only in the bench, documents and run records, so the flow's inputs were the same.

Flow
----

Both partitions reached GDS with their hand-off views in 5,016 s. Detailed routing took 1,610 s in the scheduler, 3,219 s in the buffer manager and 1,223 s at the top. The result is that of routing-17: the final netlists of all three levels are identical, and so are their SPEF files below the header, whose date line alone differs. runs/signoff.csv and the slice's power table came out as committed.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS tm_qsched: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS tm_bufmgr: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS tm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures are routing-17's (setup +13.6, +17.6 and +39.0 ps; hold +11.4, +12.9 and +27.5 ps; drop 0.49%, 0.57% and 0.92%), apart from the scheduler's mutant draw, which the bench of commit fb81485 raises to 93.3% and 100% with survivors 9 and 27 (record Mutants 2). The timing figures rest on the typical-only register-file models with their 1.10 and 0.90 derates, so they are estimates.

After the run, ``signoff run --release`` was run on each level's layout in the same folder, each with its own ``--out``, the top reading the partitions' passing reports of the run:

.. code-block:: text

   SIGNOFF PASS tm_qsched: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS tm_bufmgr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS tm_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release runs also judge the figures against runs/signoff.csv (check record), which the run had rewritten unchanged.

The project's own checks
------------------------

``make signoff`` ended at 13,277 s (3 h 41 min) with ``signoff_all: 0 failed: none``.

.. code-block:: text

   scan_sim: PASS (tm_qsched tm_bufmgr tm_slice)
   xsim: PASS control outputs known, 8 reset-low, 263 control-known, 128 sweep-low, 141 data-known; flops at release 2144 X (read data 2048, observation 96, other 0)
   flat_timing: PASS routed, modes func shift capture mbist, worst setup 13.6 ps (func ss), worst hold 11.4 ps (func ff)
   clock_report: ok   tm_bufmgr ss insertion 312.2 ps, limit 350 ps
   clock_report: ok   tm_slice ss spread of arrivals 92.4 ps, limit 100 ps
   clock_report: PASS final, levels tm_qsched tm_bufmgr tm_slice, 0 misses
   tree_shift: PASS tm_qsched, largest gated shift over the free tree ss -2.4 ps, ff -2.0 ps, limit 15 ps
   tree_shift: PASS tm_bufmgr, largest gated shift over the free tree ss +4.0 ps, ff +2.9 ps, limit 25 ps
   check_targets: ok   tm_bufmgr VSS drop 0.57% + tm_slice 0.92% = 1.49%, limit 3%
   handoff: manifest build/handoff/MANIFEST.csv, 34 views, commit 392854f (clean), run local
   bist_sim: PASS (pass fault)
   view_flat: PASS in 1116 s

The layout pictures came out byte for byte as those of routing-17 in doc/images. The run wrote its hand-off under the run name ``local``, because none was given, so ``make handoff RUN_NAME=routing-18`` was run again in the same folder afterwards. Its 34 views are byte for byte those of the run's own hand-off, and its manifest is release 1.1's (record Release 1.1 manifest).

Not checked
-----------

The partitions' release runs went beside the top's flow and sign-off, at four threads each, and the top's beside the project's own checks. Nothing of the run was started again.
