Runs
====

Every run of the flow that decided something, oldest first. Timing is setup at SS (0.63 V, 100 C) with 32 ps uncertainty and 5% derates, in ps: with placement parasitics and ideal clocks up to detailed placement, and from sign-off's extracted parasitics, all modes, once a level reaches GDS. Hold is the worst of SS and FF. Overflow comes from global routing and the DRC count from detailed routing. Area is standard-cell area with the macros given apart.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
   * - synthesis-1
     - tm_qsched, 64 queues
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 6,793.7
   * - synthesis-2
     - tm_qsched, 40 queues
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 4,416.5
   * - placement-1
     - tm_qsched
     - detailed placement
     - -226.1
     - -410,695
     - 
     - 
     - 
     - 4,351.1 cells, 468 macros
   * - placement-1
     - tm_bufmgr
     - detailed placement
     - -212.4
     - -4,357.4
     - 
     - 
     - 
     - 2,681.7 cells, 6,742 macros
   * - placement-1
     - tm_slice
     - detailed placement
     - -139.0
     - -139.0
     - 11.8
     - 
     - 
     - 1,090.4 cells
   * - placement-2
     - tm_qsched
     - detailed placement
     - -3.9
     - -6.1
     - -6.7
     - 
     - 
     - 4,338.4 cells, 468 macros
   * - placement-2
     - tm_bufmgr
     - detailed placement
     - -0.7
     - -0.7
     - -3.6
     - 
     - 
     - 2,684.5 cells, 6,742 macros
   * - placement-2
     - tm_slice
     - detailed placement
     - -35.6
     - -35.6
     - 11.4
     - 
     - 
     - 1,091.7 cells
   * - routing-1
     - tm_bufmgr
     - GDS
     - -29.8
     - -29.8
     - -244.1 (shift)
     - 0
     - 0
     - 3,112.1 cells, 6,741.5 macros
   * - routing-1
     - tm_qsched
     - detailed routing (stopped)
     - -0.8 (global route)
     - 
     - 
     - 0
     - 
     - 
   * - routing-2
     - tm_qsched
     - GDS, ECO
     - -7.3
     - -8.3
     - +4.3
     - 0
     - 0
     - 4,609.0 cells, 468.2 macros
   * - routing-2
     - tm_bufmgr
     - GDS, ECO
     - +0.8
     - 0
     - +2.2
     - 0
     - 0
     - 3,073.7 cells, 6,741.5 macros
   * - routing-2
     - tm_slice
     - GDS, ECO
     - +20.2
     - 0
     - -14.7
     - 0
     - 0
     - 1,287.5 cells, five partitions
   * - routing-3
     - tm_qsched
     - GDS, ECO, from a clean checkout
     - +2.3
     - 0
     - -31.8
     - 0
     - 0
     - 4,556.2 cells, 468.2 macros
   * - routing-3
     - tm_bufmgr
     - GDS, ECO, from a clean checkout
     - -6.3
     - -15.7
     - -49.2
     - 0
     - 0
     - 3,108.7 cells, 6,741.5 macros
   * - routing-3
     - tm_slice
     - GDS, ECO, from a clean checkout
     - +4.0
     - 0
     - +9.6
     - 0
     - 0
     - 1,583.7 cells, five partitions
   * - placement-3
     - tm_qsched, density 0.62
     - global route
     - -73.6
     - -75,165
     - 
     - 0
     - 
     - 
   * - placement-3
     - tm_qsched, density 0.82
     - detailed placement
     - -43.8
     - -20,929
     - 
     - 
     - 
     - 
   * - placement-3
     - tm_bufmgr
     - global route
     - +9.8
     - 0
     - 
     - 0
     - 
     - 
   * - placement-3
     - tm_slice
     - global route
     - -18.4
     - -18.4
     - 
     - 0
     - 
     - 
   * - hold-eco-1
     - tm_bufmgr, routing-3 database
     - ECO, detailed route, sign-off timing
     - -6.2
     - 
     - -2.2
     - 
     - 0
     - 40 buffers added
   * - hold-eco-1
     - tm_qsched, routing-3 database
     - ECO, detailed route, own extraction
     - +2.2
     - 0
     - +8.0
     - 
     - 0
     - 57 buffers added
   * - routing-4
     - tm_qsched
     - GDS, sign-off
     - -4.4
     - -15.9
     - 5.2
     - 0
     - 0
     - 4,495.7 cells, 468 macros
   * - routing-4
     - tm_bufmgr
     - GDS, sign-off
     - -7.0
     - -19.8
     - -93.6
     - 0
     - 0
     - 3,721.1 cells, 6,742 macros
   * - routing-4
     - tm_slice
     - detailed routing; final report stopped
     - 0.0 (ECO)
     - 0
     - +6.0 (ECO)
     - 0
     - 0
     - 
   * - routing-5
     - tm_qsched
     - GDS, sign-off
     - -10.9
     - -43.9
     - 3.7
     - 0
     - 0
     - 4,496.7 cells, 468 macros
   * - routing-5
     - tm_bufmgr
     - GDS, sign-off
     - 4.7
     - 0
     - 0.1
     - 0
     - 0
     - 3,617.2 cells, 6,742 macros
   * - routing-5
     - tm_slice
     - GDS, sign-off
     - 4.9
     - 0
     - -96.8
     - 0
     - 0
     - 1,714 cells, 53,796 partitions
   * - routing-6
     - tm_qsched
     - GDS, sign-off
     - 1.1
     - 0
     - 8.0
     - 0
     - 0
     - 4,485.3 cells, 468 macros
   * - routing-6
     - tm_bufmgr
     - GDS, sign-off
     - 4.7
     - 0
     - 0.1
     - 0
     - 0
     - 3,617.2 cells, 6,742 macros
   * - routing-6
     - tm_slice
     - GDS, sign-off
     - 7.1
     - 0
     - 15.7
     - 0
     - 0
     - 1,784.7 cells, 53,796 partitions
   * - routing-7
     - tm_qsched
     - GDS, sign-off
     - 1.1
     - 0
     - 8.0
     - 0
     - 0
     - 4,485.3 cells, 468 macros
   * - routing-7
     - tm_bufmgr
     - GDS, sign-off
     - -2.1
     - -4.1
     - 1.7
     - 0
     - 0
     - 3,598.6 cells, 6,742 macros
   * - routing-7
     - tm_slice
     - GDS, sign-off
     - 12.3
     - 0
     - 22.5
     - 0
     - 0
     - 1,728.7 cells, 53,796 partitions
   * - routing-8
     - tm_qsched
     - GDS, sign-off
     - 10.5
     - 0
     - 10.5
     - 0
     - 0
     - 4,496.5 cells, 468 macros
   * - routing-8
     - tm_bufmgr
     - GDS, sign-off
     - 20.2
     - 0
     - 9.1
     - 0
     - 0
     - 3,596.1 cells, 6,742 macros
   * - routing-8
     - tm_slice
     - GDS, sign-off
     - 24.5
     - 0
     - 34.1
     - 0
     - 0
     - 1,680.5 cells, 53,796 partitions
   * - routing-9
     - tm_qsched
     - GDS, sign-off
     - 10.0
     - 0
     - 10.5
     - 0
     - 0
     - 4,496.5 cells, 468 macros
   * - routing-9
     - tm_bufmgr
     - GDS, sign-off
     - 13.1
     - 0
     - 10.6
     - 0
     - 0
     - 3,596.2 cells, 6,742 macros
   * - routing-9
     - tm_slice
     - GDS, sign-off
     - 12.5
     - 0
     - 14.8
     - 0
     - 0
     - 1,717.3 cells, 53,796 partitions
   * - routing-10
     - tm_qsched
     - GDS, sign-off
     - 10.0
     - 0
     - 10.5
     - 0
     - 0
     - 4,496.5 cells, 468 macros
   * - routing-10
     - tm_bufmgr
     - GDS, sign-off
     - 13.1
     - 0
     - 10.6
     - 0
     - 0
     - 3,596.2 cells, 6,742 macros
   * - routing-10
     - tm_slice
     - GDS, sign-off
     - 21.5
     - 0
     - 21.0
     - 0
     - 0
     - 1,630.1 cells, 53,796 partitions
   * - routing-11
     - tm_qsched
     - GDS, sign-off
     - 10.0
     - 0
     - 10.5
     - 0
     - 0
     - 4,496.5 cells, 468 macros
   * - routing-11
     - tm_bufmgr
     - GDS, sign-off
     - 11.7
     - 0
     - 10.0
     - 0
     - 0
     - 3,626.0 cells, 6,742 macros
   * - routing-11
     - tm_slice
     - GDS, sign-off
     - 30.6
     - 0
     - 22.1
     - 0
     - 0
     - 1,633.0 cells, 53,796 partitions
   * - routing-12
     - tm_qsched
     - GDS, sign-off
     - 10.0
     - 0
     - 10.5
     - 0
     - 0
     - 4,496.5 cells, 468 macros
   * - routing-12
     - tm_bufmgr
     - GDS, sign-off
     - 10.1
     - 0
     - 14.6
     - 0
     - 0
     - 3,810.9 cells, 6,742 macros
   * - routing-12
     - tm_slice
     - GDS, sign-off
     - 12.4
     - 0
     - 28.7
     - 0
     - 0
     - 1,617.8 cells, 53,796 partitions
   * - routing-13
     - tm_qsched
     - GDS, sign-off
     - 10.0
     - 0
     - 10.5
     - 0
     - 0
     - 4,496.5 cells, 468 macros
   * - routing-13
     - tm_bufmgr
     - GDS, sign-off
     - 10.1
     - 0
     - 14.6
     - 0
     - 0
     - 3,810.9 cells, 6,742 macros
   * - routing-13
     - tm_slice
     - GDS, sign-off
     - 20.6
     - 0
     - 28.5
     - 0
     - 0
     - 1,619.4 cells, 53,796 partitions
   * - views-1
     - tm_qsched
     - global route
     - 9.6
     - 0
     - 15.0
     - 0
     - 
     - 
   * - views-1
     - tm_bufmgr
     - global route
     - 10.5
     - 0
     - 24.1
     - 0
     - 
     - 
   * - views-1
     - tm_slice, without anchors (on routing-13 partitions)
     - global route
     - 13.6
     - 0
     - 44.9
     - 0
     - 
     - 
   * - views-1
     - tm_slice, selector anchors (on routing-13 partitions)
     - global route
     - 25.7
     - 0
     - 45.0
     - 0
     - 
     - 
   * - routing-14
     - tm_qsched
     - hold ECO, stopped
     - -13.0
     - 
     - 1.7
     - 0
     - 
     - 
   * - routing-15
     - tm_qsched
     - GDS, sign-off
     - 10.0
     - 0
     - 10.3
     - 0
     - 0
     - 4,510.7 cells
   * - routing-15
     - tm_bufmgr
     - GDS, sign-off
     - 25.5
     - 0
     - 11.8
     - 0
     - 0
     - 3,834.1 cells
   * - routing-15
     - tm_slice
     - GDS, sign-off (fail)
     - -16.8
     - -16.8
     - 29.6
     - 0
     - 0
     - 1,751.1 cells, partitions
   * - routing-16
     - tm_qsched
     - GDS, sign-off
     - 10.0
     - 0
     - 10.3
     - 0
     - 0
     - 4,510.7 cells
   * - routing-16
     - tm_bufmgr
     - GDS, sign-off
     - 19.5
     - 0
     - 13.0
     - 0
     - 0
     - 3,866.7 cells
   * - routing-16
     - tm_slice
     - clock tree, stopped (buffer cap)
     - -35.0
     - -50.6
     - -17.0
     - 
     - 
     - 
   * - routing-16
     - tm_slice, trial on the run's partitions with the new views
     - GDS, sign-off
     - 14.1
     - 0
     - 26.7
     - 0
     - 0
     - 1,757.1 cells, partitions
   * - clock-balance-2
     - tm_bufmgr, routing-16's placement, four sinks a macro-tree cluster
     - global routing
     - 10.1
     - 0
     - 23.8
     - 0
     - 
     - 10,720 with macros
   * - clock-balance-2
     - tm_bufmgr, routing-16's placement, two sinks a macro-tree cluster
     - global routing
     - 11.0
     - 0
     - 25.0
     - 0
     - 
     - 10,682 with macros
   * - routing-17
     - tm_qsched
     - GDS, sign-off
     - 13.6
     - 0
     - 11.4
     - 0
     - 0
     - 4,177.3 cells
   * - routing-17
     - tm_bufmgr
     - GDS, sign-off
     - 17.6
     - 0
     - 12.9
     - 0
     - 0
     - 3,828.8 cells
   * - routing-17
     - tm_slice
     - GDS, sign-off
     - 39.0
     - 0
     - 27.5
     - 0
     - 0
     - 1,788.7 cells, partitions
   * - routing-18
     - tm_qsched
     - GDS, sign-off, release
     - 13.6
     - 0
     - 11.4
     - 0
     - 0
     - 4,177.3 cells
   * - routing-18
     - tm_bufmgr
     - GDS, sign-off, release
     - 17.6
     - 0
     - 12.9
     - 0
     - 0
     - 3,828.8 cells
   * - routing-18
     - tm_slice
     - GDS, sign-off, release
     - 39.0
     - 0
     - 27.5
     - 0
     - 0
     - 1,788.7 cells, partitions

The worst top-level path of placement 2 runs from the last flop of a top scan chain in the band to the ``scan_out_top[1]`` pin on the north edge, timed in func mode against the 40% output budget, with an unbuffered wire of 567 ps. Every functional path of the top meets timing. The fast corner shows -4.3 ps setup on the same kind of path.
