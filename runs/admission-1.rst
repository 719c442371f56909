Admission 1: the FREE_COUNT window of the reference model
=========================================================

The interface specification (Admission) lets the first-cell decision use FREE_COUNT as it stood at an edge within 8 cycles before or after the first cell's enqueue transfer. The reference model bounded the early side at 8 cycles and the late side at the classification point, 16 cycles after the transfer. Every admission case of the bench also paced its packets 28 cycles apart with no allocations or dequeues around them, so FREE_COUNT stood still at each decision and the window was never exercised.

A scratch copy of the top that fed the schedulers a FREE_COUNT 8 cycles older than the design's passed the admission, workload, fair_share and locked_drain runs with either window.

Change
------

The model now takes the allocations and dequeues up to 8 cycles after the transfer, not up to the classification point. Two cases join the admission run, both with the allocation stream off and a pool of 200 pointers held by the packet buffer, so that only dequeues and returned drops move FREE_COUNT:

- ``first_admit_while_draining``: queue 7 of port 2 holds 1,200 cells, above its share, and three ports drain at about a cell a cycle while a single-cell packet arrives for it every four or five cycles. 112 of the 200 are dropped, the early ones.
- ``first_drop_while_draining``: queue 9 of port 2 starts 23 cells below its share, and two ports drain while a single-cell packet arrives for it every cycle. The last 24 of 200 are dropped.

Each case checks that the decision turned and reads DROP_COUNT after the drain. The model judges each packet as it is classified, and the dequeue stream settles the undecided ones.

Bad inputs
----------

Each row is the admission run on a scratch copy, built in Verilator like ``make bench``. A shifted first-cell time makes the model see every decision that many cycles later than it was taken.

.. list-table::
   :header-rows: 1

   * - Input
     - Model window after the transfer
     - Admission run
   * - The RTL of commit 392854f
     - 8 cycles
     - pass; 112 and 24 of 200 dropped
   * - FREE_COUNT 8 cycles older at the top's headroom register
     - 8 cycles
     - pass (114 dropped)
   * - FREE_COUNT 16 cycles older
     - 8 cycles
     - fail: ``order on port 2 queue 7: expected pointer 0xfad, got 0x0da``
   * - The model's first-cell time 10 cycles early
     - 8 cycles
     - pass
   * - The model's first-cell time 20 cycles early
     - 8 cycles
     - fail: ``dequeue of pointer 0xd56 on port 2 queue 7, which is POINTER_DROPPED``
   * - The model's first-cell time 20 cycles early
     - 16 cycles (before the change)
     - pass

The row with the first-cell time 10 cycles early passes, so the design's count is already a few cycles older than the transfer as the model counts allocations and dequeues. An 8-cycle-older count then lies only a few cycles outside the window, and the first case, with its packets four or five cycles apart, does not resolve that. A decision about 10 cycles outside the window, on either side, fails the run.

Not checked: the decision's window under allocations and dequeues together, and packets of several cells.
