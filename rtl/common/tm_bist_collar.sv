// March step collar of one macro
module tm_bist_collar #(
  parameter int WORDS = 128,
  parameter int ADDRESS_WIDTH = 7
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // broadcast step from the sequencer
  input  logic                     bist_mode,
  input  logic                     bist_valid,
  input  logic                     bist_write,
  input  logic [6:0]               bist_address,
  input  logic                     bist_data,

  // macro side
  output logic                     sram_select,
  output logic                     sram_read_enable,
  output logic                     sram_write_enable,
  output logic [ADDRESS_WIDTH-1:0] sram_address,
  output logic [63:0]              sram_write_data,
  input  logic [63:0]              sram_read_data,

  // result
  output logic                     fail,
  output logic [6:0]               fail_address
);

  logic                     in_range;
  logic                     step_read;
  logic                     step_write;
  logic [ADDRESS_WIDTH-1:0] step_address;
  logic                     step_data;
  logic                     check_issued;
  logic                     check_expect_issued;
  logic [6:0]               check_address_issued;
  logic                     check_ready;
  logic                     check_expect_ready;
  logic [6:0]               check_address_ready;
  logic                     mismatch;

  // steps beyond a short macro are ignored
  assign in_range = 8'(bist_address) < 8'(WORDS);

  // register the step beside the macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_select <= 1'b0;
      step_read <= 1'b0;
      step_write <= 1'b0;
      step_address <= '0;
      step_data <= 1'b0;
    end else begin
      sram_select <= bist_mode;
      step_read <= bist_valid & ~bist_write & in_range;
      step_write <= bist_valid & bist_write & in_range;
      step_address <= bist_address[ADDRESS_WIDTH-1:0];
      step_data <= bist_data;
    end
  end

  assign sram_read_enable = step_read;
  assign sram_write_enable = step_write;
  assign sram_address = step_address;
  assign sram_write_data = {64{step_data}};

  // follow each read to the read register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_issued <= 1'b0;
      check_expect_issued <= 1'b0;
      check_address_issued <= '0;
      check_ready <= 1'b0;
      check_expect_ready <= 1'b0;
      check_address_ready <= '0;
    end else begin
      check_issued <= step_read;
      check_expect_issued <= step_data;
      check_address_issued <= 7'(step_address);
      check_ready <= check_issued;
      check_expect_ready <= check_expect_issued;
      check_address_ready <= check_address_issued;
    end
  end

  // compare and keep the first failing address
  assign mismatch = check_ready & (sram_read_data != {64{check_expect_ready}});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= 1'b0;
      fail_address <= '0;
    end else if (mismatch && !fail) begin
      fail <= 1'b1;
      fail_address <= check_address_ready;
    end
  end

endmodule
