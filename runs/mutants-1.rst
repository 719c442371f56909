Mutants 1: survivors of the buffer manager's draw
=================================================

The release sign-off of routing-15's partitions (``signoff run --release``) passed the mutant bars, but left four survivors in the buffer manager's draw (27 of 30 general, 19 of 20 control) and two in the scheduler's (28 of 30, 20 of 20). Each was taken in turn with ``signoff run signoff/NAME.toml --only mutants`` and the repeat command of the mutant's run.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - What the bench lacked
     - Now
   * - tm_bufmgr 19
     - ``bist_data`` stuck at 1 in the BIST collar
     - Every macro's stuck bit in the two all-macro BIST cases stood at the same value in the link and free-list macros, so a collar that writes and expects one background passed it
     - Caught by ``test=bist``: the all-macro cases now run with opposite parities (``BIST_RESULT[21]`` read 0x00000001, expected 0x00002b03)
   * - tm_bufmgr 21
     - ``syndrome[2]`` inverted in the free-list decoder's flip
     - One single error in one free-list slot, at a bit whose correction the mutant leaves right
     - Caught by ``test=secded``: pointer 0x8a0 and others allocated twice
   * - tm_bufmgr 24
     - ``loaded_mask[1]`` stuck at 1 in the corrected-error count
     - No free-list read ended inside a word that still held an error
     - Caught by ``test=secded``: ``FREE_CORRECTED`` read 482, expected 481
   * - tm_bufmgr 109 (control)
     - The error counter's saturation never taken
     - See below
     - Survivor
   * - tm_qsched 9
     - Tail memory read enable stuck at 1 outside BIST
     - Nothing at the ports differs
     - Survivor
   * - tm_qsched 24
     - ``~stopped[q]`` stuck at 1 in the second selector level
     - Nothing at the ports differs
     - Survivor

The SEC-DED run now arms 480 single errors (every bit position of every slot decoder of every bank, addresses 1 to 15 of both free-list macros) and 16 double errors before the reset sweep writes them, checks that all 4,079 remaining pointers are allocated exactly once with ``FREE_CORRECTED`` at 481 and ``FREE_UNCORRECTABLE`` at 17, and then drops 1 to 13 pointers a bank against a held allocation stream, so that the free list's short reads end inside words that still hold errors. The macro models take several faulty words each, and a word can be flipped once on its next write. The bench's ten runs take 9.7 s together (the SEC-DED run 23,779 cycles, from 20,527).

The new check that every dropped pointer comes back was seen to fail on a copy of the RTL whose free list loses a dropped pointer that goes to the FIFO: ``BENCH FAIL cycle 16701: secded: 6 of 7 dropped pointers of bank 0 allocated again``. The check that the sweep wrote every armed word was seen to fail on an armed address that the sweep never writes.

Survivors
---------

Mutant 109 needs a 32-bit counter to reach its top. ``LINK_UNCORRECTABLE`` counts at most one a cycle from zero after reset and cannot be written, so the saturation matters first at the 2^32-th uncorrectable read, 4.6 s of operation at 1.0667 ns. The bench simulates about 20,000 cycles a second, so one such run would take about 60 hours. Coverage shows the branch unreached (``tm_bufmgr_registers.sv`` line 80).

Scheduler mutant 9 only adds tail-memory reads in idle cycles. The read register's word is used in the cycle after a real read, which the mutant leaves as it was, or on a discard, where no write is valid. Mutant 24 is argued in run routing-2: a queue is stopped only by a bad return, when its head is unknown, and it cannot become a head again before reset. Neither argument is proved, and signoff's own proof did not settle them.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - General, before
     - General, after
     - Control, before
     - Control, after
   * - tm_bufmgr
     - 27 of 30
     - 30 of 30
     - 19 of 20
     - 19 of 20
   * - tm_qsched
     - 28 of 30
     - 28 of 30
     - 20 of 20
     - 20 of 20
   * - tm_slice
     - 30 of 30
     - 30 of 30
     - 20 of 20
     - 20 of 20

The tm_slice run also took bench and coverage (lines 99.19%, branches 98.89%). These tests came after release 1.1's commit, so its run reports the draws before them.

Weaknesses of the new tests:

- Free-list address 0 carries no armed error, because the sweep writes it in every cycle of the reset and a flip there is lost.
- The short-read rounds rely on the allocator and prefetch lines holding 6 pointers. If they held more than about 7, the rounds would no longer end a read inside slot 1, and the test would still pass.
- The allocator's ``else if (accept)`` branch (``tm_allocator.sv`` line 89) is never taken. It looks reachable only while ``run`` is low.
