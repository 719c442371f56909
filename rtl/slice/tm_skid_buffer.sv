// Registered stage with skid entry
module tm_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             accept;
  logic             advance;

  assign accept = in_valid & in_ready;
  assign advance = ~out_valid | out_ready;

  // in_ready is a flop, so a held output takes one more entry in the skid
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (advance) begin
        out_valid <= skid_valid | accept;
        skid_valid <= 1'b0;
        in_ready <= 1'b1;
      end else begin
        skid_valid <= skid_valid | accept;
        in_ready <= ~(skid_valid | accept);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_data <= '0;
      skid_data <= '0;
    end else begin
      if (advance) begin
        if (skid_valid) begin
          out_data <= skid_data;
        end else if (accept) begin
          out_data <= in_data;
        end
      end else if (accept) begin
        skid_data <= in_data;
      end
    end
  end

endmodule
