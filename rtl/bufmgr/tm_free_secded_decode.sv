// Free-list slot SEC-DED decoder
module tm_free_secded_decode
  import tm_pkg::*;
(
  input  logic [FREE_SLOT_WIDTH-1:0]  slot,
  output logic [BANK_ENTRY_WIDTH-1:0] entry,
  output logic                        corrected,
  output logic                        uncorrectable
);

  localparam logic [BANK_ENTRY_WIDTH-1:0] CHECK_MASK [4] = '{
    10'h15B,
    10'h26D,
    10'h38E,
    10'h3F0
  };

  // the one syndrome no bit uses
  localparam logic [FREE_CHECK_WIDTH-2:0] UNUSED_SYNDROME = 4'hF;

  logic [BANK_ENTRY_WIDTH-1:0] stored;
  logic [FREE_CHECK_WIDTH-2:0] syndrome;
  logic                        parity;
  logic [BANK_ENTRY_WIDTH-1:0] flip;

  assign stored = slot[BANK_ENTRY_WIDTH-1:0];

  // syndrome and overall parity
  for (genvar j = 0; j < FREE_CHECK_WIDTH - 1; j++) begin : g_syndrome
    assign syndrome[j] = slot[BANK_ENTRY_WIDTH + j] ^ (^(stored & CHECK_MASK[j]));
  end

  assign parity = ^slot;

  // flip the entry bit the syndrome points at
  for (genvar i = 0; i < BANK_ENTRY_WIDTH; i++) begin : g_flip
    localparam logic [3:0] COLUMN = {CHECK_MASK[3][i], CHECK_MASK[2][i], CHECK_MASK[1][i], CHECK_MASK[0][i]};
    assign flip[i] = parity & (syndrome == COLUMN);
  end

  assign entry = stored ^ flip;

  // classify
  assign corrected = parity & (syndrome != UNUSED_SYNDROME);
  assign uncorrectable = (parity & (syndrome == UNUSED_SYNDROME)) | (~parity & (syndrome != '0));

endmodule
