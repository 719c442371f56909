// Reset pipeline
module tm_reset_pipeline #(
  parameter int BRANCHES = 6,
  parameter int PARTITIONS = 5
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [PARTITIONS-1:0] partition_ready,
  output logic [BRANCHES-1:0]   branch_rst_n,
  output logic                  slice_ready
);

  logic first_stage;

  // register the pin, then one flop per branch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      branch_rst_n <= '0;
    end else begin
      first_stage <= 1'b1;
      branch_rst_n <= {BRANCHES{first_stage}};
    end
  end

  // collect the reset sweeps of every partition
  always_ff @(posedge clk) begin
    if (!branch_rst_n[BRANCHES-1]) begin
      slice_ready <= 1'b0;
    end else begin
      slice_ready <= &partition_ready;
    end
  end

endmodule
