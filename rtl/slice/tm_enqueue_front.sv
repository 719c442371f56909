// Enqueue front end
module tm_enqueue_front
  import tm_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 clear,

  // enqueue stream
  input  logic                                 enq_valid,
  output logic                                 enq_ready,
  input  logic [ENQ_WIDTH-1:0]                 enq_data,

  // schedulers
  input  logic [PORTS-1:0]                     port_hold,
  output logic [PORTS-1:0]                     port_valid,
  output logic [POINTER_WIDTH-1:0]             port_pointer,
  output logic [QUEUE_WIDTH-1:0]               port_queue,
  output logic [META_WIDTH-1:0]                port_meta,
  output logic [5:0]                           port_cells,

  output logic                                 transfer
);

  logic                 cell_valid;
  logic                 cell_ready;
  logic [ENQ_WIDTH-1:0] cell_data;
  logic [PORT_WIDTH-1:0] cell_port;

  assign transfer = enq_valid & enq_ready;

  // input register
  tm_skid_buffer #(
    .WIDTH(ENQ_WIDTH)
  ) u_input (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .in_valid(enq_valid),
    .in_ready(enq_ready),
    .in_data(enq_data),
    .out_valid(cell_valid),
    .out_ready(cell_ready),
    .out_data(cell_data)
  );

  // hold the cell while its scheduler asks for a free cycle
  assign cell_port = cell_data[ENQ_PORT_LSB +: PORT_WIDTH];
  assign cell_ready = ~port_hold[cell_port];

  // steer to the port
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      port_valid <= '0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        port_valid[port] <= cell_valid & cell_ready & (cell_port == PORT_WIDTH'(port));
      end
    end
  end

  // The fields follow the input register, and port_valid qualifies them,
  // so the hold stays off the data enables.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_pointer <= '0;
      port_queue <= '0;
      port_meta <= '0;
      port_cells <= '0;
    end else if (cell_valid) begin
      port_pointer <= cell_data[POINTER_WIDTH-1:0];
      port_queue <= cell_data[ENQ_QUEUE_LSB +: QUEUE_WIDTH];
      port_meta <= cell_data[ENQ_META_LSB +: META_WIDTH];
      port_cells <= cell_data[ENQ_CELLS_LSB +: 6];
    end
  end

endmodule
