Interface and registers
=======================

The slice keeps the queues of four egress ports over a shared buffer of 4,096 cells. The packet buffer beside it asks for free cell pointers on the allocation stream, writes each cell, and enqueues the pointer. The slice schedules the queues and returns pointers on the dequeue stream. Configuration packets reach the slice through the packet buffer, and each returns a response. This page gives what you see at the ports and in the registers. It is complete enough to verify the slice from.

Every port is sampled and driven on the rising edge of ``clk`` (937.5 MHz, 1.0667 ns).

Ports
-----

.. list-table:: Top-level ports of ``tm_slice``
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Edge
     - Description
   * - ``clk``
     - 1
     - in
     - south, centre
     - Functional clock, 937.5 MHz
   * - ``scan_clk``
     - 1
     - in
     - south, centre
     - Scan clock, 100 MHz, selected when ``test_mode`` is 1
   * - ``rst_n``
     - 1
     - in
     - south, centre
     - Synchronous reset, active low
   * - ``alloc_valid``, ``alloc_ready``, ``alloc_pointer``
     - 1, 1, 12
     - out, in, out
     - south
     - Allocation stream: a free cell pointer
   * - ``enq_valid``, ``enq_ready``, ``enq_data``
     - 1, 1, 40
     - in, out, in
     - south
     - Enqueue stream
   * - ``deq_valid``, ``deq_ready``, ``deq_data``
     - 1, 1, 36
     - out, in, out
     - south
     - Dequeue stream
   * - ``cfg_in_valid``, ``cfg_in_ready``, ``cfg_in_data``
     - 1, 1, 64
     - in, out, in
     - south
     - Configuration requests
   * - ``cfg_out_valid``, ``cfg_out_ready``, ``cfg_out_data``
     - 1, 1, 64
     - out, in, out
     - south
     - Configuration responses
   * - ``credit_return``
     - 4
     - in
     - east
     - One cell credit per port and cycle from the MACs
   * - ``test_mode``, ``scan_en``
     - 1, 1
     - in
     - north
     - Test control, static in each mode
   * - ``scan_in_NAME``, ``scan_out_NAME``
     - 16 for ``qsched0`` to ``qsched3``, 12 for ``bufmgr``, 8 for ``top``
     - in, out
     - north
     - Scan chains, each partition on its own pins
   * - ``test_bist_done``, ``test_bist_fail``
     - 1, 1
     - out
     - north
     - Memory BIST status

The south-edge pin order from west to east is allocation, enqueue, dequeue, ``clk``, ``scan_clk``, ``rst_n``, configuration in, configuration out. Within a group the order is valid, ready, then the data bits from bit 0 upwards.

Streams
-------

Each stream follows the usual valid and ready rules. A transfer happens in a cycle where valid and ready are both 1 at the rising edge. Once valid is 1, the data holds and valid stays 1 until the transfer. The one exception is the start of memory BIST, which closes the allocation and dequeue streams at once (see `Memory BIST`_). Ready may change at any time and may wait for valid. The slice never makes a ready depend on a valid within the same cycle.

Allocation
^^^^^^^^^^

``alloc_pointer`` is a free cell pointer. The slice offers a pointer whenever one is free. Which pointer comes next is free to the slice, so you must not rely on the order. A pointer is free from reset, or from the transfer that frees it, until its allocation transfer.

Enqueue
^^^^^^^

.. list-table:: ``enq_data`` fields
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 11:0
     - pointer
     - Cell pointer, allocated and not yet enqueued
   * - 17:12
     - queue
     - Queue within the port, 0 to 39
   * - 19:18
     - port
     - Egress port, 0 to 3
   * - 20
     - sop
     - First cell of a packet
   * - 21
     - eop
     - Last cell of a packet
   * - 29:22
     - bytes
     - Bytes in the cell minus one (0 to 255 for 1 to 256 bytes)
   * - 31:30
     - precedence
     - Drop precedence, carried to the dequeue
   * - 33:32
     - opaque
     - Carried to the dequeue unchanged
   * - 39:34
     - packet cells
     - Cells in the packet minus one (1 to 64 cells), read on the first cell only

