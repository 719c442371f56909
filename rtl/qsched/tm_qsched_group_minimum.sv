// Smallest finish tag among eight
module tm_qsched_group_minimum (
  input  logic [7:0]       valid,
  input  logic [7:0][7:0]  behind,
  output logic [7:0]       winner,
  output logic             found
);

  logic [7:0][7:0] beats;
  logic [7:0]      strict;
  logic [7:0]      lowest;
  logic            strict_found;

  // Order every pair, ties to the lower index. Entry j is behind entry i
  // when tag[j] - tag[i] is negative modulo 2^16, given for j above i.
  always_comb begin
    beats = '0;
    for (int i = 0; i < 8; i++) begin
      for (int j = i + 1; j < 8; j++) begin
        beats[i][j] = ~behind[i][j];
        beats[j][i] = behind[i][j];
      end
    end
  end

  // a winner beats every other valid entry
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      strict[i] = valid[i];
      for (int j = 0; j < 8; j++) begin
        if (j != i) begin
          strict[i] = strict[i] & (~valid[j] | beats[i][j]);
        end
      end
    end
  end

  // Tags spread over half the range or more can compare in a cycle with
  // no winner, so the lowest valid index is taken then.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      lowest[i] = valid[i];
      for (int j = 0; j < i; j++) begin
        lowest[i] = lowest[i] & ~valid[j];
      end
    end
  end

  assign strict_found = |strict;
  assign winner = strict_found ? strict : lowest;
  assign found = |valid;

endmodule
