// Token buckets and deficits: refresh, grant updates, shaper memory
module tm_qsched_shaper
  import tm_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     sweep_active,
  input  logic [5:0]               sweep_address,
  input  logic                     enable,

  // grant register and the granted cell
  input  logic                     grant_valid,
  input  logic [QUEUE_WIDTH-1:0]   grant_queue,
  input  logic [7:0]               granted_bytes_minus_one,

  // eligibility flags to the queue table
  output logic                     flags_valid,
  output logic [QUEUE_WIDTH-1:0]   flags_queue,
  output logic                     flags_tokens_ok,
  output logic                     flags_deficit_ok,

  // configuration access to the shaper word
  input  logic                     access_start,
  input  logic                     access_write,
  input  logic [2:0]               access_field,
  input  logic [QUEUE_WIDTH-1:0]   access_queue,
  input  logic [11:0]              access_data,
  output logic                     access_done,
  output logic [31:0]              access_read_data,

  // shaper memory
  output logic                     shaper_read_enable,
  output logic [5:0]               shaper_read_address,
  input  logic [63:0]              shaper_read_data,
  output logic                     shaper_write_enable,
  output logic [5:0]               shaper_write_address,
  output logic [63:0]              shaper_write_data,
  output logic [63:0]              shaper_write_mask
);

  // shaper word: {quantum[7:0], burst[7:0], rate[11:0], deficit[15:0], tokens[19:0]}
  localparam int DEFICIT_LSB = 20;
  localparam int RATE_LSB = 36;
  localparam int BURST_LSB = 48;
  localparam int QUANTUM_LSB = 56;
  localparam logic [63:0] COUNTER_MASK = 64'h0000_000F_FFFF_FFFF;
  localparam logic [63:0] RESET_WORD = {8'hFF, 8'hFF, 12'hFFF, 16'd16320, 20'd0};

  // configuration fields
  localparam logic [2:0] FIELD_RATE = 3'd0;
  localparam logic [2:0] FIELD_BURST = 3'd1;
  localparam logic [2:0] FIELD_QUANTUM = 3'd2;
  localparam logic [2:0] FIELD_TOKENS = 3'd3;

  typedef enum logic [1:0] {
    KIND_GRANT = 2'd0,
    KIND_REFRESH = 2'd1,
    KIND_READ = 2'd2,
    KIND_WRITE = 2'd3
  } kind_t;

  // refresh visits
  logic                     phase;
  logic [5:0]               refresh_queue;
  logic                     refresh_pending;
  logic                     refresh_ready;
  logic                     refresh_take;
  logic                     access_pending;
  logic                     access_take;

  // request and compute stages
  logic                     request_valid;
  kind_t                    request_kind;
  logic [QUEUE_WIDTH-1:0]   request_queue;
  logic [8:0]               request_bytes;
  logic                     compute_valid;
  kind_t                    compute_kind;
  logic [QUEUE_WIDTH-1:0]   compute_queue;
  logic [8:0]               compute_bytes;

  // update stage and two older writes, kept for forwarding
  logic                     update_valid;
  logic [QUEUE_WIDTH-1:0]   update_queue;
  logic [63:0]              update_word;
  logic [63:0]              update_mask;
  logic                     older_valid;
  logic [QUEUE_WIDTH-1:0]   older_queue;
  logic [63:0]              older_word;
  logic [63:0]              oldest_word;

  // forwarding selects, registered with the compute stage
  logic                     compute_writes;
  logic                     forward_update;
  logic                     forward_older;
  logic                     forward_oldest;

  // counters
  logic [63:0]              word;
  logic signed [19:0]       tokens;
  logic signed [15:0]       deficit;
  logic [11:0]              rate;
  logic [7:0]               burst;
  logic [7:0]               quantum;
  logic                     shaper_off;
  logic signed [20:0]       token_sum;
  logic signed [20:0]       token_cap;
  logic signed [16:0]       deficit_sum;
  logic signed [16:0]       deficit_cap;
  logic signed [19:0]       next_tokens;
  logic signed [15:0]       next_deficit;
  logic [63:0]              next_word;
  logic [63:0]              next_mask;
  logic [31:0]              field_value;

  // visit one queue in each pair of cycles, in whichever slot is free
  assign refresh_ready = refresh_pending & enable;
  assign refresh_take = refresh_ready & ~grant_valid;
  assign access_take = access_pending & ~grant_valid & ~refresh_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b1;
      refresh_queue <= '1;
      refresh_pending <= 1'b0;
    end else if (enable) begin
      phase <= ~phase;
      if (phase) begin
        refresh_queue <= refresh_queue + 6'd1;
        refresh_pending <= {1'b0, refresh_queue + 6'd1} < 7'(QUEUES_PER_PORT);
      end else if (refresh_take) begin
        refresh_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
    end else if (access_start) begin
      access_pending <= 1'b1;
    end else if (access_take) begin
      access_pending <= 1'b0;
    end
  end

  // grants first, then the refresh, then configuration
  assign shaper_read_enable = grant_valid | refresh_take | access_take;

  always_comb begin
    if (grant_valid) begin
      shaper_read_address = grant_queue;
    end else if (refresh_ready) begin
      shaper_read_address = refresh_queue;
    end else begin
      shaper_read_address = access_queue;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_kind <= KIND_GRANT;
      request_queue <= '0;
      request_bytes <= '0;
      compute_valid <= 1'b0;
      compute_kind <= KIND_GRANT;
      compute_queue <= '0;
      compute_bytes <= '0;
    end else begin
      request_valid <= shaper_read_enable;
      if (grant_valid) begin
        request_kind <= KIND_GRANT;
      end else if (refresh_ready) begin
        request_kind <= KIND_REFRESH;
      end else begin
        request_kind <= access_write ? KIND_WRITE : KIND_READ;
      end
      request_queue <= shaper_read_address;
      request_bytes <= {1'b0, granted_bytes_minus_one} + 9'd1;
      compute_valid <= request_valid;
      compute_kind <= request_kind;
      compute_queue <= request_queue;
      compute_bytes <= request_bytes;
    end
  end

  // Three writes of the same word can still be on their way when the
  // compute stage runs. Compare the queues a cycle early, against the
  // stages those writes will be in.
  assign compute_writes = compute_valid & (compute_kind != KIND_READ);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_update <= 1'b0;
      forward_older <= 1'b0;
      forward_oldest <= 1'b0;
    end else begin
      forward_update <= compute_writes & (compute_queue == request_queue);
      forward_older <= update_valid & (update_queue == request_queue);
      forward_oldest <= older_valid & (older_queue == request_queue);
    end
  end

  // take the newest word
  always_comb begin
    if (forward_update) begin
      word = update_word;
    end else if (forward_older) begin
      word = older_word;
    end else if (forward_oldest) begin
      word = oldest_word;
    end else begin
      word = shaper_read_data;
    end
  end

  assign tokens = word[19:0];
  assign deficit = word[DEFICIT_LSB +: 16];
  assign rate = word[RATE_LSB +: 12];
  assign burst = word[BURST_LSB +: 8];
  assign quantum = word[QUANTUM_LSB +: 8];
  assign shaper_off = rate == 12'hFFF;

  // refresh sums and their caps
  assign token_sum = 21'(tokens) + $signed({9'd0, rate});
  assign token_cap = $signed({5'd0, burst, 8'd0});
  assign deficit_sum = 17'(deficit) + $signed({3'd0, quantum, 6'd0});
  assign deficit_cap = $signed({3'd0, quantum, 6'd0});

  // update the counters, or one configuration field
  always_comb begin
    next_tokens = tokens;
    next_deficit = deficit;
    next_word = word;
    next_mask = '0;
    case (compute_kind)
      KIND_GRANT: begin
        if (!shaper_off) begin
          next_tokens = tokens - $signed({11'd0, compute_bytes});
        end
        next_deficit = deficit - $signed({7'd0, compute_bytes});
        next_mask = COUNTER_MASK;
      end
      KIND_REFRESH: begin
        if (!shaper_off) begin
          next_tokens = (token_sum > token_cap) ? 20'(token_cap) : 20'(token_sum);
        end
        next_deficit = (deficit_sum > deficit_cap) ? 16'(deficit_cap) : 16'(deficit_sum);
        next_mask = COUNTER_MASK;
      end
      KIND_WRITE: begin
        if (access_field == FIELD_RATE) begin
          next_word[RATE_LSB +: 12] = access_data;
          next_mask[RATE_LSB +: 12] = '1;
        end
        if (access_field == FIELD_BURST) begin
          next_word[BURST_LSB +: 8] = access_data[7:0];
          next_mask[BURST_LSB +: 8] = '1;
        end
        if (access_field == FIELD_QUANTUM) begin
          next_word[QUANTUM_LSB +: 8] = access_data[7:0];
          next_mask[QUANTUM_LSB +: 8] = '1;
        end
      end
      default: begin
        next_mask = '0;
      end
    endcase
    next_word[19:0] = next_tokens;
    next_word[DEFICIT_LSB +: 16] = next_deficit;
  end

  // flags follow every update of the word
  assign flags_valid = compute_valid & (compute_kind != KIND_READ);
  assign flags_queue = compute_queue;
  assign flags_tokens_ok = (next_word[RATE_LSB +: 12] == 12'hFFF) | ~next_tokens[19];
  assign flags_deficit_ok = ~next_deficit[15] & (next_deficit != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      update_queue <= '0;
      update_word <= '0;
      update_mask <= '0;
      older_valid <= 1'b0;
      older_queue <= '0;
      older_word <= '0;
      oldest_word <= '0;
    end else begin
      update_valid <= compute_writes;
      update_queue <= compute_queue;
      update_word <= next_word;
      update_mask <= next_mask;
      older_valid <= update_valid;
      older_queue <= update_queue;
      older_word <= update_word;
      oldest_word <= older_word;
    end
  end

  // write the shaper memory, or load reset values during the sweep
  assign shaper_write_enable = sweep_active | update_valid;
  assign shaper_write_address = sweep_active ? sweep_address : update_queue;
  assign shaper_write_data = sweep_active ? RESET_WORD : update_word;
  assign shaper_write_mask = sweep_active ? '1 : update_mask;

  // answer the configuration access
  always_comb begin
    case (access_field)
      FIELD_RATE: field_value = {20'd0, rate};
      FIELD_BURST: field_value = {24'd0, burst};
      FIELD_QUANTUM: field_value = {24'd0, quantum};
      FIELD_TOKENS: field_value = {12'd0, tokens};
      default: field_value = {16'd0, deficit};
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_done <= 1'b0;
      access_read_data <= '0;
    end else begin
      access_done <= compute_valid & ((compute_kind == KIND_READ) | (compute_kind == KIND_WRITE));
      access_read_data <= (compute_kind == KIND_READ) ? field_value : '0;
    end
  end

endmodule