Each port has 40 queues (``QUEUES_PER_PORT``). A cell for queue 40 to 63 is dropped as if admission had refused it, and its pointer goes back to the free list, but no drop counter counts it. Bits 33:20 form the cell metadata, which the link memory stores and the dequeue stream returns. The cells of one packet enter one queue in order, without cells of another packet of that queue between them. A packet of one cell has sop and eop both set. A packet must have exactly the cells that its first cell announces, because admission reserves them (see `Admission`_).

The slice accepts one enqueue each cycle. ``enq_ready`` is low during reset and the reset sweep, from the second cycle after a BIST start until the next reset, and for single cycles in which a configuration access needs the queue tables (at most one cycle in each configuration access).

Dequeue
^^^^^^^

.. list-table:: ``deq_data`` fields
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 11:0
     - pointer
     - Cell pointer to send
   * - 17:12
     - queue
     - Queue within the port
   * - 19:18
     - port
     - Egress port
   * - 33:20
     - metadata
     - As enqueued: sop, eop, bytes, precedence, opaque
   * - 34
     - mark
     - Congestion mark: the queue's depth when the scheduler offered the cell, the cell itself included, was above MARK_THRESHOLD
   * - 35
     - abort
     - The packet ends here without its end-of-packet cell, because its queue stopped on an uncorrectable link error; the MAC ends the frame as bad

Cells of one queue leave in the order in which they were enqueued and accepted. The cells of one packet leave one port without cells of any other packet between them. The pointer is freed by the dequeue transfer itself, never earlier.

Egress credits
^^^^^^^^^^^^^^

Each port has a credit counter, which starts at the port's credit limit (32 cells after reset). A grant of a cell to the port takes one credit, and each cycle with ``credit_return[p]`` at 1 gives one back. A port with no credit is not granted. The counter saturates at 511 and at -512. Credit pulses are ignored while ``rst_n`` is low and at the first two rising edges after it rises, and counted from the third. The MACs' credit logic is reset with the slice (see the integration notes).

Configuration packets
^^^^^^^^^^^^^^^^^^^^^

.. list-table:: ``cfg_in_data`` fields
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 31:0
     - data
     - Write data, ignored by a read
   * - 47:32
     - address
     - Register address within the target
   * - 57:48
     - tag
     - Returned unchanged in the response
   * - 61:58
     - target
     - 0 top, 1 buffer manager, 2 BIST sequencer, 4 to 7 queue schedulers of ports 0 to 3
   * - 63:62
     - opcode
     - 0 read, 1 write, 2 and 3 rejected

.. list-table:: ``cfg_out_data`` fields
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 31:0
     - data
     - Read data, 0 for a write or an error
   * - 47:32
     - address
     - As requested
   * - 57:48
     - tag
     - As requested
   * - 61:58
     - target
     - As requested
   * - 62
     - error
     - Unknown target, opcode or address, or a write to a read-only register; nothing was written
   * - 63
     - write
     - 1 for the response to a write (opcode 1), 0 otherwise

Every request gets exactly one response, in the order of the requests. The slice serves one request at a time: ``cfg_in_ready`` stays low from a request's transfer until its response has been transferred. A response is valid at most 48 cycles after its request's transfer, whatever ``cfg_out_ready`` does until then.

Registers
---------

Registers are 32 bits wide. Fields not listed read as 0. RW registers return the value last written, RO registers ignore writes and answer them with the error bit.

Top (target 0)
^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x0000
     - IDENTITY
     - RO
     - 0x544D0001
     - Design identity and revision
   * - 0x0001
     - STATUS
     - RO
     - 
     - Bit 0 reset sweep done, bit 1 BIST running, bit 2 BIST done, bit 3 BIST fail
   * - 0x0010 + p
     - CREDIT_LIMIT[p]
     - RW
     - 32
     - Bits 7:0, credit limit of port p. A write adds the new limit minus the old to the port's counter
   * - 0x0014 + p
     - CREDIT_COUNT[p]
     - RO
     - 32
     - Bits 9:0, the port's credit counter, two's complement
   * - 0x0020
     - ENQUEUE_COUNT
     - RO
     - 0
     - Enqueue transfers, modulo 2^32
   * - 0x0021
     - DEQUEUE_COUNT
     - RO
     - 0
     - Dequeue transfers, modulo 2^32

