Routing 1: first routed buffer manager
======================================

The buffer manager was taken through the clock tree, global and detailed routing to GDS for the first time (run routing-1, 6 threads, 64 minutes to GDS, 46 of them in detailed routing), and the full sign-off command was run on it. The scheduler was stopped in detailed routing once the buffer manager's result showed faults that both partitions share.

The flow's own figures were close to closure. Global routing had no overflow (27% of the resources used), detailed routing ended with no violation, the clock-tree step inserted 2,030 hold buffers and setup at SS was -29.8 ps on one path::

    Startpoint: g_bank[3].u_bank.u_free_list.line_valid[2]
    Endpoint:   u_allocator.offer_pointer[10]
    slack -29.76

Sign-off showed that the layout was wrong in ways the flow does not see:

.. list-table::
   :header-rows: 1

   * - Check
     - Tool's line
     - Cause
     - Fix
   * - equiv, rtl
     - 46 of 3504 macro inputs differ from the synthesised netlist: ...u_macro/rclk, .../wclk
     - The hook that hangs register-file clocks on the register tree took the nearest register's leaf net, which was often behind a read-data clock gate, so the memory clock stopped with the gate.
     - Only leaf nets that reach the clock port through buffers are taken, and each register file gets its own buffer beside that leaf's buffer.
   * - clocks
     - slew/func/TT: 103.69 ps (at most 60), ...read_data[28]/CLK; 11 of 3043 pins over
     - The two clock pins of a register file load 50 fF, several times a leaf net's flops.
     - The register file's own clock buffer.
   * - electrical
     - slew/func/SS: 3201 pins over; worst return_pointer[10]/SE 56.62 ns
     - The flow ran the SDC in func mode, where scan_en is held by case analysis, so its net was never buffered.
     - The flow runs the SDC in mode flow, which times test_mode and scan_en as static inputs.
   * - slack
     - hold/shift/SS: -0.244 ns, ...u_free_list.tail[4]/QN to ...observe[0]/SI; 34 of 3059 endpoints miss
     - The observation flops are clocked only in test mode, so in func mode the flow never repaired their scan inputs.
     - Mode flow leaves test_mode free, which clocks them.
   * - constrained
     - endpoints/func: 13 endpoints are unconstrained: ...read_data[16]/SI
     - A flop after an observation flop (stopped in func) or after a read-data register (stopped in capture) has a scan input timed in no mode.
     - Chains start with free flops and end with one stopped class only.
   * - structure
     - 32 unread inputs: bus_write_data[0] ...
     - Every register of the buffer manager is read-only, so the request bus's write data is unused there.
     - Listed under allow, with that reason.
   * - bench and the checks built on it
     - Cannot find file containing module: 'fakeregfile_64x64'
     - The partition's bench is the slice's, which needs both register-file models.
     - Both models are named in each partition's configuration.

DRC, LVS, routing, placement, grid, crossings, macros, parasitics and corners passed. The one setup miss is left to the timing ECO that now runs on the routed database. Both partitions were started again from synthesis with these fixes (routing-2).
