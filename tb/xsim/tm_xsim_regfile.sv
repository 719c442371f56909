// Four-state register-file models

// Contents start as X, so a read of a word that the reset sweep has not
// written shows up as X. A read that meets a write of the same word on
// the same edge returns X in the written bits, as the macro does.
module tm_xsim_regfile #(
  parameter WORDS = 128,
  parameter ADDRESS_WIDTH = 7
) (
  input                          rclk,
  input                          ren_in,
  input      [ADDRESS_WIDTH-1:0] raddr_in,
  output reg [63:0]              rdata_out,
  input                          wclk,
  input                          wen_in,
  input      [ADDRESS_WIDTH-1:0] waddr_in,
  input      [63:0]              wdata_in,
  input      [63:0]              wmask_in
);

  reg [63:0] memory [0:WORDS-1];
  integer    word;

  // fill with X
  initial begin
    for (word = 0; word < WORDS; word = word + 1) memory[word] = {64{1'bx}};
    rdata_out = {64{1'bx}};
  end

  // write masked bits; an unknown enable or address spoils the whole array
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && $countbits(waddr_in, 1'bx, 1'bz) == 0) begin
      if (waddr_in < WORDS) memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0) begin
      for (word = 0; word < WORDS; word = word + 1) memory[word] <= {64{1'bx}};
    end
  end

  // read; an unknown enable or address gives X
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && $countbits(raddr_in, 1'bx, 1'bz) == 0) begin
      if (raddr_in >= WORDS)
        rdata_out <= {64{1'bx}};
      else if (wen_in !== 1'b0 && (waddr_in === raddr_in || $countbits(waddr_in, 1'bx, 1'bz) != 0))
        rdata_out <= memory[raddr_in] ^ (wmask_in & {64{1'bx}});
      else
        rdata_out <= memory[raddr_in];
    end else if (ren_in !== 1'b0) begin
      rdata_out <= {64{1'bx}};
    end
  end

endmodule

module fakeregfile_64x64 (
  input         rclk,
  input         ren_in,
  input  [5:0]  raddr_in,
  output [63:0] rdata_out,
  input         wclk,
  input         wen_in,
  input  [5:0]  waddr_in,
  input  [63:0] wdata_in,
  input  [63:0] wmask_in
);

  tm_xsim_regfile #(.WORDS(64), .ADDRESS_WIDTH(6)) u_array (
    .rclk(rclk), .ren_in(ren_in), .raddr_in(raddr_in), .rdata_out(rdata_out),
    .wclk(wclk), .wen_in(wen_in), .waddr_in(waddr_in), .wdata_in(wdata_in), .wmask_in(wmask_in)
  );

endmodule

module fakeregfile_128x64 (
  input         rclk,
  input         ren_in,
  input  [6:0]  raddr_in,
  output [63:0] rdata_out,
  input         wclk,
  input         wen_in,
  input  [6:0]  waddr_in,
  input  [63:0] wdata_in,
  input  [63:0] wmask_in
);

  tm_xsim_regfile #(.WORDS(128), .ADDRESS_WIDTH(7)) u_array (
    .rclk(rclk), .ren_in(ren_in), .raddr_in(raddr_in), .rdata_out(rdata_out),
    .wclk(wclk), .wen_in(wen_in), .waddr_in(waddr_in), .wdata_in(wdata_in), .wmask_in(wmask_in)
  );

endmodule