Buffer manager (target 1)
^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x0000
     - FREE_COUNT
     - RO
     - 4096
     - Bits 12:0, pointers not handed out on the allocation stream
   * - 0x0001 + b
     - BANK_FREE_COUNT[b]
     - RO
     - 1024
     - Bits 10:0, free pointers of bank b, b = 0 to 3
   * - 0x0010
     - LINK_CORRECTED
     - RO
     - 0
     - Link reads with a corrected single error
   * - 0x0011
     - LINK_UNCORRECTABLE
     - RO
     - 0
     - Link reads with an uncorrectable error
   * - 0x0012
     - FREE_CORRECTED
     - RO
     - 0
     - Free-list slots read with a corrected single error
   * - 0x0013
     - FREE_UNCORRECTABLE
     - RO
     - 0
     - Free-list slots discarded for an uncorrectable error
   * - 0xF000 + k
     - BIST_RESULT[k]
     - RO
     - 0
     - Result of local macro k = 6b + j, as BIST_RESULT of the sequencer with bit 0 at 0

Link errors are counted on every link read, used or not, except a read that meets a write of the same word on the same edge. The memory returns unknown bits there, and the hazard tracker supplies the value. A counter holds at its maximum value.

Queue scheduler (targets 4 to 7)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The low byte of a per-queue address is the queue, 0 to 39. An address with a queue of 40 or more is answered with the error bit.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00qq
     - DEPTH[q]
     - RO
     - 0
     - Bits 12:0, cells of queue q enqueued and not yet granted
   * - 0x01qq
     - DROP_COUNT[q]
     - RO
     - 0
     - Cells of queue q dropped by admission, modulo 2^32
   * - 0x02qq
     - SHARE_SHIFT[q]
     - RW
     - 0
     - Bits 3:0. A packet is dropped when the queue's depth plus the packet's cells exceeds the free cells shifted right by this amount
   * - 0x03qq
     - WEIGHT_SHIFT[q]
     - RW
     - 0
     - Bits 2:0. A grant advances the queue's finish tag by the cell's bytes shifted left by this amount
   * - 0x04qq
     - SHAPER_RATE[q]
     - RW
     - 0xFFF
     - Bits 11:0, bytes added to the token bucket every 128 cycles; 0xFFF turns the shaper off
   * - 0x05qq
     - SHAPER_BURST[q]
     - RW
     - 0xFF
     - Bits 7:0, token bucket size in units of 256 bytes
   * - 0x06qq
     - QUANTUM[q]
     - RW
     - 0xFF
     - Bits 7:0, deficit added every 128 cycles, in units of 64 bytes, and the deficit's ceiling
   * - 0x07qq
     - TOKENS[q]
     - RO
     - 0
     - Bits 19:0, token bucket in bytes, two's complement. While the shaper is off, TOKENS keeps its value
   * - 0x08qq
     - DEFICIT[q]
     - RO
     - 16320
     - Bits 15:0, deficit in bytes, two's complement
   * - 0x09qq
     - QUEUE_STATUS[q]
     - RO
     - 0
     - Bit 0 stopped by an uncorrectable link error, bit 1 head known, bit 2 next-head read outstanding, also one that will be discarded, so bits 1 and 2 can both be set, bit 3 dropping the current packet
   * - 0x1000
     - MARK_THRESHOLD
     - RW
     - 4096
     - Bits 12:0, depth above which a dequeued cell is marked
   * - 0xF000 + k
     - BIST_RESULT[k]
     - RO
     - 0
     - Result of local macro k (0 tail and drop memory, 1 shaper memory), as BIST_RESULT of the sequencer with bit 0 at 0

BIST sequencer (target 2)
^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x0000
     - BIST_CONTROL
     - RW
     - 0
     - Writing bit 0 as 1 starts March C- on every macro. Reads return 0
   * - 0x0001
     - BIST_STATUS
     - RO
     - 0
     - Bit 0 running, bit 1 done, bit 2 any macro failed
   * - 0x0002
     - BIST_CYCLES
     - RO
     - 0
     - Cycles from the start to done, two fewer than from the start write's transfer to the rise of ``test_bist_done``
   * - 0x0100 + m
     - BIST_RESULT[m]
     - RO
     - 0
     - Result of macro m, 0 to 31

A BIST result register holds bit 0 done, bit 1 fail, and bits 14:8 the first failing word address. The slice numbers its macros as follows.

