// Link entry SEC-DED encoder
module tm_link_secded_encode
  import tm_pkg::*;
(
  input  logic [LINK_DATA_WIDTH-1:0]  data,
  output logic [LINK_ENTRY_WIDTH-1:0] entry
);

  // Data bit i has the i-th syndrome that is neither zero nor a power of two.
  localparam logic [LINK_DATA_WIDTH-1:0] CHECK_MASK [5] = '{
    26'h2AAAD5B,
    26'h333366D,
    26'h3C3C78E,
    26'h3FC07F0,
    26'h3FFF800
  };

  logic [LINK_CHECK_WIDTH-2:0] hamming;

  // Hamming bits
  for (genvar j = 0; j < LINK_CHECK_WIDTH - 1; j++) begin : g_check
    assign hamming[j] = ^(data & CHECK_MASK[j]);
  end

  // overall parity on top
  assign entry = {^{hamming, data}, hamming, data};

endmodule
