// Dequeue delay line, output FIFO and stream register
module tm_dequeue_output
  import tm_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     clear,

  // grant register
  input  logic                     grant_valid,
  input  logic [PORT_WIDTH-1:0]    grant_port,
  input  logic [QUEUE_WIDTH-1:0]   grant_queue,
  input  logic [POINTER_WIDTH-1:0] grant_pointer,
  input  logic [META_WIDTH-1:0]    grant_meta,
  input  logic                     grant_mark,

  // stopped queues of the schedulers
  input  logic [PORTS-1:0]         abort_valid,

  // delay line taps for the hazard tracker
  output logic                     lookup_valid,
  output logic [POINTER_WIDTH-1:0] lookup_pointer,
  output logic                     head_grant_valid,
  output logic [PORT_WIDTH-1:0]    head_grant_port,
  output logic [QUEUE_WIDTH-1:0]   head_grant_queue,

  // dequeue stream
  output logic                     deq_valid,
  input  logic                     deq_ready,
  output logic [DEQ_WIDTH-1:0]     deq_data,

  // freed pointers to the buffer manager
  output logic                     free_valid,
  output logic [POINTER_WIDTH-1:0] free_pointer,

  output logic                     room,
  output logic                     transfer
);

  localparam int STAGES = 4;
  localparam int DEPTH = 8;
  localparam int INDEX_WIDTH = 3;
  localparam int CELL_WIDTH = DEQ_WIDTH - 1;
  localparam int OCCUPANCY_WIDTH = 4;

  // Leave room for the grant being made while this flag is computed, so
  // the FIFO and the stream register hold every cell in flight.
  localparam int OCCUPANCY_LIMIT = DEPTH + 1 - 2;

  logic [STAGES-1:0]                 stage_valid;
  logic [STAGES-1:0][CELL_WIDTH-1:0] stage_cell;
  logic [CELL_WIDTH-1:0]             grant_cell;
  logic [PORT_WIDTH-1:0]             last_port;
  logic                              abort;
  logic                              push;
  logic                              pop;
  logic [DEPTH-1:0][DEQ_WIDTH-1:0]   entry;
  logic [INDEX_WIDTH-1:0]            write_index;
  logic [INDEX_WIDTH-1:0]            read_index;
  logic [INDEX_WIDTH:0]              fill;
  logic [OCCUPANCY_WIDTH-1:0]        occupancy;
  logic [OCCUPANCY_WIDTH-1:0]        occupancy_next;

  assign grant_cell = {grant_mark, grant_meta, grant_port, grant_queue, grant_pointer};

  // fixed delay line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_cell <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], grant_valid};
      stage_cell <= {stage_cell[STAGES-2:0], grant_cell};
    end
  end

  assign lookup_valid = stage_valid[1];
  assign lookup_pointer = stage_cell[1][POINTER_WIDTH-1:0];
  assign head_grant_valid = stage_valid[2];
  assign head_grant_port = stage_cell[2][POINTER_WIDTH+QUEUE_WIDTH +: PORT_WIDTH];
  assign head_grant_queue = stage_cell[2][POINTER_WIDTH +: QUEUE_WIDTH];

  // mark a cell whose queue stopped on its next-head return
  assign last_port = stage_cell[STAGES-1][POINTER_WIDTH+QUEUE_WIDTH +: PORT_WIDTH];
  assign abort = abort_valid[last_port];

  // output FIFO
  assign push = stage_valid[STAGES-1];
  assign pop = (fill != '0) & (~deq_valid | deq_ready);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_index <= '0;
      read_index <= '0;
      fill <= '0;
    end else begin
      if (push) begin
        write_index <= write_index + 1'b1;
      end
      if (pop) begin
        read_index <= read_index + 1'b1;
      end
      fill <= fill + (INDEX_WIDTH + 1)'(push) - (INDEX_WIDTH + 1)'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry <= '0;
    end else if (push) begin
      entry[write_index] <= {abort, stage_cell[STAGES-1]};
    end
  end

  // stream register
  assign transfer = deq_valid & deq_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      deq_valid <= 1'b0;
    end else if (~deq_valid | deq_ready) begin
      deq_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deq_data <= '0;
    end else if (pop) begin
      deq_data <= entry[read_index];
    end
  end

  // free the pointer on its transfer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
      free_pointer <= '0;
    end else begin
      free_valid <= transfer;
      free_pointer <= deq_data[POINTER_WIDTH-1:0];
    end
  end

  // cells past the grant register, against the FIFO and stream register
  assign occupancy_next = occupancy + OCCUPANCY_WIDTH'(grant_valid) - OCCUPANCY_WIDTH'(transfer);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      occupancy <= '0;
      room <= 1'b0;
    end else begin
      occupancy <= occupancy_next;
      room <= occupancy_next <= OCCUPANCY_WIDTH'(OCCUPANCY_LIMIT);
    end
  end

endmodule