.. list-table::
   :header-rows: 1

   * - Macro m
     - Partition
     - Memory
   * - 6b + k, k = 0 to 3
     - buffer manager
     - Link memory k of bank b
   * - 6b + 4, 6b + 5
     - buffer manager
     - Free-pointer memories 0 and 1 of bank b
   * - 24 + 2p
     - queue scheduler p
     - Tail and drop memory
   * - 25 + 2p
     - queue scheduler p
     - Shaper and deficit memory

Scheduling
----------

A queue is eligible when it holds a cell whose head is known, no next-head read of the queue is outstanding (also one whose result will be discarded), it is not stopped, its token bucket is not negative (or its shaper is off), its deficit is positive, and the port's packet lock allows it. Each scheduler offers its eligible queue with the smallest finish tag, ties going to the lower queue number. Finish tags are 18 bits. The port's virtual time is the start tag of its last grant. A tag that has fallen behind the virtual time lags, and a lagging tag is smaller than every tag that does not lag. Which of several lagging queues is offered first is free. Tags that do not lag lie within 2^16 of the virtual time, because the largest increment is 2^15 (a 256-byte cell at WEIGHT_SHIFT 7), and they are compared modulo 2^18, which orders them exactly. A grant starts from the queue's tag, or from the virtual time if the tag lags, and advances the tag by the cell's bytes shifted left by WEIGHT_SHIFT. A queue that becomes backlogged starts from the later of the virtual time and its own last finish tag, so a queue whose cells come one at a time still pays for each grant. Its tag is not written then, so a lagging tag still lags. A queue can take at most one grant in five cycles, so a weight that asks for more than that is capped there.

After granting a cell that does not end its packet, a scheduler offers only that queue until its end-of-packet cell is granted, whatever the tags, tokens and deficit. An uncorrectable link error on the queue releases the port.

The port selector grants one port each cycle among ports with an offered cell, a positive credit counter and room in the dequeue output. A queue whose next head has just come back from link memory wins. Round-robin decides among the rest. Every grant, one won by a returning head too, moves its port to the end of the round-robin order. A port is granted at most once in three cycles, and one backlogged queue is granted at most every five cycles. A port that is sending a packet of several cells therefore gets one cell every five cycles, which is more than three times the cell rate of a 100GbE port.

The shaper refresh visits one queue of each port every two cycles, so each queue is visited exactly once in 128 cycles. A visit sets the tokens to the smaller of tokens plus SHAPER_RATE and SHAPER_BURST times 256, and the deficit to the smaller of deficit plus QUANTUM times 64 and QUANTUM times 64. A grant takes the cell's bytes from the tokens (unless the shaper is off) and from the deficit.

Admission
---------

On the first cell of a packet the scheduler drops the whole packet if its queue is stopped, or if the queue's depth plus the packet's cells (its packet cells field plus one) exceeds the headroom shifted right by SHARE_SHIFT. The headroom is FREE_COUNT less the reserved cells, less 8, and 0 if that is negative. The decision uses FREE_COUNT and the depth as they stood at an edge within 8 cycles before or after the enqueue transfer of the packet's first cell. The margin of 8 covers the allocations that can pass in that time.

The reserved cells are counted over the enqueue transfers before this one. Each first cell adds its packet cells field, and each later cell takes one away, never below 0. Packets count whether they were admitted or dropped, whatever their queue (40 to 63 included). Every admitted packet therefore finds a pointer for each of its later cells, so a port locked to a packet never waits for a pointer that only its own queues could free. The count is right only while every packet has exactly the cells that its first cell announces. A packet with fewer cells leaves its remainder reserved until reset, and one with more takes cells from other packets' reservations. Reset clears the count, and the packet buffer's stream logic is reset with the slice (see the integration notes), so no packet is open across a reset. A free-list slot discarded for an uncorrectable error still counts in FREE_COUNT, so after such a discard the headroom can exceed the pointers that can be allocated by FREE_UNCORRECTABLE, and a locked port can then wait for a pointer until reset.

The decision holds for every later cell of the packet. A dropped cell's pointer goes back to its bank's free list within 16 cycles of its enqueue transfer, and the cell counts in DROP_COUNT.

Reset
-----

``rst_n`` is synchronous and active low. It must stay low for at least 8 cycles of ``clk``, with ``test_mode`` at 0. Every flip-flop of the slice is reset, except the read-data registers behind the memories and the scan observation flip-flops, which no output sees before they are loaded.

