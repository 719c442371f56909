// Queue scheduler partition, one per port
module tm_qsched
  import tm_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,
  input  logic                          scan_en,
  input  logic [SCAN_CHAINS_QSCHED-1:0] scan_in,
  output logic [SCAN_CHAINS_QSCHED-1:0] scan_out,

  // enqueue from the front end
  input  logic                          enq_valid,
  input  logic [POINTER_WIDTH-1:0]      enq_pointer,
  input  logic [QUEUE_WIDTH-1:0]        enq_queue,
  input  logic [META_WIDTH-1:0]         enq_meta,
  input  logic [5:0]                    enq_cells,
  output logic                          enq_hold,

  // shared-buffer occupancy
  input  logic [COUNT_WIDTH-1:0]        free_count,

  // link write behind the old tail, and freed pointers of dropped cells
  output logic                          link_write_valid,
  output logic [POINTER_WIDTH-1:0]      link_write_pointer,
  output logic [LINK_DATA_WIDTH-1:0]    link_write_data,
  output logic                          drop_valid,
  output logic [POINTER_WIDTH-1:0]      drop_pointer,

  // candidate register
  output logic                          cand_valid,
  output logic [QUEUE_WIDTH-1:0]        cand_queue,
  output logic [POINTER_WIDTH-1:0]      cand_pointer,
  output logic [META_WIDTH-1:0]         cand_meta,
  output logic                          cand_returning,
  output logic                          cand_mark,

  // grant register of the port selector
  input  logic                          grant_valid,
  input  logic [QUEUE_WIDTH-1:0]        grant_queue,

  // next head back from link memory, through the hazard tracker
  input  logic                          head_valid,
  input  logic [QUEUE_WIDTH-1:0]        head_queue,
  input  logic [POINTER_WIDTH-1:0]      head_pointer,
  input  logic [META_WIDTH-1:0]         head_meta,
  input  logic                          head_error,
  output logic                          abort_valid,

  // configuration bus
  input  logic                          bus_valid,
  input  logic                          bus_write,
  input  logic [BUS_ADDRESS_WIDTH-1:0]  bus_address,
  input  logic [BUS_DATA_WIDTH-1:0]     bus_write_data,
  output logic                          bus_response_valid,
  output logic                          bus_response_error,
  output logic [BUS_DATA_WIDTH-1:0]     bus_read_data,

  // memory BIST step
  input  logic                          bist_mode,
  input  logic                          bist_valid,
  input  logic                          bist_write,
  input  logic [BIST_ADDRESS_WIDTH-1:0] bist_address,
  input  logic                          bist_data,
  output logic                          bist_fail,

  // reset sweep finished
  output logic                          ready
);

endmodule
