// Free-list slot SEC-DED encoder
module tm_free_secded_encode
  import tm_pkg::*;
(
  input  logic [BANK_ENTRY_WIDTH-1:0] entry,
  output logic [FREE_SLOT_WIDTH-1:0]  slot
);

  // Entry bit i has the i-th syndrome that is neither zero nor a power of two.
  localparam logic [BANK_ENTRY_WIDTH-1:0] CHECK_MASK [4] = '{
    10'h15B,
    10'h26D,
    10'h38E,
    10'h3F0
  };

  logic [FREE_CHECK_WIDTH-2:0] hamming;

  // Hamming bits
  for (genvar j = 0; j < FREE_CHECK_WIDTH - 1; j++) begin : g_check
    assign hamming[j] = ^(entry & CHECK_MASK[j]);
  end

  // overall parity on top
  assign slot = {^{hamming, entry}, hamming, entry};

endmodule
