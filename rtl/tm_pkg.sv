// Slice constants and field layouts
package tm_pkg;

  // sizes
  localparam int PORTS = 4;
  localparam int QUEUES_PER_PORT = 40;
  localparam int QUEUE_WIDTH = 6;
  localparam int PORT_WIDTH = 2;
  localparam int POINTER_WIDTH = 12;
  localparam int CELLS = 4096;
  localparam int COUNT_WIDTH = 13;
  localparam int BANKS = 4;
  localparam int BANK_ENTRY_WIDTH = 10;
  localparam int SWEEP_CYCLES = 128;

  // cell metadata: {opaque[1:0], precedence[1:0], bytes_minus_one[7:0], eop, sop}
  localparam int META_WIDTH = 14;
  localparam int META_SOP = 0;
  localparam int META_EOP = 1;
  localparam int META_BYTES_LSB = 2;
  localparam int META_PRECEDENCE_LSB = 10;
  localparam int META_OPAQUE_LSB = 12;

  // link entry: {check[5:0], meta[13:0], next_pointer[11:0]}
  localparam int LINK_DATA_WIDTH = 26;
  localparam int LINK_CHECK_WIDTH = 6;
  localparam int LINK_ENTRY_WIDTH = 32;

  // free-list slot: {check[4:0], bank_entry[9:0]}, four slots a word
  localparam int FREE_CHECK_WIDTH = 5;
  localparam int FREE_SLOT_WIDTH = 15;
  localparam int FREE_SLOTS_PER_WORD = 4;

  // enqueue stream: {packet_cells_minus_one[5:0], meta[13:0], port[1:0], queue[5:0], pointer[11:0]}
  localparam int ENQ_WIDTH = 40;
  localparam int ENQ_QUEUE_LSB = 12;
  localparam int ENQ_PORT_LSB = 18;
  localparam int ENQ_META_LSB = 20;
  localparam int ENQ_CELLS_LSB = 34;

  // dequeue stream: {abort, mark, meta[13:0], port[1:0], queue[5:0], pointer[11:0]}
  localparam int DEQ_WIDTH = 36;
  localparam int DEQ_MARK = 34;
  localparam int DEQ_ABORT = 35;

  // configuration packet: {opcode[1:0], target[3:0], tag[9:0], address[15:0], data[31:0]}
  localparam int CFG_WIDTH = 64;
  localparam int CFG_ADDRESS_LSB = 32;
  localparam int CFG_TAG_LSB = 48;
  localparam int CFG_TARGET_LSB = 58;
  localparam int CFG_OPCODE_LSB = 62;
  localparam int CFG_RESPONSE_ERROR = 62;
  localparam int CFG_RESPONSE_WRITE = 63;
  localparam logic [1:0] OPCODE_READ = 2'd0;
  localparam logic [1:0] OPCODE_WRITE = 2'd1;
  localparam logic [3:0] TARGET_TOP = 4'd0;
  localparam logic [3:0] TARGET_BUFMGR = 4'd1;
  localparam logic [3:0] TARGET_BIST = 4'd2;
  localparam logic [3:0] TARGET_QSCHED0 = 4'd4;

  // partition configuration bus
  localparam int BUS_ADDRESS_WIDTH = 16;
  localparam int BUS_DATA_WIDTH = 32;
  localparam logic [15:0] BIST_RESULT_BASE = 16'hF000;

  // memory BIST step
  localparam int BIST_ADDRESS_WIDTH = 7;
  localparam int BIST_MACROS = 32;

  // scan chains per partition
  localparam int SCAN_CHAINS_QSCHED = 16;
  localparam int SCAN_CHAINS_BUFMGR = 12;
  localparam int SCAN_CHAINS_TOP = 8;

  // egress credits
  localparam int CREDIT_WIDTH = 10;
  localparam int CREDIT_LIMIT_RESET = 32;

endpackage
