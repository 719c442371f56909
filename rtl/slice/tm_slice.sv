// Egress traffic manager slice
module tm_slice
  import tm_pkg::*;
(
  // clock, reset and test control
  input  logic                          clk,
  input  logic                          scan_clk,
  input  logic                          rst_n,
  input  logic                          test_mode,
  input  logic                          scan_en,

  // allocation stream
  output logic                          alloc_valid,
  input  logic                          alloc_ready,
  output logic [POINTER_WIDTH-1:0]      alloc_pointer,

  // enqueue stream
  input  logic                          enq_valid,
  output logic                          enq_ready,
  input  logic [ENQ_WIDTH-1:0]          enq_data,

  // dequeue stream
  output logic                          deq_valid,
  input  logic                          deq_ready,
  output logic [DEQ_WIDTH-1:0]          deq_data,

  // configuration packets
  input  logic                          cfg_in_valid,
  output logic                          cfg_in_ready,
  input  logic [CFG_WIDTH-1:0]          cfg_in_data,
  output logic                          cfg_out_valid,
  input  logic                          cfg_out_ready,
  output logic [CFG_WIDTH-1:0]          cfg_out_data,

  // egress credits from the MACs
  input  logic [PORTS-1:0]              credit_return,

  // test status
  output logic                          test_bist_done,
  output logic                          test_bist_fail,

  // scan chains, each partition on its own pins
  input  logic [SCAN_CHAINS_QSCHED-1:0] scan_in_qsched0,
  input  logic [SCAN_CHAINS_QSCHED-1:0] scan_in_qsched1,
  input  logic [SCAN_CHAINS_QSCHED-1:0] scan_in_qsched2,
  input  logic [SCAN_CHAINS_QSCHED-1:0] scan_in_qsched3,
  input  logic [SCAN_CHAINS_BUFMGR-1:0] scan_in_bufmgr,
  input  logic [SCAN_CHAINS_TOP-1:0]    scan_in_top,
  output logic [SCAN_CHAINS_QSCHED-1:0] scan_out_qsched0,
  output logic [SCAN_CHAINS_QSCHED-1:0] scan_out_qsched1,
  output logic [SCAN_CHAINS_QSCHED-1:0] scan_out_qsched2,
  output logic [SCAN_CHAINS_QSCHED-1:0] scan_out_qsched3,
  output logic [SCAN_CHAINS_BUFMGR-1:0] scan_out_bufmgr,
  output logic [SCAN_CHAINS_TOP-1:0]    scan_out_top
);

endmodule
