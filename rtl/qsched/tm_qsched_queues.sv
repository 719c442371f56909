// Queue table: per-queue state in flops, grants and next heads
module tm_qsched_queues
  import tm_pkg::*;
(
  input  logic                                           clk,
  input  logic                                           rst_n,

  // grant register and the candidate it granted
  input  logic                                           grant_valid,
  input  logic [QUEUE_WIDTH-1:0]                         grant_queue,
  input  logic [QUEUE_WIDTH-1:0]                         granted_queue,
  input  logic [META_WIDTH-1:0]                          granted_meta,
  input  logic [15:0]                                    granted_tag,
  input  logic [2:0]                                     granted_weight_shift,

  // admitted enqueue and the dropping flag of its packet
  input  logic                                           enqueue_valid,
  input  logic [QUEUE_WIDTH-1:0]                         enqueue_queue,
  input  logic                                           enqueue_head,
  input  logic [COUNT_WIDTH-1:0]                         enqueue_depth,
  input  logic [POINTER_WIDTH-1:0]                       enqueue_pointer,
  input  logic [META_WIDTH-1:0]                          enqueue_meta,
  input  logic                                           dropping_valid,
  input  logic                                           dropping_value,

  // next head back from link memory
  input  logic                                           head_valid,
  input  logic [QUEUE_WIDTH-1:0]                         head_queue,
  input  logic [POINTER_WIDTH-1:0]                       head_pointer,
  input  logic [META_WIDTH-1:0]                          head_meta,
  input  logic                                           head_error,
  output logic                                           abort_valid,

  // shaper flags and configuration
  input  logic                                           flags_valid,
  input  logic [QUEUE_WIDTH-1:0]                         flags_queue,
  input  logic                                           flags_tokens_ok,
  input  logic                                           flags_deficit_ok,
  input  logic                                           weight_valid,
  input  logic [QUEUE_WIDTH-1:0]                         weight_queue,
  input  logic [2:0]                                     weight_value,

  // state
  output logic [QUEUES_PER_PORT-1:0]                     head_known,
  output logic [QUEUES_PER_PORT-1:0]                     in_flight,
  output logic [QUEUES_PER_PORT-1:0]                     stopped,
  output logic [QUEUES_PER_PORT-1:0]                     dropping,
  output logic [QUEUES_PER_PORT-1:0]                     tokens_ok,
  output logic [QUEUES_PER_PORT-1:0]                     deficit_ok,
  output logic [QUEUES_PER_PORT-1:0][15:0]               tag,
  output logic [QUEUES_PER_PORT-1:0][7:0]                tag_behind,
  output logic [QUEUES_PER_PORT-1:0][2:0]                weight_shift,
  output logic [QUEUES_PER_PORT-1:0][COUNT_WIDTH-1:0]    depth,
  output logic [QUEUES_PER_PORT-1:0][POINTER_WIDTH-1:0]  queue_head_pointer,
  output logic [QUEUES_PER_PORT-1:0][META_WIDTH-1:0]     queue_head_meta,
  output logic                                           lock_valid,
  output logic [QUEUE_WIDTH-1:0]                         lock_queue,

  // next heads in flight
  output logic                                           return_later_valid,
  output logic [QUEUE_WIDTH-1:0]                         return_later_queue,
  output logic                                           return_later_expect,
  output logic                                           return_due_valid,
  output logic [QUEUE_WIDTH-1:0]                         return_due_queue,
  output logic                                           return_due_expect,
  output logic                                           return_good
);

  // return pipeline from the grant (edge 2) to the next head (edge 5)
  logic                     issued_valid;
  logic [QUEUE_WIDTH-1:0]   issued_queue;
  logic                     issued_expect;
  logic                     issued_eop;
  logic                     later_eop;
  logic                     due_eop;

  logic [COUNT_WIDTH-1:0]   granted_depth;
  logic [8:0]               granted_bytes;
  logic [15:0]              granted_increment;
  logic [15:0]              advanced_tag;
  logic [15:0]              granted_lag;
  logic [15:0]              granted_start;
  logic [15:0]              virtual_time;
  logic [15:0]              backlog_tag;
  logic                     return_bad;

  // depth of the granted queue, selected from the registered candidate
  assign granted_depth = ({1'b0, granted_queue} < (QUEUE_WIDTH + 1)'(QUEUES_PER_PORT)) ? depth[granted_queue] : '0;

  // A queue that could not keep up with its weight falls behind the
  // port's virtual time. Its tag restarts from the virtual time, so tags
  // never drift apart far enough to wrap in the modulo compare.
  assign granted_lag = granted_tag - virtual_time;
  assign granted_start = granted_lag[15] ? virtual_time : granted_tag;

  // advance the finish tag by the cell's bytes
  assign granted_bytes = {1'b0, granted_meta[META_BYTES_LSB +: 8]} + 9'd1;
  assign granted_increment = 16'(granted_bytes) << granted_weight_shift;
  assign advanced_tag = granted_start + granted_increment;

  // a queue that becomes backlogged takes the tag of the last grant
  assign backlog_tag = grant_valid ? granted_start : virtual_time;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      virtual_time <= '0;
    end else if (grant_valid) begin
      virtual_time <= granted_start;
    end
  end

  // keep the order of the tags for the selector
  tm_qsched_tag_order u_tag_order (
    .clk(clk),
    .rst_n(rst_n),
    .tag(tag),
    .grant_valid(issued_valid),
    .grant_queue(issued_queue),
    .backlog_valid(enqueue_valid & enqueue_head),
    .backlog_queue(enqueue_queue),
    .backlog_from_grant(grant_valid & ~granted_lag[15]),
    .virtual_time(virtual_time),
    .granted_tag(granted_tag),
    .behind(tag_behind)
  );

  // follow each grant to its next head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_valid <= 1'b0;
      issued_queue <= '0;
      issued_expect <= 1'b0;
      issued_eop <= 1'b0;
      return_later_valid <= 1'b0;
      return_later_queue <= '0;
      return_later_expect <= 1'b0;
      later_eop <= 1'b0;
      return_due_valid <= 1'b0;
      return_due_queue <= '0;
      return_due_expect <= 1'b0;
      due_eop <= 1'b0;
    end else begin
      issued_valid <= grant_valid;
      issued_queue <= grant_queue;
      issued_expect <= granted_depth > COUNT_WIDTH'(1);
      issued_eop <= granted_meta[META_EOP];
      return_later_valid <= issued_valid;
      return_later_queue <= issued_queue;
      return_later_expect <= issued_expect;
      later_eop <= issued_eop;
      return_due_valid <= return_later_valid;
      return_due_queue <= return_later_queue;
      return_due_expect <= return_later_expect;
      due_eop <= later_eop;
    end
  end

  // check the next head against the grant it belongs to
  assign return_good = head_valid & (head_queue == return_due_queue) & ~head_error;
  assign return_bad = return_due_valid & return_due_expect & ~return_good;

  // packet lock, released by an end-of-packet grant or a bad next head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_valid <= 1'b0;
      lock_queue <= '0;
      abort_valid <= 1'b0;
    end else begin
      if (grant_valid) begin
        lock_valid <= ~granted_meta[META_EOP];
        lock_queue <= grant_queue;
      end else if (return_bad && !due_eop) begin
        lock_valid <= 1'b0;
      end
      abort_valid <= return_bad & ~due_eop;
    end
  end

  // per-queue state
  for (genvar q = 0; q < QUEUES_PER_PORT; q++) begin : g_queue
    logic grant_hit;
    logic enqueue_hit;
    logic head_hit;
    logic due_hit;
    logic dropping_hit;
    logic flags_hit;
    logic weight_hit;

    assign grant_hit = grant_valid & (grant_queue == QUEUE_WIDTH'(q));
    assign enqueue_hit = enqueue_valid & (enqueue_queue == QUEUE_WIDTH'(q));
    assign head_hit = enqueue_hit & enqueue_head;
    assign due_hit = return_due_valid & (return_due_queue == QUEUE_WIDTH'(q));
    assign dropping_hit = dropping_valid & (enqueue_queue == QUEUE_WIDTH'(q));
    assign flags_hit = flags_valid & (flags_queue == QUEUE_WIDTH'(q));
    assign weight_hit = weight_valid & (weight_queue == QUEUE_WIDTH'(q));

    // The grant is applied before an enqueue in the same cycle, so the
    // enqueue's depth and head take precedence here.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        depth[q] <= '0;
        tag[q] <= '0;
        head_known[q] <= 1'b0;
        queue_head_pointer[q] <= '0;
        queue_head_meta[q] <= '0;
      end else begin
        if (enqueue_hit) begin
          depth[q] <= enqueue_depth;
        end else if (grant_hit) begin
          depth[q] <= granted_depth - COUNT_WIDTH'(1);
        end
        if (head_hit) begin
          tag[q] <= backlog_tag;
        end else if (grant_hit) begin
          tag[q] <= advanced_tag;
        end
        if (head_hit) begin
          head_known[q] <= 1'b1;
          queue_head_pointer[q] <= enqueue_pointer;
          queue_head_meta[q] <= enqueue_meta;
        end else if (due_hit && return_due_expect && return_good) begin
          head_known[q] <= 1'b1;
          queue_head_pointer[q] <= head_pointer;
          queue_head_meta[q] <= head_meta;
        end else if (grant_hit) begin
          head_known[q] <= 1'b0;
        end
      end
    end

    // head in flight from the grant until its next head is due
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_flight[q] <= 1'b0;
        stopped[q] <= 1'b0;
      end else begin
        if (grant_hit) begin
          in_flight[q] <= 1'b1;
        end else if (due_hit) begin
          in_flight[q] <= 1'b0;
        end
        if (due_hit && return_bad) begin
          stopped[q] <= 1'b1;
        end
      end
    end

    // admission, shaper and weight fields
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        dropping[q] <= 1'b0;
        tokens_ok[q] <= 1'b1;
        deficit_ok[q] <= 1'b1;
        weight_shift[q] <= '0;
      end else begin
        if (dropping_hit) begin
          dropping[q] <= dropping_value;
        end
        if (flags_hit) begin
          tokens_ok[q] <= flags_tokens_ok;
          deficit_ok[q] <= flags_deficit_ok;
        end
        if (weight_hit) begin
          weight_shift[q] <= weight_value;
        end
      end
    end
  end

endmodule
