// Buffer manager registers and error counters
module tm_bufmgr_registers
  import tm_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  // configuration bus
  input  logic                                 bus_valid,
  input  logic                                 bus_write,
  input  logic [BUS_ADDRESS_WIDTH-1:0]         bus_address,
  output logic                                 bus_response_valid,
  output logic                                 bus_response_error,
  output logic [BUS_DATA_WIDTH-1:0]            bus_read_data,

  // free counts
  input  logic [COUNT_WIDTH-1:0]               free_count,
  input  logic [BANKS-1:0][COUNT_WIDTH-3:0]    bank_free_count,

  // error events
  input  logic                                 link_corrected,
  input  logic                                 link_uncorrectable,
  input  logic [BANKS-1:0][2:0]                free_corrected_count,
  input  logic [BANKS-1:0][2:0]                free_uncorrectable_count,

  // BIST results of the local macros
  input  logic [6*BANKS-1:0]                   bist_fail,
  input  logic [6*BANKS-1:0][6:0]              bist_fail_address
);

  localparam int COUNTERS = 4;
  localparam int MACROS = 6 * BANKS;
  localparam logic [15:0] FREE_COUNT_ADDRESS = 16'h0000;
  localparam logic [15:0] BANK_FREE_COUNT_ADDRESS = 16'h0001;
  localparam logic [15:0] COUNTER_ADDRESS = 16'h0010;

  logic [4:0]                                  free_corrected_sum;
  logic [4:0]                                  free_uncorrectable_sum;
  logic [COUNTERS-1:0][4:0]                    increment;
  logic [COUNTERS-1:0][31:0]                   counter;

  logic                                        request_valid;
  logic                                        request_write;
  logic [BUS_ADDRESS_WIDTH-1:0]                request_address;
  logic                                        hit;
  logic [BUS_DATA_WIDTH-1:0]                   read_value;

  // add up the slot errors of the banks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_corrected_sum <= '0;
      free_uncorrectable_sum <= '0;
    end else begin
      free_corrected_sum <= 5'(free_corrected_count[0]) + 5'(free_corrected_count[1]) + 5'(free_corrected_count[2]) + 5'(free_corrected_count[3]);
      free_uncorrectable_sum <= 5'(free_uncorrectable_count[0]) + 5'(free_uncorrectable_count[1]) + 5'(free_uncorrectable_count[2]) + 5'(free_uncorrectable_count[3]);
    end
  end

  assign increment[0] = 5'(link_corrected);
  assign increment[1] = 5'(link_uncorrectable);
  assign increment[2] = free_corrected_sum;
  assign increment[3] = free_uncorrectable_sum;

  // Saturating counters, with the upper part incremented ahead and picked
  // by the carry of the low byte to keep the carry chain short. Only a
  // counter whose bits 31 to 5 are all ones can overflow, because an
  // increment is at most 16.
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic [8:0]  low_sum;
    logic [23:0] high_incremented;
    logic        saturate;

    assign low_sum = {1'b0, counter[index][7:0]} + 9'(increment[index]);
    assign high_incremented = counter[index][31:8] + 24'd1;
    assign saturate = (&counter[index][31:5]) & (6'(counter[index][4:0]) + 6'(increment[index]) > 6'd31);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counter[index] <= '0;
      end else if (saturate) begin
        counter[index] <= '1;
      end else begin
        counter[index] <= {low_sum[8] ? high_incremented : counter[index][31:8], low_sum[7:0]};
      end
    end
  end

  // take the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_write <= 1'b0;
      request_address <= '0;
    end else begin
      request_valid <= bus_valid;
      request_write <= bus_write;
      request_address <= bus_address;
    end
  end

  // read mux
  always_comb begin
    hit = 1'b0;
    read_value = '0;
    if (request_address == FREE_COUNT_ADDRESS) begin
      hit = 1'b1;
      read_value = 32'(free_count);
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      if (request_address == BANK_FREE_COUNT_ADDRESS + 16'(bank)) begin
        hit = 1'b1;
        read_value = 32'(bank_free_count[bank]);
      end
    end
    for (int index = 0; index < COUNTERS; index++) begin
      if (request_address == COUNTER_ADDRESS + 16'(index)) begin
        hit = 1'b1;
        read_value = counter[index];
      end
    end
    for (int macro = 0; macro < MACROS; macro++) begin
      if (request_address == BIST_RESULT_BASE + 16'(macro)) begin
        hit = 1'b1;
        read_value = {17'd0, bist_fail_address[macro], 6'd0, bist_fail[macro], 1'b0};
      end
    end
  end

  // Every register is read-only, so a write is answered with the error bit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_response_valid <= 1'b0;
      bus_response_error <= 1'b0;
      bus_read_data <= '0;
    end else begin
      bus_response_valid <= request_valid;
      bus_response_error <= request_valid & (request_write | ~hit);
      bus_read_data <= (request_valid & ~request_write & hit) ? read_value : '0;
    end
  end

endmodule
