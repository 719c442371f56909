Integration notes
=================

The slice is delivered as one hard block, ``tm_slice``, about 378 um by 188 um. It sits between the packet buffer on its south edge, the four MACs' credit returns on its east edge and the chip's test controller on its north edge. It runs on one functional clock and has one supply domain. Every port and stream is defined in the interface specification (Interface and registers).

Pins
----

.. list-table:: Pin order
   :header-rows: 1

   * - Edge
     - Order
     - Groups
   * - South
     - West to east
     - Allocation (``alloc_*``), enqueue (``enq_*``), dequeue (``deq_*``), then ``clk``, ``scan_clk`` and ``rst_n`` at the centre, then configuration in (``cfg_in_*``) and configuration out (``cfg_out_*``)
   * - East
     - South to north, about the middle of the edge
     - ``credit_return[3:0]``
   * - North
     - West to east
     - ``test_mode``, ``scan_en``, ``scan_in_*``, ``scan_out_*``, ``test_bist_done``, ``test_bist_fail``

The south-edge groups follow the packet buffer's own pin order. The order of the bits within a group is given in the interface specification (Ports). Exact pin positions and layers are in the LEF.

Port budgets
------------

The slice is closed on the assumption that the chip leaves it the share of the period below. Every port is assumed to be driven by a ``BUFx4_ASAP7_75t_R`` and to carry a load of 6 fF.

.. list-table:: Top-level port budgets, func and mbist modes
   :header-rows: 1

   * - Ports
     - Outside the slice
     - Inside the slice
   * - South-edge streams (``alloc_*``, ``enq_*``, ``deq_*``, ``cfg_in_*``, ``cfg_out_*``)
     - 40% (427 ps)
     - 60% (640 ps)
   * - ``credit_return``
     - 55% (587 ps)
     - 45% (480 ps)
   * - ``scan_in_*``, ``scan_out_*`` (shift mode, ``scan_clk``)
     - 40% of 10 ns
     - 60% of 10 ns

``credit_return`` is registered at the east edge before it travels to the port selector. ``test_mode`` and ``scan_en`` are held static in each mode and are not timed.

Clock
-----

The slice has one functional clock, ``clk``, at 937.5 MHz (1.0667 ns). The scan clock ``scan_clk`` (100 MHz) enters on its own pin, and the clock mux at the root selects it when ``test_mode`` is 1. Both pins are at the centre of the south edge, next to the root. The Liberty view carries the slice's clock insertion delay, and the chip tree must balance to it.

Reset
-----

``rst_n`` is synchronous to ``clk`` and active low, so the chip must release it from its own reset synchronizer in the ``clk`` domain. Hold it low for the minimum length given in the interface specification (Reset), with ``test_mode`` at 0.

The same ``rst_n`` must also reset the packet buffer's pointer and stream logic and the MACs' credit logic. The slice comes out of reset with every pointer free. If the packet buffer kept a pointer handed out before the reset, the slice would hand it out a second time. The slice also ignores credit pulses while it is in reset, and its credit counters restart at their limits. The MACs' credit logic must restart with it, or those credits are lost.

Dequeue
-------

The packet buffer may assert ``deq_ready`` for a cell only when its read of that cell is complete, or when that read is ordered ahead of any later write to the same pointer. The slice frees the pointer on the dequeue transfer and can offer it on the allocation stream a few cycles later. A read still waiting behind other reads would then see the new cell.

Memory BIST
-----------

BIST destroys the queue contents and must be followed by a reset. Run it in this order:

1. Write 1 to bit 0 of BIST_CONTROL (target 2, address 0x0000) with a configuration packet. The allocation, enqueue and dequeue streams close shortly after, as the interface specification (Memory BIST) states.
2. Wait for ``test_bist_done``, or poll BIST_STATUS until its done bit is set.
3. Read ``test_bist_fail`` or BIST_STATUS. If a macro failed, read BIST_RESULT of each macro for its fail flag and first failing address. BIST_CYCLES gives the run time.
4. Reset the slice, the packet buffer and the MACs together with ``rst_n``. The reset clears the results and restarts the slice empty, which is why the results are read first.

Scan
----

Scan uses ``test_mode``, ``scan_en`` and ``scan_clk``. ``test_mode`` and ``scan_en`` are static in each mode. Set them before the mode starts and hold them through it.

.. list-table:: Test modes
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clock
   * - Shift
     - 1
     - 1
     - ``scan_clk``, 100 MHz
   * - Capture
     - 1
     - 0
     - ``scan_clk``, 100 MHz
   * - Functional and memory BIST
     - 0
     - 0
     - ``clk``, 937.5 MHz

Each partition has its own chains on its own pins: 16 for each scheduler (``scan_in_qsched0`` to ``scan_in_qsched3``), 12 for the buffer manager (``scan_in_bufmgr``) and 8 for the top (``scan_in_top``), with the matching ``scan_out_*``. A chain holds at most 400 flip-flops. The chains are stitched after placement, and a level whose chains are not yet stitched drives its scan outputs low.

Power
-----

The slice's grid ends in straps on M8 and M9. Its static drop is closed on the assumption of flip-chip bumps on a 40 um pitch for each rail, with VDD and VSS offset by 20 um, and with the footprint of each bump pad on the M9 straps as a feed point. The drop budget inside the slice is 3%, of which 2% is in the top grid and 1% inside each partition. A chip bump plan that differs from this assumption needs a new drop analysis of the slice.

Hand-off views
--------------

Each partition's views are written by ``make flow-final`` into ``build/flow/handoff/``, from the partition's routed database after its timing ECO. The top is built on these views. The top's own views are its final results in ``build/flow/tm_slice/results/asap7/tm_slice/base/``.

.. list-table:: Views per level
   :header-rows: 1

   * - View
     - File
     - Use
   * - GDS
     - ``NAME.gds``
     - Layout. The ASAP7 register-file macros have no layout in the platform and remain empty cells.
   * - LEF
     - ``NAME.lef``
     - Abstract for placement and routing, with every layer that the partition uses blocked over it
   * - Liberty, slow, typical and fast
     - ``NAME_slow.lib``, ``NAME_typical.lib``, ``NAME_fast.lib``
     - Timing model, one file per corner, each written in a session of its own from an SDC without a driving cell on the clock port
   * - Verilog netlist
     - ``NAME.v``
     - Gate-level simulation, equivalence and flat timing
   * - SPEF
     - ``NAME.spef``
     - Extracted parasitics for flat timing (one set of extraction rules serves every corner)
   * - SDC
     - ``NAME.sdc``, and ``constraints/NAME/NAME.sdc`` with ``SIGNOFF_MODE`` set to func, shift, capture or mbist
     - Constraints as the flow read them, and the source for each mode
   * - Pin order
     - ``flow/pin_order.tcl``
     - Pin sides and order, as listed above
   * - Budgets
     - ``flow/budgets.tcl``
     - Port budgets of the top and the partitions, including the three cross-partition paths
   * - Scan chain and memory map
     - ``doc/test_maps.rst``
     - Which chain holds which registers, and where each register file, its BIST collar and its read-data register sit
