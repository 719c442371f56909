// Registered finish-tag order within each group of eight
module tm_qsched_tag_order
  import tm_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic [QUEUES_PER_PORT-1:0][15:0]     tag,

  // queue whose tag a grant advanced at the last edge
  input  logic                                 grant_valid,
  input  logic [QUEUE_WIDTH-1:0]               grant_queue,

  // queue that takes a backlog tag at the coming edge
  input  logic                                 backlog_valid,
  input  logic [QUEUE_WIDTH-1:0]               backlog_queue,
  input  logic                                 backlog_from_grant,
  input  logic [15:0]                          virtual_time,
  input  logic [15:0]                          granted_tag,

  // behind[q][k]: slot k of the group of q, above q, has the smaller tag
  output logic [QUEUES_PER_PORT-1:0][7:0]      behind
);

  localparam int GROUPS = (QUEUES_PER_PORT + 7) / 8;
  localparam int SLOTS = GROUPS * 8;

  logic [SLOTS-1:0][15:0]  slot_tag;
  logic [SLOTS-1:0][7:0]   order;
  logic [SLOTS-1:0][7:0]   order_next;
  logic [SLOTS-1:0]        grant_hit;
  logic [SLOTS-1:0]        backlog_hit;

  logic [7:0][15:0]        grant_group_tag;
  logic [7:0][15:0]        backlog_group_tag;
  logic [15:0]             grant_tag;
  logic [7:0]              grant_slot_behind;
  logic [7:0]              grant_new_behind;
  logic [7:0]              backlog_slot_behind;
  logic [7:0]              backlog_new_behind;

  // Compare two tags modulo 2^16 both ways. Bit 1 is set when the first
  // is behind the second, bit 0 when the second is behind the first.
  // Equal tags clear both, tags exactly half the range apart set both.
  function automatic logic [1:0] compare(logic [15:0] first, logic [15:0] second);
    logic less;
    logic equal;
    logic sign;
    less = first[14:0] < second[14:0];
    equal = first[14:0] == second[14:0];
    sign = first[15] ^ second[15];
    return {sign ^ less, sign ^ ~(less | equal)};
  endfunction

  // pad the table to whole groups
  always_comb begin
    slot_tag = '0;
    grant_hit = '0;
    backlog_hit = '0;
    for (int q = 0; q < QUEUES_PER_PORT; q++) begin
      slot_tag[q] = tag[q];
      grant_hit[q] = grant_valid & (grant_queue == QUEUE_WIDTH'(q));
      backlog_hit[q] = backlog_valid & (backlog_queue == QUEUE_WIDTH'(q));
    end
  end

  // select the groups of both queues
  always_comb begin
    grant_group_tag = '0;
    backlog_group_tag = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (grant_queue[QUEUE_WIDTH-1:3] == (QUEUE_WIDTH - 3)'(g)) begin
        grant_group_tag = grant_group_tag | slot_tag[g*8 +: 8];
      end
      if (backlog_queue[QUEUE_WIDTH-1:3] == (QUEUE_WIDTH - 3)'(g)) begin
        backlog_group_tag = backlog_group_tag | slot_tag[g*8 +: 8];
      end
    end
  end

  assign grant_tag = grant_group_tag[grant_queue[2:0]];

  // The backlog tag is either the virtual time or the granted tag. Both
  // are compared, and the choice is made after the compare to keep the
  // virtual-time subtraction off this path.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic [1:0] from_grant;
      logic [1:0] from_time;
      logic [1:0] granted;
      from_grant = compare(granted_tag, backlog_group_tag[k]);
      from_time = compare(virtual_time, backlog_group_tag[k]);
      granted = compare(grant_tag, grant_group_tag[k]);
      backlog_new_behind[k] = backlog_from_grant ? from_grant[1] : from_time[1];
      backlog_slot_behind[k] = backlog_from_grant ? from_grant[0] : from_time[0];
      grant_new_behind[k] = granted[1];
      grant_slot_behind[k] = granted[0];
    end
  end

  // Update every pair of a changed queue. A backlog tag is new at the
  // coming edge, so it wins over the grant recompute, which reads the
  // tags as registered. A pair with a queue granted at the coming edge
  // stays stale for one cycle, while that queue is in flight and so not
  // eligible, and the grant recompute then corrects it.
  always_comb begin
    order_next = '0;
    for (int g = 0; g < GROUPS; g++) begin
      for (int i = 0; i < 8; i++) begin
        for (int j = i + 1; j < 8; j++) begin
          if (backlog_hit[g*8+j]) begin
            order_next[g*8+i][j] = backlog_new_behind[i];
          end else if (backlog_hit[g*8+i]) begin
            order_next[g*8+i][j] = backlog_slot_behind[j];
          end else if (grant_hit[g*8+j]) begin
            order_next[g*8+i][j] = grant_new_behind[i];
          end else if (grant_hit[g*8+i]) begin
            order_next[g*8+i][j] = grant_slot_behind[j];
          end else begin
            order_next[g*8+i][j] = order[g*8+i][j];
          end
        end
      end
    end
  end

  // all tags are zero after reset, so no pair is ordered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order <= '0;
    end else begin
      order <= order_next;
    end
  end

  assign behind = order[QUEUES_PER_PORT-1:0];

endmodule
