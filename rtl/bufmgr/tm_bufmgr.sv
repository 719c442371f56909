// Buffer manager partition: link memory, free lists and allocation
module tm_bufmgr
  import tm_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,
  input  logic                          scan_en,
  input  logic [SCAN_CHAINS_BUFMGR-1:0] scan_in,
  output logic [SCAN_CHAINS_BUFMGR-1:0] scan_out,

  // allocation
  output logic                          alloc_valid,
  output logic [POINTER_WIDTH-1:0]      alloc_pointer,
  input  logic                          alloc_ready,

  // link write from the hazard tracker
  input  logic                          link_write_valid,
  input  logic [POINTER_WIDTH-1:0]      link_write_pointer,
  input  logic [LINK_DATA_WIDTH-1:0]    link_write_data,

  // link read from the grant register
  input  logic                          link_read_valid,
  input  logic [POINTER_WIDTH-1:0]      link_read_pointer,

  // return register
  output logic                          return_valid,
  output logic [POINTER_WIDTH-1:0]      return_pointer,
  output logic [LINK_DATA_WIDTH-1:0]    return_data,
  output logic                          return_corrected,
  output logic                          return_uncorrectable,

  // freed pointers: dequeue transfers and drops
  input  logic                          free_valid,
  input  logic [POINTER_WIDTH-1:0]      free_pointer,
  input  logic                          drop_valid,
  input  logic [POINTER_WIDTH-1:0]      drop_pointer,

  // pointers not handed out
  output logic [COUNT_WIDTH-1:0]        free_count,

  // configuration bus
  input  logic                          bus_valid,
  input  logic                          bus_write,
  input  logic [BUS_ADDRESS_WIDTH-1:0]  bus_address,
  input  logic [BUS_DATA_WIDTH-1:0]     bus_write_data,
  output logic                          bus_response_valid,
  output logic                          bus_response_error,
  output logic [BUS_DATA_WIDTH-1:0]     bus_read_data,

  // memory BIST step
  input  logic                          bist_mode,
  input  logic                          bist_valid,
  input  logic                          bist_write,
  input  logic [BIST_ADDRESS_WIDTH-1:0] bist_address,
  input  logic                          bist_data,
  output logic                          bist_fail,

  // reset sweep finished
  output logic                          ready
);

  logic                                   local_rst_n;
  logic                                   bist_active;
  logic                                   run;

  logic                                   sweep_valid;
  logic [6:0]                             sweep_address;
  logic [1:0][63:0]                       sweep_free_data;

  logic                                   write_valid;
  logic [POINTER_WIDTH-1:0]               write_pointer;
  logic [LINK_DATA_WIDTH-1:0]             write_data;
  logic [LINK_ENTRY_WIDTH-1:0]            write_entry;

  logic                                   read_issued_valid;
  logic [POINTER_WIDTH-1:0]               read_issued_pointer;
  logic                                   read_loaded_valid;
  logic [POINTER_WIDTH-1:0]               read_loaded_pointer;
  logic [BANKS-1:0][LINK_ENTRY_WIDTH-1:0] bank_read_entry;
  logic [LINK_ENTRY_WIDTH-1:0]            read_entry;
  logic [LINK_DATA_WIDTH-1:0]             read_data;
  logic                                   read_corrected;
  logic                                   read_uncorrectable;
  logic                                   read_collides;
  logic                                   read_issued_collided;
  logic                                   read_loaded_collided;
  logic                                   return_collided;

  logic                                   freed_valid;
  logic [POINTER_WIDTH-1:0]               freed_pointer;
  logic                                   dropped_valid;
  logic [POINTER_WIDTH-1:0]               dropped_pointer;
  logic [FREE_SLOT_WIDTH-1:0]             freed_slot;
  logic [FREE_SLOT_WIDTH-1:0]             dropped_slot;

  logic [BANKS-1:0]                       candidate_valid;
  logic [BANKS-1:0][BANK_ENTRY_WIDTH-1:0] candidate_entry;
  logic [BANKS-1:0]                       pop;
  logic [BANKS-1:0][COUNT_WIDTH-3:0]      bank_free_count;
  logic [BANKS-1:0][2:0]                  free_corrected_count;
  logic [BANKS-1:0][2:0]                  free_uncorrectable_count;
  logic [6*BANKS-1:0]                     macro_fail;
  logic [6*BANKS-1:0][6:0]                macro_fail_address;

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // register the partition reset once more
  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      bist_active <= 1'b0;
    end else begin
      bist_active <= bist_mode;
    end
  end

  // reset sweep over the 128 words
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      sweep_valid <= 1'b1;
      sweep_address <= '0;
      ready <= 1'b0;
    end else if (sweep_valid) begin
      sweep_address <= sweep_address + 7'd1;
      if (sweep_address == 7'(SWEEP_CYCLES - 1)) begin
        sweep_valid <= 1'b0;
        ready <= 1'b1;
      end
    end
  end

  assign run = ready & ~bist_active;

  // Word w of a free list holds entries 4w to 4w+3 and sits in macro w[0]
  // at address w[7:1].
  for (genvar macro = 0; macro < 2; macro++) begin : g_sweep_word
    for (genvar slot = 0; slot < FREE_SLOTS_PER_WORD; slot++) begin : g_slot
      tm_free_secded_encode u_encode (
        .entry({sweep_address, 1'(macro), 2'(slot)}),
        .slot(sweep_free_data[macro][FREE_SLOT_WIDTH*slot +: FREE_SLOT_WIDTH])
      );
    end
    assign sweep_free_data[macro][63:FREE_SLOT_WIDTH*FREE_SLOTS_PER_WORD] = '0;
  end

  // link write input register
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      write_valid <= 1'b0;
      write_pointer <= '0;
      write_data <= '0;
    end else begin
      write_valid <= link_write_valid;
      write_pointer <= link_write_pointer;
      write_data <= link_write_data;
    end
  end

  tm_link_secded_encode u_link_encode (
    .data(write_data),
    .entry(write_entry)
  );

  // A read that meets a write of the same word on the same edge returns
  // unknown bits. The hazard tracker replaces its value, so its SEC-DED
  // result must not count as an error.
  assign read_collides = link_read_valid & write_valid
                       & (link_read_pointer[POINTER_WIDTH-1:3] == write_pointer[POINTER_WIDTH-1:3])
                       & (link_read_pointer[1:0] == write_pointer[1:0]);

  // follow each link read to the read register
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      read_issued_valid <= 1'b0;
      read_issued_pointer <= '0;
      read_issued_collided <= 1'b0;
      read_loaded_valid <= 1'b0;
      read_loaded_pointer <= '0;
      read_loaded_collided <= 1'b0;
    end else begin
      read_issued_valid <= link_read_valid;
      read_issued_pointer <= link_read_pointer;
      read_issued_collided <= read_collides;
      read_loaded_valid <= read_issued_valid;
      read_loaded_pointer <= read_issued_pointer;
      read_loaded_collided <= read_issued_collided;
    end
  end

  // correct the selected entry
  always_comb begin
    read_entry = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      read_entry = read_entry | bank_read_entry[bank];
    end
  end

  tm_link_secded_decode u_link_decode (
    .entry(read_entry),
    .data(read_data),
    .corrected(read_corrected),
    .uncorrectable(read_uncorrectable)
  );

  // return register
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      return_valid <= 1'b0;
      return_pointer <= '0;
      return_data <= '0;
      return_corrected <= 1'b0;
      return_uncorrectable <= 1'b0;
      return_collided <= 1'b0;
    end else begin
      return_valid <= read_loaded_valid;
      return_pointer <= read_loaded_pointer;
      return_data <= read_data;
      return_corrected <= read_loaded_valid & read_corrected;
      return_uncorrectable <= read_loaded_valid & read_uncorrectable;
      return_collided <= read_loaded_collided;
    end
  end

  // freed and dropped pointer input registers
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      freed_valid <= 1'b0;
      freed_pointer <= '0;
      dropped_valid <= 1'b0;
      dropped_pointer <= '0;
    end else begin
      freed_valid <= free_valid;
      freed_pointer <= free_pointer;
      dropped_valid <= drop_valid;
      dropped_pointer <= drop_pointer;
    end
  end

  tm_free_secded_encode u_freed_encode (
    .entry(freed_pointer[POINTER_WIDTH-1:2]),
    .slot(freed_slot)
  );

  tm_free_secded_encode u_dropped_encode (
    .entry(dropped_pointer[POINTER_WIDTH-1:2]),
    .slot(dropped_slot)
  );

  // banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    tm_bufmgr_bank #(
      .BANK(b)
    ) u_bank (
      .clk(clk),
      .rst_n(local_rst_n),
      .test_mode(test_mode),
      .scan_en(scan_en),
      .run(run),
      .sweep_valid(sweep_valid),
      .sweep_address(sweep_address),
      .sweep_free_data(sweep_free_data),
      .link_write_valid(write_valid),
      .link_write_pointer(write_pointer),
      .link_write_entry(write_entry),
      .link_read_valid(link_read_valid),
      .link_read_pointer(link_read_pointer),
      .link_read_entry(bank_read_entry[b]),
      .free_hit(freed_valid & (freed_pointer[1:0] == 2'(b))),
      .free_slot(freed_slot),
      .drop_hit(dropped_valid & (dropped_pointer[1:0] == 2'(b))),
      .drop_slot(dropped_slot),
      .candidate_valid(candidate_valid[b]),
      .candidate_entry(candidate_entry[b]),
      .pop(pop[b]),
      .free_corrected_count(free_corrected_count[b]),
      .free_uncorrectable_count(free_uncorrectable_count[b]),
      .bist_mode(bist_mode),
      .bist_valid(bist_valid),
      .bist_write(bist_write),
      .bist_address(bist_address),
      .bist_data(bist_data),
      .bist_fail(macro_fail[6*b +: 6]),
      .bist_fail_address(macro_fail_address[6*b +: 6])
    );
  end

  // allocation and free counts
  tm_allocator u_allocator (
    .clk(clk),
    .rst_n(local_rst_n),
    .run(run),
    .candidate_valid(candidate_valid),
    .candidate_entry(candidate_entry),
    .pop(pop),
    .alloc_valid(alloc_valid),
    .alloc_pointer(alloc_pointer),
    .alloc_ready(alloc_ready),
    .free_valid(freed_valid),
    .free_bank(freed_pointer[1:0]),
    .drop_valid(dropped_valid),
    .drop_bank(dropped_pointer[1:0]),
    .free_count(free_count),
    .bank_free_count(bank_free_count)
  );

  // Link errors are not counted during BIST, because reads then return
  // March data.
  tm_bufmgr_registers u_registers (
    .clk(clk),
    .rst_n(local_rst_n),
    .bus_valid(bus_valid),
    .bus_write(bus_write),
    .bus_address(bus_address),
    .bus_response_valid(bus_response_valid),
    .bus_response_error(bus_response_error),
    .bus_read_data(bus_read_data),
    .free_count(free_count),
    .bank_free_count(bank_free_count),
    .link_corrected(return_corrected & ~return_collided & ~bist_active),
    .link_uncorrectable(return_uncorrectable & ~return_collided & ~bist_active),
    .free_corrected_count(free_corrected_count),
    .free_uncorrectable_count(free_uncorrectable_count),
    .bist_fail(macro_fail),
    .bist_fail_address(macro_fail_address)
  );

  // BIST fail flag
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      bist_fail <= 1'b0;
    end else begin
      bist_fail <= |macro_fail;
    end
  end

endmodule
