// Link write tracker and head return
module tm_hazard_tracker
  import tm_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,

  // link writes of the schedulers, at most one a cycle
  input  logic [PORTS-1:0]                       write_valid,
  input  logic [PORTS-1:0][POINTER_WIDTH-1:0]    write_pointer,
  input  logic [PORTS-1:0][LINK_DATA_WIDTH-1:0]  write_data,

  // link write to the buffer manager
  output logic                                   link_write_valid,
  output logic [POINTER_WIDTH-1:0]               link_write_pointer,
  output logic [LINK_DATA_WIDTH-1:0]             link_write_data,

  // grants along the dequeue delay line
  input  logic                                   lookup_valid,
  input  logic [POINTER_WIDTH-1:0]               lookup_pointer,
  input  logic                                   head_grant_valid,
  input  logic [PORT_WIDTH-1:0]                  head_grant_port,
  input  logic [QUEUE_WIDTH-1:0]                 head_grant_queue,

  // return register of the buffer manager
  input  logic                                   return_valid,
  input  logic [LINK_DATA_WIDTH-1:0]             return_data,
  input  logic                                   return_uncorrectable,

  // next heads to the schedulers
  output logic [PORTS-1:0]                       head_valid,
  output logic [QUEUE_WIDTH-1:0]                 head_queue,
  output logic [POINTER_WIDTH-1:0]               head_pointer,
  output logic [META_WIDTH-1:0]                  head_meta,
  output logic                                   head_error
);

  localparam int ENTRIES = 6;

  logic [POINTER_WIDTH-1:0]                  merged_pointer;
  logic [LINK_DATA_WIDTH-1:0]                merged_data;
  logic [ENTRIES-1:0]                        entry_valid;
  logic [ENTRIES-1:0][POINTER_WIDTH-1:0]     entry_pointer;
  logic [ENTRIES-1:0][LINK_DATA_WIDTH-1:0]   entry_data;
  logic [ENTRIES-1:0]                        match;
  logic [ENTRIES-1:0]                        newest;
  logic [LINK_DATA_WIDTH-1:0]                found_data;
  logic                                      forward;
  logic [LINK_DATA_WIDTH-1:0]                forward_data;
  logic [LINK_DATA_WIDTH-1:0]                head_data;

  // take the one link write of the cycle
  always_comb begin
    merged_pointer = '0;
    merged_data = '0;
    for (int port = 0; port < PORTS; port++) begin
      merged_pointer = merged_pointer | (write_pointer[port] & {POINTER_WIDTH{write_valid[port]}});
      merged_data = merged_data | (write_data[port] & {LINK_DATA_WIDTH{write_valid[port]}});
    end
  end

`ifndef SYNTHESIS
  // Check one write a cycle only after a reset, because from a random
  // start the schedulers' write registers hold any value until the
  // pipelined reset reaches them.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert ((write_valid & (write_valid - 1'b1)) == '0);
    end
  end
`endif

  // Entry 0 is the link write register to the buffer manager. Each write
  // stays six cycles, past the macro write of the read that could miss it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_pointer <= '0;
      entry_data <= '0;
    end else begin
      entry_valid <= {entry_valid[ENTRIES-2:0], |write_valid};
      entry_pointer <= {entry_pointer[ENTRIES-2:0], merged_pointer};
      entry_data <= {entry_data[ENTRIES-2:0], merged_data};
    end
  end

  assign link_write_valid = entry_valid[0];
  assign link_write_pointer = entry_pointer[0];
  assign link_write_data = entry_data[0];

  // The return pointer is the pointer read by the grant, so the compare
  // runs a cycle ahead on the delay line copy and leaves one mux level
  // between the return register and the scheduler's head flops.
  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      match[index] = entry_valid[index] & (entry_pointer[index] == lookup_pointer);
    end
  end

  // newest write wins
  always_comb begin
    found_data = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      newest[index] = match[index];
      for (int younger = 0; younger < index; younger++) begin
        newest[index] = newest[index] & ~match[younger];
      end
      found_data = found_data | (entry_data[index] & {LINK_DATA_WIDTH{newest[index]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward <= 1'b0;
      forward_data <= '0;
    end else begin
      forward <= lookup_valid & (|match);
      forward_data <= found_data;
    end
  end

  // return the head to the granted port
  assign head_data = forward ? forward_data : return_data;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      head_valid[port] = head_grant_valid & return_valid & (head_grant_port == PORT_WIDTH'(port));
    end
  end

  assign head_queue = head_grant_queue;
  assign head_pointer = head_data[POINTER_WIDTH-1:0];
  assign head_meta = head_data[POINTER_WIDTH +: META_WIDTH];
  assign head_error = return_uncorrectable & ~forward;

endmodule
