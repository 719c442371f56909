// Free-pointer FIFO and prefetch lines of one bank
module tm_free_list
  import tm_pkg::*;
#(
  parameter int LINES = 3
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  run,

  // freed pointers of this bank, encoded slots
  input  logic                                  free_hit,
  input  logic [FREE_SLOT_WIDTH-1:0]            free_slot,
  input  logic                                  drop_hit,
  input  logic [FREE_SLOT_WIDTH-1:0]            drop_slot,

  // free-list macros 0 and 1
  output logic [1:0]                            write_enable,
  output logic [1:0][6:0]                       write_address,
  output logic [1:0][63:0]                      write_data,
  output logic [1:0][63:0]                      write_mask,
  output logic [1:0]                            read_enable,
  output logic [6:0]                            read_address,
  input  logic [1:0][FREE_SLOT_WIDTH*FREE_SLOTS_PER_WORD-1:0] read_data,

  // next pointer for the allocator
  output logic                                  candidate_valid,
  output logic [BANK_ENTRY_WIDTH-1:0]           candidate_entry,
  input  logic                                  pop,

  // slots decoded with errors
  output logic [2:0]                            corrected_count,
  output logic [2:0]                            uncorrectable_count
);

  localparam int SLOTS = FREE_SLOTS_PER_WORD;

  logic [9:0]                                   tail;
  logic [9:0]                                   read_head;
  logic [10:0]                                  unread;

  logic [LINES-1:0]                             line_reserved;
  logic [LINES-1:0][SLOTS-1:0]                  line_valid;
  logic [LINES-1:0][SLOTS-1:0][BANK_ENTRY_WIDTH-1:0] line_entry;
  logic [LINES-1:0]                             line_free;
  logic [1:0]                                   free_lines;
  logic [LINES-1:0]                             bypass_line;
  logic [LINES-1:0]                             read_line;

  logic                                         first_valid;
  logic [FREE_SLOT_WIDTH-1:0]                   first_slot;
  logic                                         second_valid;
  logic                                         bypass;
  logic                                         fifo_push;
  logic [1:0]                                   push_count;
  logic [2:0]                                   second_position;
  logic [1:0][SLOTS-1:0]                        first_lands;
  logic [1:0][SLOTS-1:0]                        second_lands;

  logic                                         issue;
  logic [1:0]                                   offset;
  logic [2:0]                                   room;
  logic [2:0]                                   word_end;
  logic                                         short_read;
  logic [1:0]                                   pushed;
  logic [6:0][10:0]                             unread_step;
  logic [2:0]                                   unread_index;
  logic [10:0]                                  unread_next;
  logic [2:0][9:0]                              tail_step;
  logic [7:0]                                   head_word_next;
  logic [SLOTS-1:0]                             read_mask;

  logic                                         issued_valid;
  logic [LINES-1:0]                             issued_line;
  logic [SLOTS-1:0]                             issued_mask;
  logic                                         issued_macro;
  logic                                         loaded_valid;
  logic [LINES-1:0]                             loaded_line;
  logic [SLOTS-1:0]                             loaded_mask;
  logic                                         loaded_macro;

  logic [FREE_SLOT_WIDTH*SLOTS-1:0]             word;
  logic [SLOTS-1:0][BANK_ENTRY_WIDTH-1:0]       decoded_entry;
  logic [SLOTS-1:0]                             decoded_corrected;
  logic [SLOTS-1:0]                             decoded_uncorrectable;
  logic [SLOTS-1:0]                             counted_corrected;
  logic [SLOTS-1:0]                             counted_uncorrectable;
  logic [2:0]                                   corrected_sum;
  logic [2:0]                                   uncorrectable_sum;

  logic [LINES-1:0][SLOTS-1:0]                  pick;
  logic                                         picked;

  // order the two pushes
  assign first_valid = free_hit | drop_hit;
  assign first_slot = free_hit ? free_slot : drop_slot;
  assign second_valid = free_hit & drop_hit;
  assign push_count = {second_valid, first_valid & ~second_valid};

  // free lines, the lowest for a bypass and the next for a read
  always_comb begin
    bypass_line = '0;
    read_line = '0;
    free_lines = 2'd0;
    for (int line = 0; line < LINES; line++) begin
      line_free[line] = ~line_reserved[line] & ~(|line_valid[line]);
      if (line_free[line] && free_lines == 2'd0) begin
        bypass_line[line] = 1'b1;
      end
      if (line_free[line] && free_lines == 2'(first_valid)) begin
        read_line[line] = 1'b1;
      end
      if (line_free[line] && free_lines != 2'd2) begin
        free_lines = free_lines + 2'd1;
      end
    end
  end

  // Pushes go straight to a free line, past the FIFO, because the order of
  // free pointers is of no consequence. This keeps allocation fed from one
  // bank when only a few pointers are free.
  assign bypass = first_valid & (free_lines != 2'd0);
  assign fifo_push = first_valid & ~bypass;

  // place the pushes at the tail slots
  assign second_position = tail[2:0] + 3'd1;

  always_comb begin
    for (int macro = 0; macro < 2; macro++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        first_lands[macro][slot] = fifo_push & (tail[2] == macro[0]) & (tail[1:0] == slot[1:0]);
        second_lands[macro][slot] = fifo_push & second_valid & (second_position[2] == macro[0]) & (second_position[1:0] == slot[1:0]);
      end
    end
  end

  // masked slot writes
  always_comb begin
    for (int macro = 0; macro < 2; macro++) begin
      write_enable[macro] = |{first_lands[macro], second_lands[macro]};
      write_data[macro] = '0;
      write_mask[macro] = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        write_data[macro][FREE_SLOT_WIDTH*slot +: FREE_SLOT_WIDTH] = first_lands[macro][slot] ? first_slot : drop_slot;
        write_mask[macro][FREE_SLOT_WIDTH*slot +: FREE_SLOT_WIDTH] = {FREE_SLOT_WIDTH{first_lands[macro][slot] | second_lands[macro][slot]}};
      end
    end
  end

  // A second push that wraps from macro 1 lands in the next word of macro 0.
  assign write_address[0] = tail[9:3] + 7'(tail[2]);
  assign write_address[1] = tail[9:3];

  // read the head word up to its last written slot
  assign offset = read_head[1:0];
  assign room = 3'd4 - 3'(offset);
  assign word_end = 3'(offset) + 3'(unread[1:0]);
  assign short_read = (unread[10:2] == '0) & ~word_end[2];
  assign issue = run & (unread != '0) & (|read_line);

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      read_mask[slot] = (slot[2:0] >= 3'(offset)) & (~short_read | (slot[2:0] < word_end));
    end
  end

  assign read_enable[0] = issue & ~read_head[2];
  assign read_enable[1] = issue & read_head[2];
  assign read_address = read_head[9:3];

  // The pointer sums are formed from the registers alone and selected late,
  // because the push and read decisions arrive late in the cycle.
  assign pushed = fifo_push ? push_count : 2'd0;

  for (genvar step = 0; step < 7; step++) begin : g_unread_step
    assign unread_step[step] = unread + 11'(step) - 11'd4;
  end

  assign unread_index = 3'(pushed) + 3'd4 - (issue ? room : 3'd0);

  always_comb begin
    if (issue && short_read) begin
      unread_next = 11'(pushed);
    end else begin
      unread_next = unread_step[unread_index];
    end
  end

  assign tail_step[0] = tail;
  assign tail_step[1] = tail + 10'd1;
  assign tail_step[2] = tail + 10'd2;
  assign head_word_next = read_head[9:2] + 8'd1;

  // update FIFO pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      read_head <= '0;
      unread <= 11'(SLOTS * 256);
    end else begin
      tail <= tail_step[pushed];
      unread <= unread_next;
      if (issue && short_read) begin
        read_head[1:0] <= word_end[1:0];
      end else if (issue) begin
        read_head <= {head_word_next, 2'b00};
      end
    end
  end

  // follow each read to the read register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_valid <= 1'b0;
      issued_line <= '0;
      issued_mask <= '0;
      issued_macro <= 1'b0;
      loaded_valid <= 1'b0;
      loaded_line <= '0;
      loaded_mask <= '0;
      loaded_macro <= 1'b0;
    end else begin
      issued_valid <= issue;
      issued_line <= read_line;
      issued_mask <= read_mask;
      issued_macro <= read_head[2];
      loaded_valid <= issued_valid;
      loaded_line <= issued_line;
      loaded_mask <= issued_mask;
      loaded_macro <= issued_macro;
    end
  end

  // correct the read slots
  assign word = loaded_macro ? read_data[1] : read_data[0];

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_decode
    tm_free_secded_decode u_decode (
      .slot(word[FREE_SLOT_WIDTH*slot +: FREE_SLOT_WIDTH]),
      .entry(decoded_entry[slot]),
      .corrected(decoded_corrected[slot]),
      .uncorrectable(decoded_uncorrectable[slot])
    );
  end

  assign counted_corrected = {SLOTS{loaded_valid}} & loaded_mask & decoded_corrected;
  assign counted_uncorrectable = {SLOTS{loaded_valid}} & loaded_mask & decoded_uncorrectable;

  // pick the lowest valid slot for the allocator
  always_comb begin
    pick = '0;
    picked = 1'b0;
    candidate_entry = '0;
    for (int line = 0; line < LINES; line++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (line_valid[line][slot] && !picked) begin
          pick[line][slot] = 1'b1;
          picked = 1'b1;
        end
        candidate_entry = candidate_entry | ({BANK_ENTRY_WIDTH{pick[line][slot]}} & line_entry[line][slot]);
      end
    end
  end

  assign candidate_valid = picked;

  // Lines are loaded by a bypass or a finished read only while free or
  // reserved, and popped only while valid, so the updates never meet.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_reserved <= '0;
      line_valid <= '0;
    end else begin
      for (int line = 0; line < LINES; line++) begin
        if (issue && read_line[line]) begin
          line_reserved[line] <= 1'b1;
        end else if (loaded_valid && loaded_line[line]) begin
          line_reserved[line] <= 1'b0;
        end

        if (bypass && bypass_line[line]) begin
          line_valid[line] <= {2'b00, second_valid, 1'b1};
        end else if (loaded_valid && loaded_line[line]) begin
          line_valid[line] <= loaded_mask & ~decoded_uncorrectable;
        end else if (pop) begin
          line_valid[line] <= line_valid[line] & ~pick[line];
        end
      end
    end
  end

  // line entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_entry <= '0;
    end else begin
      for (int line = 0; line < LINES; line++) begin
        if (bypass && bypass_line[line]) begin
          line_entry[line][0] <= first_slot[BANK_ENTRY_WIDTH-1:0];
          line_entry[line][1] <= drop_slot[BANK_ENTRY_WIDTH-1:0];
        end else if (loaded_valid && loaded_line[line]) begin
          line_entry[line] <= decoded_entry;
        end
      end
    end
  end

  // count slot errors
  always_comb begin
    corrected_sum = '0;
    uncorrectable_sum = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      corrected_sum = corrected_sum + 3'(counted_corrected[slot]);
      uncorrectable_sum = uncorrectable_sum + 3'(counted_uncorrectable[slot]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_count <= '0;
      uncorrectable_count <= '0;
    end else begin
      corrected_count <= corrected_sum;
      uncorrectable_count <= uncorrectable_sum;
    end
  end

endmodule
