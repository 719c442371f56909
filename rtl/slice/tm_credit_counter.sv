// Egress credit counter of one port
module tm_credit_counter
  import tm_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    credit_return,
  input  logic                    grant,

  input  logic                    limit_write,
  input  logic [7:0]              limit_data,
  output logic [7:0]              limit,

  output logic [CREDIT_WIDTH-1:0] count,
  output logic                    positive
);

  localparam int SUM_WIDTH = CREDIT_WIDTH + 1;
  localparam logic signed [SUM_WIDTH-1:0] COUNT_MAX = SUM_WIDTH'((1 << (CREDIT_WIDTH - 1)) - 1);
  localparam logic signed [SUM_WIDTH-1:0] COUNT_MIN = -SUM_WIDTH'(1 << (CREDIT_WIDTH - 1));

  logic                        returned;
  logic                        adjust_valid;
  logic signed [8:0]           adjust;
  logic signed [SUM_WIDTH-1:0] sum;
  logic [CREDIT_WIDTH-1:0]     count_next;

  // register the MAC pulse at the east edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned <= 1'b0;
    end else begin
      returned <= credit_return;
    end
  end

  // take a new limit, and its difference to the counter one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      limit <= 8'(CREDIT_LIMIT_RESET);
      adjust_valid <= 1'b0;
      adjust <= '0;
    end else begin
      adjust_valid <= limit_write;
      if (limit_write) begin
        limit <= limit_data;
        adjust <= {1'b0, limit_data} - {1'b0, limit};
      end
    end
  end

  // Saturate at both ends, because the MACs may return credits faster
  // than the port is granted, as with unlimited credits.
  always_comb begin
    sum = SUM_WIDTH'(signed'(count));
    sum = sum + SUM_WIDTH'(returned);
    sum = sum - SUM_WIDTH'(grant);
    if (adjust_valid) begin
      sum = sum + SUM_WIDTH'(adjust);
    end
    if (sum > COUNT_MAX) begin
      count_next = COUNT_MAX[CREDIT_WIDTH-1:0];
    end else if (sum < COUNT_MIN) begin
      count_next = COUNT_MIN[CREDIT_WIDTH-1:0];
    end else begin
      count_next = sum[CREDIT_WIDTH-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= CREDIT_WIDTH'(CREDIT_LIMIT_RESET);
      positive <= 1'b1;
    end else begin
      count <= count_next;
      positive <= ~count_next[CREDIT_WIDTH-1] & (|count_next);
    end
  end

endmodule