After ``rst_n`` rises, a sweep of 128 cycles writes every memory. The schedulers write their tail and shaper words with the reset values above, and the buffer manager writes zero into every link word and loads each bank's free list with its 1,024 pointers. ``alloc_valid``, ``enq_ready``, ``deq_valid``, ``cfg_in_ready`` and ``cfg_out_valid`` are low from the first rising edge at which ``rst_n`` is low, and stay low until the sweep ends. All of them that have work are high again within 160 cycles after ``rst_n`` rises, and you may start any transfer in the first cycle in which its ready or valid is high.

A reset clears every queue, counter, credit counter, result and configuration register. The slice has one clock domain for its functional logic, so there is no partial reset.

Memory BIST
-----------

Writing 1 to bit 0 of BIST_CONTROL starts March C- on all 32 memories at once, at the functional clock. The write is answered like any other. From the second cycle after the start packet's transfer, the allocation, enqueue and dequeue streams are closed (``alloc_valid``, ``enq_ready`` and ``deq_valid`` low) until the next reset. Configuration stays open, so you can read the results.

March C- runs the elements up (w0), up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0), up (r0) over the 128 word addresses, with all 64 bits of a word at the background value. The 64-word memories ignore addresses 64 to 127. Each memory's collar compares every read and keeps its fail flag and the first failing address. ``test_bist_done`` rises when the last element ends, at most 2,000 cycles after the start, and ``test_bist_fail`` is then 1 if any memory failed. Both hold, with the result registers, until the next reset, which clears them and restarts the slice empty. ``test_bist_done`` and ``test_bist_fail`` are low from the second rising edge at which ``rst_n`` is low. A second start before that reset is ignored.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A grant and an enqueue on one queue in the same cycle
     - The scheduler applies the grant first. If that empties the queue, the enqueued cell becomes its head, and the next-head read of the granted cell is discarded. Otherwise the cell is linked behind the tail.
   * - An enqueue behind a tail whose link write is still in flight
     - The enqueue pipeline forwards the new tail, so back-to-back enqueues to one queue never stall.
   * - An enqueue to a queue whose only cell has been granted and whose next-head read is in flight
     - The queue is empty, so the cell becomes the head. No link write is made for the granted cell.
   * - A dequeue link read of a pointer whose link write is in flight
     - The hazard tracker supplies the written value. The SEC-DED result of that read is ignored, because the memory may have returned a mixture of old and new bits.
   * - A next head returning for a queue that expected none
     - The result is discarded, with its SEC-DED flags, and no error is counted against the queue.
   * - A configuration write to a queue that is being granted or refreshed
     - Configuration fields and counter fields are written with separate masks, so neither update is lost. A grant or refresh read issued after the write uses the new value.
   * - A configuration read of any RO count that is changing (FREE_COUNT, BANK_FREE_COUNT, DEPTH and CREDIT_COUNT included)
     - The read returns a value that includes every event accepted at least 8 cycles before the request's transfer and none accepted after the response. Events in between may or may not be included.
   * - A BIST start with traffic in flight
     - From the second cycle after the start packet's transfer, ``alloc_valid``, ``enq_ready`` and ``deq_valid`` are low, even if a transfer was waiting. The port selector and shaper refresh stop, and credits keep counting. Queued cells and pointers are lost. A reset must follow once the results are read.
   * - ``alloc_ready`` low
     - The offered pointer holds. No pointer is lost.
   * - ``deq_ready`` low
     - The output holds its cell. Grants stop with eight or nine cells granted and not transferred, and queues keep their cells. No pointer is freed until its transfer.
   * - ``cfg_out_ready`` low
     - The response holds, and no further request is accepted.
   * - A single-bit error in a link entry
     - Corrected, and counted in LINK_CORRECTED.
   * - A double-bit error in a link entry that a queue needs
     - The queue stops. Its remaining cells are lost until reset, every later packet for it is dropped, the port's packet lock is released, and the last dequeued cell carries the abort bit unless it ended its packet. Counted in LINK_UNCORRECTABLE.
   * - A single-bit or double-bit error in a free-list slot
     - A single error is corrected and counted. A slot with a double error is discarded and counted, and its pointer is not allocated again until reset.
