// Scheduler configuration registers
module tm_qsched_registers
  import tm_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,

  // configuration bus
  input  logic                                         bus_valid,
  input  logic                                         bus_write,
  input  logic [BUS_ADDRESS_WIDTH-1:0]                 bus_address,
  input  logic [BUS_DATA_WIDTH-1:0]                    bus_write_data,
  output logic                                         bus_response_valid,
  output logic                                         bus_response_error,
  output logic [BUS_DATA_WIDTH-1:0]                    bus_read_data,

  // queue table
  input  logic [QUEUES_PER_PORT-1:0][COUNT_WIDTH-1:0]  depth,
  input  logic [QUEUES_PER_PORT-1:0][2:0]              weight_shift,
  input  logic [QUEUES_PER_PORT-1:0]                   stopped,
  input  logic [QUEUES_PER_PORT-1:0]                   head_known,
  input  logic [QUEUES_PER_PORT-1:0]                   in_flight,
  input  logic [QUEUES_PER_PORT-1:0]                   dropping,
  output logic                                         weight_valid,
  output logic [QUEUE_WIDTH-1:0]                       weight_queue,
  output logic [2:0]                                   weight_value,
  output logic [COUNT_WIDTH-1:0]                       mark_threshold,

  // tail memory access
  output logic                                         tail_start,
  output logic                                         tail_write,
  output logic                                         tail_share,
  output logic [QUEUE_WIDTH-1:0]                       tail_queue,
  output logic [3:0]                                   tail_data,
  input  logic                                         tail_done,
  input  logic [31:0]                                  tail_read_data,

  // shaper memory access
  output logic                                         shaper_start,
  output logic                                         shaper_write,
  output logic [2:0]                                   shaper_field,
  output logic [QUEUE_WIDTH-1:0]                       shaper_queue,
  output logic [11:0]                                  shaper_data,
  input  logic                                         shaper_done,
  input  logic [31:0]                                  shaper_read_data,

  // BIST results of the two memories
  input  logic                                         tail_fail,
  input  logic [6:0]                                   tail_fail_address,
  input  logic                                         shaper_fail,
  input  logic [6:0]                                   shaper_fail_address
);

  // register numbers, the high byte of a per-queue address
  localparam logic [7:0] REGISTER_DEPTH = 8'h00;
  localparam logic [7:0] REGISTER_DROP_COUNT = 8'h01;
  localparam logic [7:0] REGISTER_SHARE_SHIFT = 8'h02;
  localparam logic [7:0] REGISTER_WEIGHT_SHIFT = 8'h03;
  localparam logic [7:0] REGISTER_SHAPER_RATE = 8'h04;
  localparam logic [7:0] REGISTER_QUANTUM = 8'h06;
  localparam logic [7:0] REGISTER_DEFICIT = 8'h08;
  localparam logic [7:0] REGISTER_QUEUE_STATUS = 8'h09;
  localparam logic [15:0] ADDRESS_MARK_THRESHOLD = 16'h1000;
  localparam logic [COUNT_WIDTH-1:0] MARK_THRESHOLD_RESET = COUNT_WIDTH'(4096);

  logic                           request_valid;
  logic                           request_write;
  logic [BUS_ADDRESS_WIDTH-1:0]   request_address;
  logic [COUNT_WIDTH-1:0]         request_data;

  logic [7:0]                     number;
  logic [QUEUE_WIDTH-1:0]         queue;
  logic                           queue_known;
  logic                           is_depth;
  logic                           is_tail;
  logic                           is_weight;
  logic                           is_shaper;
  logic                           is_status;
  logic                           is_mark;
  logic                           is_bist;
  logic                           read_only;
  logic                           error;
  logic [BUS_DATA_WIDTH-1:0]      table_data;
  logic [BUS_DATA_WIDTH-1:0]      local_data;

  // take one request at a time, held until the next
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_write <= 1'b0;
      request_address <= '0;
      request_data <= '0;
    end else begin
      request_valid <= bus_valid;
      if (bus_valid) begin
        request_write <= bus_write;
        request_address <= bus_address;
        request_data <= bus_write_data[COUNT_WIDTH-1:0];
      end
    end
  end

  // decode the address
  assign number = request_address[15:8];
  assign queue = request_address[QUEUE_WIDTH-1:0];
  assign queue_known = request_address[7:0] < 8'(QUEUES_PER_PORT);

  assign is_depth = queue_known & (number == REGISTER_DEPTH);
  assign is_tail = queue_known & ((number == REGISTER_DROP_COUNT) | (number == REGISTER_SHARE_SHIFT));
  assign is_weight = queue_known & (number == REGISTER_WEIGHT_SHIFT);
  assign is_shaper = queue_known & (number >= REGISTER_SHAPER_RATE) & (number <= REGISTER_DEFICIT);
  assign is_status = queue_known & (number == REGISTER_QUEUE_STATUS);
  assign is_mark = request_address == ADDRESS_MARK_THRESHOLD;
  assign is_bist = request_address[15:1] == BIST_RESULT_BASE[15:1];

  assign read_only = is_depth | is_status | is_bist
                   | (is_tail & (number == REGISTER_DROP_COUNT))
                   | (is_shaper & (number > REGISTER_QUANTUM));
  assign error = ~(is_depth | is_tail | is_weight | is_shaper | is_status | is_mark | is_bist)
               | (request_write & read_only);

  // start an access to one of the memories
  assign tail_start = request_valid & is_tail & ~error;
  assign tail_write = request_write;
  assign tail_share = number == REGISTER_SHARE_SHIFT;
  assign tail_queue = queue;
  assign tail_data = request_data[3:0];

  assign shaper_start = request_valid & is_shaper & ~error;
  assign shaper_write = request_write;
  assign shaper_field = 3'(number - REGISTER_SHAPER_RATE);
  assign shaper_queue = queue;
  assign shaper_data = request_data[11:0];

  // per-queue flops
  always_comb begin
    table_data = '0;
    if (queue_known) begin
      if (is_depth) begin
        table_data = 32'(depth[queue]);
      end else if (is_weight) begin
        table_data = 32'(weight_shift[queue]);
      end else begin
        table_data = {28'd0, dropping[queue], in_flight[queue], head_known[queue], stopped[queue]};
      end
    end
  end

  always_comb begin
    if (is_mark) begin
      local_data = 32'(mark_threshold);
    end else if (request_address[0]) begin
      local_data = {17'd0, shaper_fail_address, 6'd0, shaper_fail, 1'b0};
    end else begin
      local_data = {17'd0, tail_fail_address, 6'd0, tail_fail, 1'b0};
    end
  end

  // write the registers kept here
  assign weight_valid = request_valid & is_weight & request_write;
  assign weight_queue = queue;
  assign weight_value = request_data[2:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_threshold <= MARK_THRESHOLD_RESET;
    end else if (request_valid && is_mark && request_write) begin
      mark_threshold <= request_data[COUNT_WIDTH-1:0];
    end
  end

  // answer at once, or when the memory access is done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_response_valid <= 1'b0;
      bus_response_error <= 1'b0;
      bus_read_data <= '0;
    end else begin
      bus_response_valid <= 1'b0;
      bus_response_error <= 1'b0;
      bus_read_data <= '0;
      if (tail_done) begin
        bus_response_valid <= 1'b1;
        bus_read_data <= tail_read_data;
      end else if (shaper_done) begin
        bus_response_valid <= 1'b1;
        bus_read_data <= shaper_read_data;
      end else if (request_valid && (error || !(is_tail || is_shaper))) begin
        bus_response_valid <= 1'b1;
        bus_response_error <= error;
        if (!error && !request_write) begin
          bus_read_data <= (is_depth || is_weight || is_status) ? table_data : local_data;
        end
      end
    end
  end

endmodule
