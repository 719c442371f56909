// Buffer manager partition: link memory, free lists and allocation
module tm_bufmgr
  import tm_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,
  input  logic                          scan_en,
  input  logic [SCAN_CHAINS_BUFMGR-1:0] scan_in,
  output logic [SCAN_CHAINS_BUFMGR-1:0] scan_out,

  // allocation
  output logic                          alloc_valid,
  output logic [POINTER_WIDTH-1:0]      alloc_pointer,
  input  logic                          alloc_ready,

  // link write from the hazard tracker
  input  logic                          link_write_valid,
  input  logic [POINTER_WIDTH-1:0]      link_write_pointer,
  input  logic [LINK_DATA_WIDTH-1:0]    link_write_data,

  // link read from the grant register
  input  logic                          link_read_valid,
  input  logic [POINTER_WIDTH-1:0]      link_read_pointer,

  // return register
  output logic                          return_valid,
  output logic [POINTER_WIDTH-1:0]      return_pointer,
  output logic [LINK_DATA_WIDTH-1:0]    return_data,
  output logic                          return_corrected,
  output logic                          return_uncorrectable,

  // freed pointers: dequeue transfers and drops
  input  logic                          free_valid,
  input  logic [POINTER_WIDTH-1:0]      free_pointer,
  input  logic                          drop_valid,
  input  logic [POINTER_WIDTH-1:0]      drop_pointer,

  // pointers not handed out
  output logic [COUNT_WIDTH-1:0]        free_count,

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
