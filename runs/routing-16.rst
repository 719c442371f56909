Routing 16: the release attempt from commit e165da5
===================================================

``make signoff`` started from a clean clone of commit e165da5 at 01:44 UTC with an empty build folder, at seven threads a level, in one start. It carries the buffer manager's ``alloc_*`` budget of 52% outside and the top's capacitance margin of 25%, the two fixes of run routing-15.

Partitions
----------

Both partitions reached GDS in 7,117 s and pass sign-off:

.. code-block:: text

   SIGNOFF PASS tm_qsched: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS tm_bufmgr: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

tm_qsched was built from the same inputs as in routing-15 and came out figure for figure the same (setup +10.0 ps, hold +10.3 ps, 4,510.7 um2, 20.91 mW). tm_bufmgr, built to the new ``alloc_*`` budget, closes setup at +19.5 ps and hold at +13.0 ps with 3,866.7 um2 and 136.70 mW. Its routed timing ECO swapped 145 cells to SLVT for -9.6 ps. Its detailed routing took 5,362 s against 2,659 s in routing-15, most of it in a long tail of a few violations (8 from the seventh to the ninth pass).

The top
-------

The top's tree stage stopped in the repair after the tree:

.. code-block:: text

   [INFO RSZ-0046] Found 2101 endpoints with hold violations.
       final |       0 |    3032 |            0 |    +0.4% | -17.032 | -219.562 | u_config_decoder.request_tag[1]$_SDFFE_PN0P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 3032 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The repair may add buffers up to 20% of the design's instances unless told otherwise, and the top's hold repair needs about that many. Most of its 2,101 endpoints are the configuration decoder's registers, loaded straight from the ``cfg_in_*`` ports. Their leaf buffer (``clkbuf_leaf_43_core_clk_regs``, at x = 278 um on the south edge) hangs 48 um from its branch buffer on a 59.8 fF net, so at SS the decoder's registers are clocked 636.9 ps after the root against 523.5 ps for the register that the port budget counts from. With the flow's hold margin of 45 ps each port path then needs 60 to 85 ps of delay. Routing-15's top needed 2,860 buffers for the same repair and stayed under the cap. The setup repair before it ended at -35.0 ps on ``alloc_ready`` into the buffer manager (flow timing at placement parasitics, against -64.9 ps in routing-15).

The top's repair after the tree may now add buffers up to 40% of the instances (``flow/hooks/post_cts.tcl``). The run stopped there, so the top, its sign-off and the project's own checks have no result from this run, and release 1.1 is not built.
