// Link entry SEC-DED decoder
module tm_link_secded_decode
  import tm_pkg::*;
(
  input  logic [LINK_ENTRY_WIDTH-1:0] entry,
  output logic [LINK_DATA_WIDTH-1:0]  data,
  output logic                        corrected,
  output logic                        uncorrectable
);

  localparam logic [LINK_DATA_WIDTH-1:0] CHECK_MASK [5] = '{
    26'h2AAAD5B,
    26'h333366D,
    26'h3C3C78E,
    26'h3FC07F0,
    26'h3FFF800
  };

  logic [LINK_DATA_WIDTH-1:0]  stored;
  logic [LINK_CHECK_WIDTH-2:0] syndrome;
  logic                        parity;
  logic [LINK_DATA_WIDTH-1:0]  flip;

  assign stored = entry[LINK_DATA_WIDTH-1:0];

  // syndrome and overall parity
  for (genvar j = 0; j < LINK_CHECK_WIDTH - 1; j++) begin : g_syndrome
    assign syndrome[j] = entry[LINK_DATA_WIDTH + j] ^ (^(stored & CHECK_MASK[j]));
  end

  assign parity = ^entry;

  // flip the data bit the syndrome points at
  for (genvar i = 0; i < LINK_DATA_WIDTH; i++) begin : g_flip
    localparam logic [4:0] COLUMN = {CHECK_MASK[4][i], CHECK_MASK[3][i], CHECK_MASK[2][i], CHECK_MASK[1][i], CHECK_MASK[0][i]};
    assign flip[i] = parity & (syndrome == COLUMN);
  end

  assign data = stored ^ flip;

  // Every odd-weight syndrome is a single error here, because all 31
  // non-zero syndromes belong to a data or check bit.
  assign corrected = parity;
  assign uncorrectable = ~parity & (syndrome != '0);

endmodule
