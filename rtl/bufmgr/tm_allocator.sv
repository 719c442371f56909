// Allocation register and free counts
module tm_allocator
  import tm_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  run,

  // bank candidates
  input  logic [BANKS-1:0]                      candidate_valid,
  input  logic [BANKS-1:0][BANK_ENTRY_WIDTH-1:0] candidate_entry,
  output logic [BANKS-1:0]                      pop,

  // allocation stream
  output logic                                  alloc_valid,
  output logic [POINTER_WIDTH-1:0]              alloc_pointer,
  input  logic                                  alloc_ready,

  // pointers coming back
  input  logic                                  free_valid,
  input  logic [1:0]                            free_bank,
  input  logic                                  drop_valid,
  input  logic [1:0]                            drop_bank,

  // counts of pointers not handed out
  output logic [COUNT_WIDTH-1:0]                free_count,
  output logic [BANKS-1:0][COUNT_WIDTH-3:0]     bank_free_count
);

  localparam int BANK_COUNT_WIDTH = COUNT_WIDTH - 2;

  logic                         take;
  logic                         transfer;
  logic                         transfer_done;
  logic [1:0]                   transfer_bank;
  logic                         offer_valid;
  logic [POINTER_WIDTH-1:0]     offer_pointer;
  logic                         offer_ready;
  logic                         accept;
  logic                         advance;
  logic                         skid_valid;
  logic [POINTER_WIDTH-1:0]     skid_pointer;
  logic [1:0]                   last_bank;
  logic [BANKS-1:0]             grant;
  logic                         granted;
  logic [1:0]                   grant_bank;
  logic [BANK_ENTRY_WIDTH-1:0]  grant_entry;
  logic [COUNT_WIDTH-1:0]       returned;

  // load the offer register when it is empty or being taken
  assign accept = offer_valid & offer_ready;
  assign take = run & (~offer_valid | offer_ready);

  // rotate over banks, starting after the last one served
  always_comb begin
    grant = '0;
    granted = 1'b0;
    grant_bank = '0;
    for (int step = 1; step <= BANKS; step++) begin
      if (candidate_valid[2'(last_bank + 2'(step))] && !granted) begin
        grant[2'(last_bank + 2'(step))] = 1'b1;
        grant_bank = 2'(last_bank + 2'(step));
        granted = 1'b1;
      end
    end
  end

  always_comb begin
    grant_entry = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      grant_entry = grant_entry | ({BANK_ENTRY_WIDTH{grant[bank]}} & candidate_entry[bank]);
    end
  end

  assign pop = {BANKS{take}} & grant;

  // offer register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid <= 1'b0;
      offer_pointer <= '0;
      last_bank <= 2'(BANKS - 1);
    end else if (take) begin
      offer_valid <= granted;
      if (granted) begin
        offer_pointer <= {grant_entry, grant_bank};
        last_bank <= grant_bank;
      end
    end else if (accept) begin
      offer_valid <= 1'b0;
    end
  end

  // The output stage has a skid entry, so that alloc_ready, which comes
  // from the slice's pin, only loads flops here.
  assign advance = ~alloc_valid | alloc_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_valid <= 1'b0;
      skid_valid <= 1'b0;
      offer_ready <= 1'b0;
    end else if (advance) begin
      alloc_valid <= skid_valid | accept;
      skid_valid <= 1'b0;
      offer_ready <= 1'b1;
    end else begin
      skid_valid <= skid_valid | accept;
      offer_ready <= ~(skid_valid | accept);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_pointer <= '0;
      skid_pointer <= '0;
    end else if (advance) begin
      if (skid_valid) begin
        alloc_pointer <= skid_pointer;
      end else if (accept) begin
        alloc_pointer <= offer_pointer;
      end
    end else if (accept) begin
      skid_pointer <= offer_pointer;
    end
  end

  // count each pointer taken at the pins, one cycle later
  assign transfer = alloc_valid & alloc_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transfer_done <= 1'b0;
      transfer_bank <= '0;
    end else begin
      transfer_done <= transfer;
      transfer_bank <= alloc_pointer[1:0];
    end
  end

  // free counts
  assign returned = COUNT_WIDTH'(free_valid) + COUNT_WIDTH'(drop_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= COUNT_WIDTH'(CELLS);
    end else begin
      free_count <= free_count + returned - COUNT_WIDTH'(transfer_done);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_free_count <= {BANKS{BANK_COUNT_WIDTH'(CELLS / BANKS)}};
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        bank_free_count[bank] <= bank_free_count[bank]
                                 + BANK_COUNT_WIDTH'(free_valid && free_bank == 2'(bank))
                                 + BANK_COUNT_WIDTH'(drop_valid && drop_bank == 2'(bank))
                                 - BANK_COUNT_WIDTH'(transfer_done && transfer_bank == 2'(bank));
      end
    end
  end

endmodule
