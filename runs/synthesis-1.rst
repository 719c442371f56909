Synthesis 1: the queue scheduler's size and the queue count
===========================================================

The first full-size synthesis of ``tm_qsched`` with 64 queues gave 54,297 cells, 5,215 flip-flops and 6,793.7 um2, over the partition's ceiling of 48,000 cells and more than twice the estimate of 24,000. The buffer manager came out at 18,024 cells, as estimated::

    tm_qsched  cells 54297  flops 5215  clock_gates 4   macros 2   area_um2 6793.4
    tm_bufmgr  cells 18024  flops 3053  clock_gates 48  macros 24  area_um2 9011.5

Most of the excess was the selector's first level, which compared every pair of tags in each group of eight (28 comparators of 16 bits a group), and a depth comparator per queue for the congestion mark. The first level now keeps a registered order of the tags, one bit per pair, updated only for a queue whose tag changes, and the mark compares only the eight group winners. The selector picks the same winner in every cycle: both versions ran side by side through all bench runs, 480,164 selector cycles without a difference.

.. list-table::
   :header-rows: 1

   * - Queues
     - Cells before
     - Cells after
     - Area before (um2)
     - Area after (um2)
   * - 64
     - 54,297
     - 47,684
     - 6,793.7
     - 6,301.0
   * - 40
     - 34,097
     - 32,391
     - 4,537.1
     - 4,416.5

Four schedulers come nearest 96,000 cells at 40 queues, the bottom of the accepted range, so ``QUEUES_PER_PORT`` is 40. The slice is then about 155,000 cells, which stays open against the estimate of 125,000. The remaining size is in the per-queue registers with their synchronous resets and load enables, about 3.5 cells a flip-flop. Dropping the reset on the head fields, whose use is guarded by a valid bit, would save most of it, but the plan resets every flip-flop, so it was not done.
