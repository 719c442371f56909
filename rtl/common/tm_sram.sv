// Register-file macro with test mux and read register
module tm_sram #(
  parameter int WORDS = 128,
  parameter int ADDRESS_WIDTH = 7,
  parameter logic [63:0] DATA_OBSERVE = '1,
  parameter logic [63:0] MASK_OBSERVE = 64'd1
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,
  input  logic                     scan_en,

  // functional port
  input  logic                     read_enable,
  input  logic [ADDRESS_WIDTH-1:0] read_address,
  input  logic                     write_enable,
  input  logic [ADDRESS_WIDTH-1:0] write_address,
  input  logic [63:0]              write_data,
  input  logic [63:0]              write_mask,
  output logic [63:0]              read_data,

  // BIST port from the collar
  input  logic                     bist_select,
  input  logic                     bist_read_enable,
  input  logic                     bist_write_enable,
  input  logic [ADDRESS_WIDTH-1:0] bist_address,
  input  logic [63:0]              bist_write_data
);

  logic                     select;
  logic                     macro_read_enable;
  logic [ADDRESS_WIDTH-1:0] macro_read_address;
  logic                     macro_write_enable;
  logic [ADDRESS_WIDTH-1:0] macro_write_address;
  logic [63:0]              macro_write_data;
  logic [63:0]              macro_write_mask;
  logic [63:0]              macro_read_data;
  logic                     read_pending;
  logic                     read_clock_enable;
  logic                     read_clk;
  logic                     observe_clk;
  (* keep *) logic [2:0]    observe;

  // scan modes always select the functional inputs
  assign select = bist_select & ~test_mode;

  // one 2:1 test mux before each macro input
  assign macro_read_enable = select ? bist_read_enable : read_enable;
  assign macro_read_address = select ? bist_address : read_address;
  assign macro_write_enable = select ? bist_write_enable : write_enable;
  assign macro_write_address = select ? bist_address : write_address;
  assign macro_write_data = select ? bist_write_data : write_data;
  assign macro_write_mask = select ? {64{1'b1}} : write_mask;

  if (WORDS == 64) begin : g_words64
    fakeregfile_64x64 u_macro (
      .rclk(clk),
      .ren_in(macro_read_enable),
      .raddr_in(macro_read_address),
      .rdata_out(macro_read_data),
      .wclk(clk),
      .wen_in(macro_write_enable),
      .waddr_in(macro_write_address),
      .wdata_in(macro_write_data),
      .wmask_in(macro_write_mask)
    );
  end else begin : g_words128
    fakeregfile_128x64 u_macro (
      .rclk(clk),
      .ren_in(macro_read_enable),
      .raddr_in(macro_read_address),
      .rdata_out(macro_read_data),
      .wclk(clk),
      .wen_in(macro_write_enable),
      .waddr_in(macro_write_address),
      .wdata_in(macro_write_data),
      .wmask_in(macro_write_mask)
    );
  end

  // track a read for the read-register clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= macro_read_enable;
    end
  end

  // Capture mode holds the read register: test_mode stops its clock, so
  // macro outputs are bypassed without a mux on the read path.
  assign read_clock_enable = read_pending & ~test_mode;

  tm_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_clock_enable),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  // read register, no reset and no mux in front of it
  always_ff @(posedge read_clk) begin
    read_data <= macro_read_data;
  end

  // Observe the macro inputs after the test mux in test mode, so that
  // scan covers the decode and data logic that BIST bypasses.
  tm_clock_gate u_observe_gate (
    .clk(clk),
    .enable(test_mode),
    .scan_en(scan_en),
    .gated_clk(observe_clk)
  );

  // Each caller picks the data and mask bits to fold. A whole SEC-DED
  // codeword, or a whole mask field of even width, has constant parity
  // and would leave its flop untestable.
  always_ff @(posedge observe_clk) begin
    observe[0] <= ^{macro_read_enable, macro_read_address, macro_write_enable, macro_write_address};
    observe[1] <= ^(macro_write_data & DATA_OBSERVE);
    observe[2] <= ^(macro_write_mask & MASK_OBSERVE);
  end

endmodule
