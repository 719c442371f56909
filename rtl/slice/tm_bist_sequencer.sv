// March C- sequencer
module tm_bist_sequencer
  import tm_pkg::*;
#(
  parameter int PARTITIONS = 5
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          start,
  input  logic [PARTITIONS-1:0]         partition_fail,

  // broadcast step
  output logic                          bist_mode,
  output logic                          bist_valid,
  output logic                          bist_write,
  output logic [BIST_ADDRESS_WIDTH-1:0] bist_address,
  output logic                          bist_data,

  // results
  output logic                          running,
  output logic                          done,
  output logic                          fail,
  output logic [BUS_DATA_WIDTH-1:0]     cycles
);

  localparam int CYCLE_WIDTH = 12;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // Wait for the last read to pass the collar compare and the partition's
  // fail register before done rises.
  localparam int DRAIN_WIDTH = 4;
  localparam logic [DRAIN_WIDTH-1:0] DRAIN_CYCLES = 4'd10;

  logic [2:0]                    element;
  logic [BIST_ADDRESS_WIDTH-1:0] address;
  logic                          second;
  logic                          sweeping;
  logic                          draining;
  logic [DRAIN_WIDTH-1:0]        drain_count;
  logic                          descending;
  logic                          paired;
  logic                          read_background;
  logic                          last_address;
  logic                          element_end;
  logic                          next_descending;
  logic [CYCLE_WIDTH-1:0]        cycle_count;

  // elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign paired = (element != 3'd0) & (element != LAST_ELEMENT);
  assign read_background = (element == 3'd2) | (element == 3'd4);
  assign last_address = descending ? (address == '0) : (&address);
  assign element_end = last_address & (second | ~paired);
  assign next_descending = (element == 3'd2) | (element == 3'd3);

  // walk the elements, one step a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_mode <= 1'b0;
      sweeping <= 1'b0;
      element <= '0;
      address <= '0;
      second <= 1'b0;
    end else if (start && !bist_mode) begin
      bist_mode <= 1'b1;
      sweeping <= 1'b1;
    end else if (sweeping) begin
      second <= paired & ~second;
      if (element_end) begin
        element <= element + 1'b1;
        address <= next_descending ? '1 : '0;
        sweeping <= element != LAST_ELEMENT;
      end else if (second || !paired) begin
        address <= descending ? address - 1'b1 : address + 1'b1;
      end
    end
  end

  // broadcast register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_valid <= 1'b0;
      bist_write <= 1'b0;
      bist_address <= '0;
      bist_data <= 1'b0;
    end else begin
      bist_valid <= sweeping;
      bist_address <= address;
      if (element == 3'd0) begin
        bist_write <= 1'b1;
        bist_data <= 1'b0;
      end else begin
        bist_write <= second;
        bist_data <= read_background ^ second;
      end
    end
  end

  // finish after the drain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining <= 1'b0;
      drain_count <= '0;
      done <= 1'b0;
      fail <= 1'b0;
    end else begin
      if (sweeping && element_end && element == LAST_ELEMENT) begin
        draining <= 1'b1;
      end
      if (draining && !done) begin
        drain_count <= drain_count + 1'b1;
        if (drain_count == DRAIN_CYCLES) begin
          done <= 1'b1;
        end
      end
      if (done || (draining && drain_count == DRAIN_CYCLES)) begin
        fail <= fail | (|partition_fail);
      end
    end
  end

  assign running = bist_mode & ~done;

  // count cycles from the start to done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_count <= '0;
    end else if (running) begin
      cycle_count <= cycle_count + 1'b1;
    end
  end

  assign cycles = BUS_DATA_WIDTH'(cycle_count);

endmodule
