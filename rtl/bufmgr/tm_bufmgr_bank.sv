// Link memory and free list of one bank
module tm_bufmgr_bank
  import tm_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,
  input  logic                          scan_en,
  input  logic                          run,

  // reset sweep
  input  logic                          sweep_valid,
  input  logic [6:0]                    sweep_address,
  input  logic [1:0][63:0]              sweep_free_data,

  // link write, encoded
  input  logic                          link_write_valid,
  input  logic [POINTER_WIDTH-1:0]      link_write_pointer,
  input  logic [LINK_ENTRY_WIDTH-1:0]   link_write_entry,

  // link read, entry selected from the read registers
  input  logic                          link_read_valid,
  input  logic [POINTER_WIDTH-1:0]      link_read_pointer,
  output logic [LINK_ENTRY_WIDTH-1:0]   link_read_entry,

  // freed pointers, encoded
  input  logic                          free_hit,
  input  logic [FREE_SLOT_WIDTH-1:0]    free_slot,
  input  logic                          drop_hit,
  input  logic [FREE_SLOT_WIDTH-1:0]    drop_slot,

  // allocation
  output logic                          candidate_valid,
  output logic [BANK_ENTRY_WIDTH-1:0]   candidate_entry,
  input  logic                          pop,

  // free-list slot errors
  output logic [2:0]                    free_corrected_count,
  output logic [2:0]                    free_uncorrectable_count,

  // memory BIST step and results, link macros 0 to 3 then free macros 0 and 1
  input  logic                          bist_mode,
  input  logic                          bist_valid,
  input  logic                          bist_write,
  input  logic [BIST_ADDRESS_WIDTH-1:0] bist_address,
  input  logic                          bist_data,
  output logic [5:0]                    bist_fail,
  output logic [5:0][6:0]               bist_fail_address
);

  localparam int LINK_MACROS = 4;
  localparam int FREE_MACROS = 2;

  // Scan observation of the macro inputs: the data bits of one link
  // entry and of each free-list slot, one mask bit of each entry or slot
  localparam logic [63:0] LINK_DATA_OBSERVE = {38'd0, {26{1'b1}}};
  localparam logic [63:0] LINK_MASK_OBSERVE = {31'd0, 1'b1, 31'd0, 1'b1};
  localparam logic [63:0] FREE_DATA_OBSERVE = {9'd0, {10{1'b1}}, 5'd0, {10{1'b1}}, 5'd0, {10{1'b1}}, 5'd0, {10{1'b1}}};
  localparam logic [63:0] FREE_MASK_OBSERVE = {18'd0, 1'b1, 14'd0, 1'b1, 14'd0, 1'b1, 14'd0, 1'b1};

  logic                          read_bank_hit;
  logic                          write_bank_hit;
  logic [LINK_MACROS-1:0]        link_read_enable;
  logic [LINK_MACROS-1:0]        link_write_enable;
  logic [6:0]                    link_write_address;
  logic [63:0]                   link_write_data;
  logic [63:0]                   link_write_mask;
  logic [LINK_MACROS-1:0][63:0]  link_read_data;
  logic [LINK_MACROS-1:0][1:0]   select_issued;
  logic [LINK_MACROS-1:0][1:0]   select_loaded;

  logic [FREE_MACROS-1:0]        list_write_enable;
  logic [FREE_MACROS-1:0][6:0]   list_write_address;
  logic [FREE_MACROS-1:0][63:0]  list_write_data;
  logic [FREE_MACROS-1:0][63:0]  list_write_mask;
  logic [FREE_MACROS-1:0]        list_read_enable;
  logic [6:0]                    list_read_address;
  logic [FREE_MACROS-1:0][63:0]  free_read_data;

  // Link read decode is one AND level, because the address comes straight
  // from the grant register at the top.
  assign read_bank_hit = link_read_valid & (link_read_pointer[1:0] == 2'(BANK));

  for (genvar k = 0; k < LINK_MACROS; k++) begin : g_read_decode
    assign link_read_enable[k] = read_bank_hit & (link_read_pointer[11:10] == 2'(k));
  end

  // link write decode, or the sweep into every word
  assign write_bank_hit = link_write_valid & (link_write_pointer[1:0] == 2'(BANK));

  for (genvar k = 0; k < LINK_MACROS; k++) begin : g_write_decode
    assign link_write_enable[k] = sweep_valid | (write_bank_hit & (link_write_pointer[11:10] == 2'(k)));
  end

  assign link_write_address = sweep_valid ? sweep_address : link_write_pointer[9:3];
  assign link_write_data = sweep_valid ? '0 : {link_write_entry, link_write_entry};
  assign link_write_mask = (sweep_valid | link_write_pointer[2]) ? {{32{1'b1}}, {32{sweep_valid}}} : {32'd0, {32{1'b1}}};

  // link macros
  for (genvar k = 0; k < LINK_MACROS; k++) begin : g_link
    logic        bist_select;
    logic        bist_read_enable;
    logic        bist_write_enable;
    logic [6:0]  bist_sram_address;
    logic [63:0] bist_write_data;

    tm_sram #(
      .WORDS(128),
      .ADDRESS_WIDTH(7),
      .DATA_OBSERVE(LINK_DATA_OBSERVE),
      .MASK_OBSERVE(LINK_MASK_OBSERVE)
    ) u_sram (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .scan_en(scan_en),
      .read_enable(link_read_enable[k]),
      .read_address(link_read_pointer[9:3]),
      .write_enable(link_write_enable[k]),
      .write_address(link_write_address),
      .write_data(link_write_data),
      .write_mask(link_write_mask),
      .read_data(link_read_data[k]),
      .bist_select(bist_select),
      .bist_read_enable(bist_read_enable),
      .bist_write_enable(bist_write_enable),
      .bist_address(bist_sram_address),
      .bist_write_data(bist_write_data)
    );

    tm_bist_collar #(
      .WORDS(128),
      .ADDRESS_WIDTH(7)
    ) u_collar (
      .clk(clk),
      .rst_n(rst_n),
      .bist_mode(bist_mode),
      .bist_valid(bist_valid),
      .bist_write(bist_write),
      .bist_address(bist_address),
      .bist_data(bist_data),
      .sram_select(bist_select),
      .sram_read_enable(bist_read_enable),
      .sram_write_enable(bist_write_enable),
      .sram_address(bist_sram_address),
      .sram_write_data(bist_write_data),
      .sram_read_data(link_read_data[k]),
      .fail(bist_fail[k]),
      .fail_address(bist_fail_address[k])
    );
  end

  // follow the read to the read register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_issued <= '0;
      select_loaded <= '0;
    end else begin
      for (int k = 0; k < LINK_MACROS; k++) begin
        select_issued[k] <= {link_read_enable[k] & link_read_pointer[2], link_read_enable[k] & ~link_read_pointer[2]};
      end
      select_loaded <= select_issued;
    end
  end

  // select the entry, zero when another bank was read
  always_comb begin
    link_read_entry = '0;
    for (int k = 0; k < LINK_MACROS; k++) begin
      for (int half = 0; half < 2; half++) begin
        link_read_entry = link_read_entry | ({LINK_ENTRY_WIDTH{select_loaded[k][half]}} & link_read_data[k][LINK_ENTRY_WIDTH*half +: LINK_ENTRY_WIDTH]);
      end
    end
  end

  // free-list control
  tm_free_list u_free_list (
    .clk(clk),
    .rst_n(rst_n),
    .run(run),
    .free_hit(free_hit),
    .free_slot(free_slot),
    .drop_hit(drop_hit),
    .drop_slot(drop_slot),
    .write_enable(list_write_enable),
    .write_address(list_write_address),
    .write_data(list_write_data),
    .write_mask(list_write_mask),
    .read_enable(list_read_enable),
    .read_address(list_read_address),
    .read_data({free_read_data[1][FREE_SLOT_WIDTH*FREE_SLOTS_PER_WORD-1:0], free_read_data[0][FREE_SLOT_WIDTH*FREE_SLOTS_PER_WORD-1:0]}),
    .candidate_valid(candidate_valid),
    .candidate_entry(candidate_entry),
    .pop(pop),
    .corrected_count(free_corrected_count),
    .uncorrectable_count(free_uncorrectable_count)
  );

  // free-list macros, loaded by the sweep
  for (genvar k = 0; k < FREE_MACROS; k++) begin : g_free
    logic        bist_select;
    logic        bist_read_enable;
    logic        bist_write_enable;
    logic [6:0]  bist_sram_address;
    logic [63:0] bist_write_data;
    logic        write_enable;
    logic [6:0]  write_address;
    logic [63:0] write_data;
    logic [63:0] write_mask;

    assign write_enable = sweep_valid | list_write_enable[k];
    assign write_address = sweep_valid ? sweep_address : list_write_address[k];
    assign write_data = sweep_valid ? sweep_free_data[k] : list_write_data[k];
    assign write_mask = sweep_valid ? {64{1'b1}} : list_write_mask[k];

    tm_sram #(
      .WORDS(128),
      .ADDRESS_WIDTH(7),
      .DATA_OBSERVE(FREE_DATA_OBSERVE),
      .MASK_OBSERVE(FREE_MASK_OBSERVE)
    ) u_sram (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .scan_en(scan_en),
      .read_enable(list_read_enable[k]),
      .read_address(list_read_address),
      .write_enable(write_enable),
      .write_address(write_address),
      .write_data(write_data),
      .write_mask(write_mask),
      .read_data(free_read_data[k]),
      .bist_select(bist_select),
      .bist_read_enable(bist_read_enable),
      .bist_write_enable(bist_write_enable),
      .bist_address(bist_sram_address),
      .bist_write_data(bist_write_data)
    );

    tm_bist_collar #(
      .WORDS(128),
      .ADDRESS_WIDTH(7)
    ) u_collar (
      .clk(clk),
      .rst_n(rst_n),
      .bist_mode(bist_mode),
      .bist_valid(bist_valid),
      .bist_write(bist_write),
      .bist_address(bist_address),
      .bist_data(bist_data),
      .sram_select(bist_select),
      .sram_read_enable(bist_read_enable),
      .sram_write_enable(bist_write_enable),
      .sram_address(bist_sram_address),
      .sram_write_data(bist_write_data),
      .sram_read_data(free_read_data[k]),
      .fail(bist_fail[LINK_MACROS + k]),
      .fail_address(bist_fail_address[LINK_MACROS + k])
    );
  end

endmodule
