// Port selector and grant register
module tm_port_selector
  import tm_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  // candidate registers of the schedulers
  input  logic [PORTS-1:0]                     cand_valid,
  input  logic [PORTS-1:0][QUEUE_WIDTH-1:0]    cand_queue,
  input  logic [PORTS-1:0][POINTER_WIDTH-1:0]  cand_pointer,
  input  logic [PORTS-1:0][META_WIDTH-1:0]     cand_meta,
  input  logic [PORTS-1:0]                     cand_returning,
  input  logic [PORTS-1:0]                     cand_mark,

  // conditions
  input  logic [PORTS-1:0]                     credit_positive,
  input  logic                                 output_room,
  input  logic                                 freeze,

  // grant register
  output logic [PORTS-1:0]                     grant_valid,
  output logic [PORT_WIDTH-1:0]                grant_port,
  output logic [QUEUE_WIDTH-1:0]               grant_queue,
  output logic [POINTER_WIDTH-1:0]             grant_pointer,
  output logic [META_WIDTH-1:0]                grant_meta,
  output logic                                 grant_mark
);

  logic [PORTS-1:0]                eligible;
  logic [PORTS-1:0]                returning;
  logic [PORTS-1:0]                select;
  logic [PORT_WIDTH-1:0]           select_port;
  logic [PORTS-1:0][PORTS-1:0]     ahead;
  logic [PORTS-1:0][PORTS-1:0]     ahead_next;
  logic [QUEUE_WIDTH-1:0]          winner_queue;
  logic [POINTER_WIDTH-1:0]        winner_pointer;
  logic [META_WIDTH-1:0]           winner_meta;
  logic                            winner_mark;

  // A port granted in the last cycle is masked here, and its cleared
  // candidate covers the cycle after.
  assign eligible = cand_valid & credit_positive & ~grant_valid & {PORTS{output_room & ~freeze}};
  assign returning = eligible & cand_returning;

  // A returning head wins, and round-robin decides among the rest.
  // ahead[i][j] is set when port i comes before port j in the round.
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      logic beaten;
      logic beaten_returning;
      beaten = 1'b0;
      beaten_returning = 1'b0;
      for (int other = 0; other < PORTS; other++) begin
        beaten = beaten | (eligible[other] & ahead[other][port]);
        beaten_returning = beaten_returning | (returning[other] & ahead[other][port]);
      end
      if (returning[port]) begin
        select[port] = ~beaten_returning;
      end else begin
        select[port] = eligible[port] & ~(|returning) & ~beaten;
      end
    end
  end

  always_comb begin
    select_port = '0;
    for (int port = 0; port < PORTS; port++) begin
      select_port = select_port | (PORT_WIDTH'(port) & {PORT_WIDTH{select[port]}});
    end
  end

  // the granted port goes to the back of the round
  always_comb begin
    ahead_next = '0;
    for (int granted = 0; granted < PORTS; granted++) begin
      for (int first = 0; first < PORTS; first++) begin
        for (int second = 0; second < PORTS; second++) begin
          if ((first - granted - 1 + 2 * PORTS) % PORTS < (second - granted - 1 + 2 * PORTS) % PORTS) begin
            ahead_next[first][second] = ahead_next[first][second] | select[granted];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= '0;
      for (int first = 0; first < PORTS; first++) begin
        for (int second = 0; second < PORTS; second++) begin
          ahead[first][second] <= first < second;
        end
      end
    end else begin
      grant_valid <= select;
      if (|select) begin
        ahead <= ahead_next;
      end
    end
  end

  // take the winner's candidate through an AND-OR mux
  always_comb begin
    winner_queue = '0;
    winner_pointer = '0;
    winner_meta = '0;
    winner_mark = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      winner_queue = winner_queue | (cand_queue[port] & {QUEUE_WIDTH{select[port]}});
      winner_pointer = winner_pointer | (cand_pointer[port] & {POINTER_WIDTH{select[port]}});
      winner_meta = winner_meta | (cand_meta[port] & {META_WIDTH{select[port]}});
      winner_mark = winner_mark | (cand_mark[port] & select[port]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_port <= '0;
      grant_queue <= '0;
      grant_pointer <= '0;
      grant_meta <= '0;
      grant_mark <= 1'b0;
    end else begin
      grant_port <= select_port;
      grant_queue <= winner_queue;
      grant_pointer <= winner_pointer;
      grant_meta <= winner_meta;
      grant_mark <= winner_mark;
    end
  end

endmodule
