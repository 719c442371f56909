// Registers of the top and the BIST sequencer
module tm_slice_registers
  import tm_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // access from the configuration decoder
  input  logic                                select_top,
  input  logic                                select_bist,
  input  logic [BUS_ADDRESS_WIDTH-1:0]        address,
  input  logic [7:0]                          write_data,
  input  logic                                write,
  output logic                                known,
  output logic                                writable,
  output logic [BUS_DATA_WIDTH-1:0]           read_data,

  // egress credits
  output logic [PORTS-1:0]                    limit_write,
  output logic [7:0]                          limit_data,
  input  logic [PORTS-1:0][7:0]               credit_limit,
  input  logic [PORTS-1:0][CREDIT_WIDTH-1:0]  credit_count,

  // stream events
  input  logic                                enqueue_transfer,
  input  logic                                dequeue_transfer,

  // status
  input  logic                                slice_ready,
  input  logic                                bist_running,
  input  logic                                bist_done,
  input  logic                                bist_fail,
  input  logic [BUS_DATA_WIDTH-1:0]           bist_cycles
);

  localparam logic [BUS_DATA_WIDTH-1:0] IDENTITY = 32'h544D_0001;

  // top addresses
  localparam logic [15:0] ADDRESS_IDENTITY = 16'h0000;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0001;
  localparam logic [15:0] ADDRESS_CREDIT_LIMIT = 16'h0010;
  localparam logic [15:0] ADDRESS_CREDIT_COUNT = 16'h0014;
  localparam logic [15:0] ADDRESS_ENQUEUE_COUNT = 16'h0020;
  localparam logic [15:0] ADDRESS_DEQUEUE_COUNT = 16'h0021;

  // sequencer addresses
  localparam logic [15:0] ADDRESS_BIST_CONTROL = 16'h0000;
  localparam logic [15:0] ADDRESS_BIST_STATUS = 16'h0001;
  localparam logic [15:0] ADDRESS_BIST_CYCLES = 16'h0002;

  logic                      enqueue_event;
  logic                      dequeue_event;
  logic [BUS_DATA_WIDTH-1:0] enqueue_count;
  logic [BUS_DATA_WIDTH-1:0] dequeue_count;
  logic                      limit_group;
  logic                      count_group;
  logic [PORT_WIDTH-1:0]     credit_port;

  // Register the transfers before counting them, because the ready pins
  // arrive late in the cycle. The counts stay ahead of any later request.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enqueue_event <= 1'b0;
      dequeue_event <= 1'b0;
      enqueue_count <= '0;
      dequeue_count <= '0;
    end else begin
      enqueue_event <= enqueue_transfer;
      dequeue_event <= dequeue_transfer;
      if (enqueue_event) begin
        enqueue_count <= enqueue_count + 1'b1;
      end
      if (dequeue_event) begin
        dequeue_count <= dequeue_count + 1'b1;
      end
    end
  end

  // decode the credit registers by address bits
  assign limit_group = address[15:2] == ADDRESS_CREDIT_LIMIT[15:2];
  assign count_group = address[15:2] == ADDRESS_CREDIT_COUNT[15:2];
  assign credit_port = address[PORT_WIDTH-1:0];

  always_comb begin
    known = 1'b0;
    writable = 1'b0;
    read_data = '0;
    if (select_top) begin
      if (address == ADDRESS_IDENTITY) begin
        known = 1'b1;
        read_data = IDENTITY;
      end
      if (address == ADDRESS_STATUS) begin
        known = 1'b1;
        read_data = {28'b0, bist_fail, bist_done, bist_running, slice_ready};
      end
      if (limit_group) begin
        known = 1'b1;
        writable = 1'b1;
        read_data = 32'(credit_limit[credit_port]);
      end
      if (count_group) begin
        known = 1'b1;
        read_data = 32'(credit_count[credit_port]);
      end
      if (address == ADDRESS_ENQUEUE_COUNT) begin
        known = 1'b1;
        read_data = enqueue_count;
      end
      if (address == ADDRESS_DEQUEUE_COUNT) begin
        known = 1'b1;
        read_data = dequeue_count;
      end
    end
    if (select_bist) begin
      if (address == ADDRESS_BIST_CONTROL) begin
        known = 1'b1;
        writable = 1'b1;
      end
      if (address == ADDRESS_BIST_STATUS) begin
        known = 1'b1;
        read_data = {29'b0, bist_fail, bist_done, bist_running};
      end
      if (address == ADDRESS_BIST_CYCLES) begin
        known = 1'b1;
        read_data = bist_cycles;
      end
    end
  end

  // apply accepted writes
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      limit_write[port] = write & select_top & limit_group & (credit_port == PORT_WIDTH'(port));
    end
  end

  assign limit_data = write_data;

endmodule
