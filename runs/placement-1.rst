Placement 1: first budgets
==========================

Both partitions and the top were synthesized and placed at full size for the first time, with 40 queues per port.

The partitions missed by more than 200 ps at SS::

    tm_qsched  from grant_* (50% outside)   -226.1
    tm_bufmgr  to return_* (90% outside)    -212.4
    tm_bufmgr  from alloc_* (50% outside)   -115.4

The first budgets left too little inside a partition for a register's clock-to-output and pin buffering (about 177 ps at SS for the return register, against the 75 ps left), and the grant reaches the queue state through decode logic rather than straight into a register. The budget file now gives the candidate 25% inside and 75% outside, the head return 50%, the grant 30% outside, and the allocation handshake 35% outside. The place stage now also runs repair_timing before detailed placement.

The top then missed by 139 ps on one path, from the ``alloc_ready`` pin through the top into the buffer manager's offer logic::

    Startpoint: alloc_ready (input port clocked by clk)
    Endpoint: u_bufmgr (rising edge-triggered flip-flop clocked by clk)
      426.7  input external delay
      554.9  u_bufmgr/alloc_ready
     -618.8  library setup time (the buffer manager's view)
     -139.0  slack (VIOLATED)

The allocation pins are driven by the buffer manager's offer register so that FREE_COUNT is exact at the pins, so ``alloc_ready`` went straight into the allocator's load logic. The allocator now offers through an output stage with a skid entry, so ``alloc_ready`` only loads flops, and the free counts follow the pin transfers one cycle later. This is placement 2.
