// Transaction-level reference model of the slice
package tm_reference_pkg;

  import tm_pkg::*;

  // pointer states
  typedef enum int {
    POINTER_FREE,
    POINTER_ALLOCATED,
    POINTER_QUEUED,
    POINTER_DROPPED,
    POINTER_LOST
  } pointer_state_e;

  // admission of a packet
  typedef enum int {
    ADMISSION_PENDING,
    ADMISSION_ADMIT,
    ADMISSION_DROP,
    ADMISSION_MAYBE
  } admission_e;

  // how a configuration read is judged
  typedef enum int {
    CHECK_MODEL,
    CHECK_EXACT,
    CHECK_MASKED,
    CHECK_ANY
  } check_e;

  // register kinds after decoding
  typedef enum int {
    REGISTER_NONE,
    REGISTER_CONSTANT,
    REGISTER_CONTROL,
    REGISTER_RANGE,
    REGISTER_SIGNED_RANGE,
    REGISTER_STATUS,
    REGISTER_BIST_STATUS,
    REGISTER_BIST_CYCLES,
    REGISTER_BIST_RESULT,
    REGISTER_QUEUE_STATUS,
    REGISTER_FREE
  } register_kind_e;

  // Cycles after a start-of-packet cell by which its admission is decided.
  // The specification bounds the drop-free lag at 16 cycles, so the
  // decision cannot come later than that.
  localparam int DECISION_WINDOW = 16;
  localparam int FREE_COUNT_LAG = 8;
  localparam int DROP_FREE_LAG = 16;

  // cells of headroom that admission keeps back below FREE_COUNT
  localparam int ADMISSION_MARGIN = 8;

  // cycles from an enqueue transfer until the cell surely counts in DEPTH
  localparam int DEPTH_SETTLE = 32;

  // Queue slots are numbered port * 64 + queue, the full range of the queue
  // field, so cells for queues past QUEUES_PER_PORT have a slot too. The
  // power-of-two count also avoids a Verilator 5.046 fault that loses
  // push_back entries of class queue arrays of other sizes.
  localparam int QUEUE_STRIDE = 64;
  localparam int QUEUE_SLOTS = PORTS * QUEUE_STRIDE;

  class tm_packet;
    int identity;
    int port;
    int queue_slot;
    int cells_declared;
    int cells_seen;
    longint start_cycle;
    admission_e status;
    bit classified;
    bit observed;
    int certain_ahead;
    int possible_ahead;
    int reserved_ahead;
    int dequeued_before;
    int pointers[$];
  endclass

  class tm_reference;

    // run state
    longint cycle;
    longint reset_cycle;
    int errors;
    bit closed;
    bit verbose;

    // pointers
    pointer_state_e pointer_state[CELLS];
    int pointer_packet[CELLS];
    int pointer_slot[CELLS];
    logic [META_WIDTH-1:0] pointer_meta[CELLS];
    longint pointer_cycle[CELLS];

    // packets
    tm_packet packets[int];
    tm_packet pending_packets[$];
    int next_packet;
    int open_packet[QUEUE_SLOTS];
    int reserved_cells;

    // queues
    int queue_list[QUEUE_SLOTS][$];
    int admitted_certain[QUEUE_SLOTS];
    int admitted_possible[QUEUE_SLOTS];
    int dropped_certain[QUEUE_SLOTS];
    int dropped_possible[QUEUE_SLOTS];
    int dequeued[QUEUE_SLOTS];
    bit stopped[QUEUE_SLOTS];
    longint stop_cycle[QUEUE_SLOTS];
    bit uncorrectable_pointer[int];

    // stream counters
    int allocated_total;
    int enqueued_total;
    int dequeued_total;
    int lost_total;
    int free_known;
    int allocated_bank[BANKS];
    int allocation_history[$];
    int dequeue_history[$];
    int certain_drop_at[$];
    int possible_drop_at[$];
    int certain_drop_total;
    int possible_drop_total;

    // ports
    int credit_limit[PORTS];
    int limit_total[PORTS];
    int returned[PORTS];
    int dequeued_port[PORTS];
    int grant_ceiling[PORTS];
    longint idle_cycle[PORTS];
    bit lock_valid[PORTS];
    int lock_queue[PORTS];
    int mark_threshold[PORTS];
    longint threshold_cycle[PORTS];

    // queue configuration
    int share_shift[QUEUE_SLOTS];
    int weight_shift[QUEUE_SLOTS];
    int shaper_rate[QUEUE_SLOTS];
    int shaper_burst[QUEUE_SLOTS];
    int quantum[QUEUE_SLOTS];

    // error counters expected by the tests
    int link_corrected_low;
    int link_corrected_high;
    int link_uncorrectable_low;
    int link_uncorrectable_high;
    int free_corrected_low;
    int free_corrected_high;
    int free_uncorrectable_low;
    int free_uncorrectable_high;
    int free_count_slack;

    // memory BIST
    int bist_phase;
    bit bist_fail_expected[BIST_MACROS];
    int bist_address_expected[BIST_MACROS];
    int bist_cycles_seen;

    // pending configuration request
    bit request_valid;
    logic [63:0] request;
    check_e request_check;
    logic [31:0] request_expected;
    logic [31:0] request_mask;
    register_kind_e request_kind;
    logic [31:0] request_constant;
    int request_width;
    longint request_low;
    int snapshot_returned;
    int snapshot_dequeued_port;
    int snapshot_dequeued_slot;
    int snapshot_admitted;
    int snapshot_allocated;
    int request_slot;
    int request_port;
    int request_bank;
    int request_counter;
    int request_macro;
    bit request_local;
    int request_phase;
    longint request_cycle;
    bit response_error;
    logic [31:0] last_read_data;

    function new();
      verbose = 1'b0;
      errors = 0;
      cycle = 0;
      reset();
    endfunction

    // report a failed check
    function void fail(string message);
      errors++;
      $display("BENCH FAIL cycle %0d: %s", cycle, message);

      // stop a run whose later checks only repeat the first failures
      if (errors >= 50) begin
        $display("BENCH FAIL: stopped after %0d failed checks", errors);
        $finish;
      end
    endfunction

    // return every state to its value after reset
    function void reset();
      reset_cycle = cycle + 1;
      closed = 1'b0;
      for (int pointer = 0; pointer < CELLS; pointer++) begin
        pointer_state[pointer] = POINTER_FREE;
        pointer_packet[pointer] = -1;
        pointer_slot[pointer] = -1;
        pointer_meta[pointer] = '0;
        pointer_cycle[pointer] = 0;
      end
      packets.delete();
      pending_packets.delete();
      next_packet = 0;
      reserved_cells = 0;
      for (int slot = 0; slot < QUEUE_SLOTS; slot++) begin
        open_packet[slot] = -1;
        queue_list[slot].delete();
        admitted_certain[slot] = 0;
        admitted_possible[slot] = 0;
        dropped_certain[slot] = 0;
        dropped_possible[slot] = 0;
        dequeued[slot] = 0;
        stopped[slot] = 1'b0;
        stop_cycle[slot] = 0;
        share_shift[slot] = 0;
        weight_shift[slot] = 0;
        shaper_rate[slot] = 12'hFFF;
        shaper_burst[slot] = 8'hFF;
        quantum[slot] = 8'hFF;
      end
      uncorrectable_pointer.delete();
      allocated_total = 0;
      enqueued_total = 0;
      dequeued_total = 0;
      lost_total = 0;
      free_known = CELLS;
      for (int bank = 0; bank < BANKS; bank++) allocated_bank[bank] = 0;
      allocation_history.delete();
      dequeue_history.delete();
      certain_drop_at.delete();
      possible_drop_at.delete();
      certain_drop_total = 0;
      possible_drop_total = 0;
      for (int port = 0; port < PORTS; port++) begin
        credit_limit[port] = CREDIT_LIMIT_RESET;
        limit_total[port] = CREDIT_LIMIT_RESET;
        returned[port] = 0;
        dequeued_port[port] = 0;
        grant_ceiling[port] = CREDIT_LIMIT_RESET;
        idle_cycle[port] = cycle;
        lock_valid[port] = 1'b0;
        lock_queue[port] = 0;
        mark_threshold[port] = CELLS;
        threshold_cycle[port] = cycle;
      end
      link_corrected_low = 0;
      link_corrected_high = 0;
      link_uncorrectable_low = 0;
      link_uncorrectable_high = 0;
      free_corrected_low = 0;
      free_corrected_high = 0;
      free_uncorrectable_low = 0;
      free_uncorrectable_high = 0;
      free_count_slack = 0;
      bist_phase = 0;
      for (int macro = 0; macro < BIST_MACROS; macro++) begin
        bist_fail_expected[macro] = 1'b0;
        bist_address_expected[macro] = 0;
      end
      bist_cycles_seen = 0;
      request_valid = 1'b0;
    endfunction

    // cycles since reset, the index of the history arrays
    function int now_index();
      return int'(cycle - reset_cycle);
    endfunction

    function int history(ref int values[$], input int index);
      if (index < 0) return 0;
      if (index >= values.size()) return values[values.size() - 1];
      return values[index];
    endfunction

    // drop cells enqueued at or before an index
    function int certain_drops_until(int index);
      int total;
      total = certain_drop_total;
      for (int later = certain_drop_at.size() - 1; later > index && later >= 0; later--) begin
        total -= certain_drop_at[later];
      end
      return total;
    endfunction

    function void ensure_history();
      while (certain_drop_at.size() <= now_index()) begin
        certain_drop_at.push_back(0);
        possible_drop_at.push_back(0);
      end
    endfunction

    // cells granted and not yet dequeued, at most
    function int granted_slack(int port);
      int slack;
      slack = grant_ceiling[port] - dequeued_port[port];
      if (slack > port_backlog(port)) slack = port_backlog(port);
      return (slack < 0) ? 0 : slack;
    endfunction

    function void note_limit(int port);
      if (limit_total[port] + returned[port] > grant_ceiling[port]) grant_ceiling[port] = limit_total[port] + returned[port];
    endfunction

    // The test declares every granted cell of the port dequeued and every
    // credit returned, so later grants are bounded by the present limit.
    function void port_drained(int port);
      grant_ceiling[port] = limit_total[port] + returned[port];
      if (grant_ceiling[port] < dequeued_port[port]) grant_ceiling[port] = dequeued_port[port];
    endfunction

    // A saturated credit counter drops pulses that the model counted. The
    // test reads the counter while the port has no cell in flight and
    // gives the value here, so later reads are judged from it.
    function void credit_settled(int port, int value);
      returned[port] = value - limit_total[port] + dequeued_port[port];
      grant_ceiling[port] = limit_total[port] + returned[port];
    endfunction

    // advance one cycle, after the cycle's transfers
    function void tick();
      ensure_history();
      allocation_history.push_back(allocated_total);
      dequeue_history.push_back(dequeued_total);
      for (int port = 0; port < PORTS; port++) begin
        if (granted_slack(port) == 0) idle_cycle[port] = cycle;
      end
      while (pending_packets.size() > 0 && pending_packets[0].start_cycle + DECISION_WINDOW <= cycle) begin
        classify(pending_packets[0]);
        void'(pending_packets.pop_front());
      end
    endfunction

    // remove a pointer from its queue list
    function void unlink(int pointer);
      int slot;
      slot = pointer_slot[pointer];
      for (int index = 0; index < queue_list[slot].size(); index++) begin
        if (queue_list[slot][index] == pointer) begin
          queue_list[slot].delete(index);
          return;
        end
      end
    endfunction

    // move a packet to a certain admission and adjust the counts
    function void settle(tm_packet packet, admission_e status);
      int slot;
      int index;
      slot = packet.queue_slot;
      if (packet.status == status) return;
      if (packet.status == ADMISSION_ADMIT || packet.status == ADMISSION_DROP) begin
        fail($sformatf("model: packet %0d of port %0d queue %0d changes admission", packet.identity, packet.port, slot % QUEUE_STRIDE));
        return;
      end
      if (status == ADMISSION_MAYBE) begin
        packet.status = status;
        return;
      end
      foreach (packet.pointers[entry]) begin
        int pointer;
        pointer = packet.pointers[entry];
        index = int'(pointer_cycle[pointer] - reset_cycle);
        if (status == ADMISSION_ADMIT) begin
          admitted_certain[slot]++;
          dropped_possible[slot]--;
          if (index >= 0 && index < possible_drop_at.size()) possible_drop_at[index]--;
          possible_drop_total--;
        end else begin
          admitted_possible[slot]--;
          dropped_certain[slot]++;
          if (index >= 0 && index < certain_drop_at.size()) certain_drop_at[index]++;
          certain_drop_total++;
          if (pointer_state[pointer] == POINTER_QUEUED && pointer_packet[pointer] == packet.identity) begin
            unlink(pointer);
            pointer_state[pointer] = POINTER_DROPPED;
          end
        end
      end
      packet.status = status;
    endfunction

    // the streams show what admission did
    function void observe(tm_packet packet, admission_e status, string reason);
      if (packet.classified && (packet.status == ADMISSION_ADMIT || packet.status == ADMISSION_DROP) && packet.status != status) begin
        fail($sformatf("admission: packet %0d of port %0d queue %0d (%0d cells) should be %s, but %s", packet.identity, packet.port, packet.queue_slot % QUEUE_STRIDE, packet.cells_declared, (packet.status == ADMISSION_ADMIT) ? "admitted" : "dropped", reason));
        return;
      end
      packet.observed = 1'b1;
      settle(packet, status);
    endfunction

    // Admission rule with the lags the specification allows. The cells
    // still to come are counted exactly from the enqueue transfers, so
    // only FREE_COUNT carries a window.
    function void classify(tm_packet packet);
      int slot;
      int port;
      int start;
      int free_low;
      int free_high;
      int headroom_low;
      int headroom_high;
      int depth_low;
      int depth_high;
      int limit_low;
      int limit_high;
      admission_e decision;
      slot = packet.queue_slot;
      port = packet.port;
      start = int'(packet.start_cycle - reset_cycle);
      if (stopped[slot] && packet.start_cycle > stop_cycle[slot]) begin
        decision = ADMISSION_DROP;
      end else if (stopped[slot]) begin
        decision = ADMISSION_MAYBE;
      end else begin
        free_low = CELLS - history(allocation_history, start + FREE_COUNT_LAG) + history(dequeue_history, start - FREE_COUNT_LAG) + certain_drops_until(start - FREE_COUNT_LAG - DROP_FREE_LAG);
        free_high = CELLS - history(allocation_history, start - FREE_COUNT_LAG) + history(dequeue_history, start + FREE_COUNT_LAG) + possible_drop_total - packet.cells_seen;
        if (free_high > CELLS) free_high = CELLS;
        depth_high = packet.possible_ahead;
        depth_low = packet.certain_ahead - (dequeued[slot] - packet.dequeued_before) - granted_slack(port);
        if (depth_low < 0) depth_low = 0;
        headroom_low = free_low - packet.reserved_ahead - ADMISSION_MARGIN;
        headroom_high = free_high - packet.reserved_ahead - ADMISSION_MARGIN;
        if (headroom_low < 0) headroom_low = 0;
        if (headroom_high < 0) headroom_high = 0;
        limit_low = headroom_low >> share_shift[slot];
        limit_high = headroom_high >> share_shift[slot];
        if (depth_high + packet.cells_declared <= limit_low) decision = ADMISSION_ADMIT;
        else if (depth_low + packet.cells_declared > limit_high) decision = ADMISSION_DROP;
        else decision = ADMISSION_MAYBE;
        if (verbose) $display("model: packet %0d q%0d.%0d cells %0d depth %0d..%0d free %0d..%0d reserved %0d shift %0d -> %s", packet.identity, port, slot % QUEUE_STRIDE, packet.cells_declared, depth_low, depth_high, free_low, free_high, packet.reserved_ahead, share_shift[slot], decision.name());
      end
      if (packet.observed) begin
        if ((decision == ADMISSION_ADMIT || decision == ADMISSION_DROP) && decision != packet.status) begin
          fail($sformatf("admission: packet %0d of port %0d queue %0d (%0d cells) should be %s, but the streams show otherwise", packet.identity, port, slot % QUEUE_STRIDE, packet.cells_declared, (decision == ADMISSION_ADMIT) ? "admitted" : "dropped"));
        end
      end else begin
        settle(packet, decision);
      end
      packet.classified = 1'b1;
    endfunction

    // allocation transfer
    function void allocate(int pointer);
      tm_packet packet;
      if (closed) return;
      case (pointer_state[pointer])
        POINTER_FREE: begin
          free_known--;
        end
        POINTER_DROPPED: begin
          if (pointer_cycle[pointer] >= cycle) fail($sformatf("pointer 0x%03x allocated in the cycle of its dropped enqueue", pointer));
        end
        POINTER_QUEUED: begin
          packet = packets[pointer_packet[pointer]];
          if (packet.status == ADMISSION_ADMIT) begin
            fail($sformatf("pointer 0x%03x allocated again while queued in port %0d queue %0d: outstanding twice, or its packet %0d was dropped against admission", pointer, packet.port, packet.queue_slot % QUEUE_STRIDE, packet.identity));
            unlink(pointer);
          end else begin
            observe(packet, ADMISSION_DROP, $sformatf("its pointer 0x%03x was allocated again", pointer));
            if (pointer_state[pointer] == POINTER_QUEUED) unlink(pointer);
          end
        end
        POINTER_ALLOCATED: begin
          fail($sformatf("pointer 0x%03x allocated twice without a free", pointer));
        end
        POINTER_LOST: begin
          fail($sformatf("pointer 0x%03x of a stopped queue allocated before reset", pointer));
        end
        default: begin
        end
      endcase
      pointer_state[pointer] = POINTER_ALLOCATED;
      pointer_packet[pointer] = -1;
      allocated_total++;
      allocated_bank[pointer % BANKS]++;
    endfunction

    // enqueue transfer
    function void enqueue(logic [ENQ_WIDTH-1:0] data);
      int pointer;
      int port;
      int queue;
      int slot;
      bit sop;
      bit eop;
      int index;
      int reserved_ahead;
      tm_packet packet;
      enqueued_total++;
      if (closed) return;
      ensure_history();
      pointer = data[POINTER_WIDTH-1:0];
      queue = data[ENQ_PORT_LSB-1:ENQ_QUEUE_LSB];
      port = data[ENQ_META_LSB-1:ENQ_PORT_LSB];
      slot = port * QUEUE_STRIDE + queue;
      sop = data[ENQ_META_LSB + META_SOP];
      eop = data[ENQ_META_LSB + META_EOP];
      if (pointer_state[pointer] != POINTER_ALLOCATED) fail($sformatf("bench: enqueue of pointer 0x%03x that is not allocated", pointer));

      // Reserve the cells still to come of every packet, admitted or
      // dropped and on any queue. A later cell of any packet gives one back.
      reserved_ahead = reserved_cells;
      if (sop) reserved_cells += int'(data[ENQ_WIDTH-1:ENQ_CELLS_LSB]);
      else if (reserved_cells > 0) reserved_cells--;

      // a queue past the last one drops the cell and counts it nowhere
      if (queue >= QUEUES_PER_PORT) begin
        index = now_index();
        pointer_state[pointer] = POINTER_DROPPED;
        pointer_packet[pointer] = -1;
        pointer_slot[pointer] = slot;
        pointer_cycle[pointer] = cycle;
        certain_drop_at[index]++;
        certain_drop_total++;
        possible_drop_at[index]++;
        possible_drop_total++;
        return;
      end

      if (sop) begin
        if (open_packet[slot] >= 0) fail($sformatf("bench: start of packet inside an open packet on queue %0d.%0d", port, queue));
        packet = new();
        packet.identity = next_packet++;
        packet.port = port;
        packet.queue_slot = slot;
        packet.cells_declared = data[ENQ_WIDTH-1:ENQ_CELLS_LSB] + 1;
        packet.cells_seen = 0;
        packet.start_cycle = cycle;
        packet.status = ADMISSION_PENDING;
        packet.classified = 1'b0;
        packet.observed = 1'b0;
        packet.certain_ahead = 0;
        foreach (queue_list[slot][entry]) begin
          if (packets[pointer_packet[queue_list[slot][entry]]].status == ADMISSION_ADMIT) packet.certain_ahead++;
        end
        packet.possible_ahead = queue_list[slot].size();
        packet.reserved_ahead = reserved_ahead;
        packet.dequeued_before = dequeued[slot];
        packets[packet.identity] = packet;
        pending_packets.push_back(packet);
        open_packet[slot] = packet.identity;
      end else begin
        if (open_packet[slot] < 0) begin
          fail($sformatf("bench: cell without a start of packet on queue %0d.%0d", port, queue));
          return;
        end
        packet = packets[open_packet[slot]];
      end
      packet.cells_seen++;
      packet.pointers.push_back(pointer);
      pointer_packet[pointer] = packet.identity;
      pointer_slot[pointer] = slot;
      pointer_meta[pointer] = data[ENQ_META_LSB + META_WIDTH - 1:ENQ_META_LSB];
      pointer_cycle[pointer] = cycle;
      index = now_index();
      if (eop) open_packet[slot] = -1;
      case (packet.status)
        ADMISSION_ADMIT: begin
          pointer_state[pointer] = POINTER_QUEUED;
          queue_list[slot].push_back(pointer);
          admitted_certain[slot]++;
          admitted_possible[slot]++;
        end
        ADMISSION_DROP: begin
          pointer_state[pointer] = POINTER_DROPPED;
          dropped_certain[slot]++;
          dropped_possible[slot]++;
          certain_drop_at[index]++;
          certain_drop_total++;
          possible_drop_at[index]++;
          possible_drop_total++;
        end
        default: begin
          pointer_state[pointer] = POINTER_QUEUED;
          queue_list[slot].push_back(pointer);
          admitted_possible[slot]++;
          dropped_possible[slot]++;
          possible_drop_at[index]++;
          possible_drop_total++;
        end
      endcase
    endfunction

    // A DROP_COUNT read in a quiet queue settles its one undecided packet
    function void settle_by_drop_count(int slot, int value);
      tm_packet packet;
      int undecided;
      undecided = 0;
      foreach (packets[identity]) begin
        if (packets[identity].queue_slot == slot && (packets[identity].status == ADMISSION_MAYBE || packets[identity].status == ADMISSION_PENDING)) begin
          packet = packets[identity];
          undecided++;
        end
      end
      if (undecided == 0) return;
      if (undecided > 1) begin
        fail($sformatf("bench: %0d undecided packets on port %0d queue %0d", undecided, slot / QUEUE_STRIDE, slot % QUEUE_STRIDE));
        return;
      end
      if (value == dropped_certain[slot] + packet.cells_seen) observe(packet, ADMISSION_DROP, "DROP_COUNT counts it");
      else if (value == dropped_certain[slot]) observe(packet, ADMISSION_ADMIT, "DROP_COUNT leaves it out");
      else fail($sformatf("DROP_COUNT of port %0d queue %0d is %0d, expected %0d or %0d", slot / QUEUE_STRIDE, slot % QUEUE_STRIDE, value, dropped_certain[slot], dropped_certain[slot] + packet.cells_seen));
    endfunction

    // the test names a cell whose link entry holds an uncorrectable error
    function void expect_uncorrectable(int pointer);
      uncorrectable_pointer[pointer] = 1'b1;
    endfunction

    // dequeue transfer
    function void dequeue(logic [DEQ_WIDTH-1:0] data);
      int pointer;
      int port;
      int queue;
      int slot;
      bit abort;
      bit mark;
      bit eop;
      bit expect_abort;
      bit stop_now;
      int depth_high;
      int depth_low;
      longint known_before;
      tm_packet packet;
      dequeued_total++;
      if (closed) return;
      pointer = data[POINTER_WIDTH-1:0];
      queue = data[ENQ_PORT_LSB-1:ENQ_QUEUE_LSB];
      port = data[ENQ_META_LSB-1:ENQ_PORT_LSB];
      slot = port * QUEUE_STRIDE + queue;
      mark = data[DEQ_MARK];
      abort = data[DEQ_ABORT];
      eop = data[ENQ_META_LSB + META_EOP];
      dequeued_port[port]++;

      // credits
      if (dequeued_port[port] > grant_ceiling[port]) begin
        fail($sformatf("port %0d sent %0d cells with only %0d credits given", port, dequeued_port[port], grant_ceiling[port]));
        grant_ceiling[port] = dequeued_port[port];
      end

      // ownership
      if (pointer_state[pointer] != POINTER_QUEUED) begin
        fail($sformatf("dequeue of pointer 0x%03x on port %0d queue %0d, which is %s", pointer, port, queue, pointer_state[pointer].name()));
        return;
      end
      if (pointer_slot[pointer] != slot) begin
        fail($sformatf("dequeue of pointer 0x%03x on port %0d queue %0d, enqueued to port %0d queue %0d", pointer, port, queue, pointer_slot[pointer] / QUEUE_STRIDE, pointer_slot[pointer] % QUEUE_STRIDE));
        slot = pointer_slot[pointer];
      end
      if (data[ENQ_META_LSB + META_WIDTH - 1:ENQ_META_LSB] != pointer_meta[pointer]) begin
        fail($sformatf("dequeue of pointer 0x%03x: metadata 0x%04x, enqueued 0x%04x", pointer, data[ENQ_META_LSB + META_WIDTH - 1:ENQ_META_LSB], pointer_meta[pointer]));
      end

      // queue order, skipping packets that admission may have dropped
      while (queue_list[slot].size() > 0 && queue_list[slot][0] != pointer) begin
        tm_packet front;
        front = packets[pointer_packet[queue_list[slot][0]]];
        if (front.status == ADMISSION_ADMIT) begin
          fail($sformatf("order on port %0d queue %0d: expected pointer 0x%03x, got 0x%03x", port, queue, queue_list[slot][0], pointer));
          break;
        end
        observe(front, ADMISSION_DROP, $sformatf("a later cell 0x%03x left first", pointer));
      end
      unlink(pointer);
      packet = packets[pointer_packet[pointer]];
      if (packet.status != ADMISSION_ADMIT) observe(packet, ADMISSION_ADMIT, $sformatf("its cell 0x%03x was dequeued", pointer));

      // mark, from the depth the queue can have held at the grant
      depth_high = 1 + queue_list[slot].size();
      depth_low = 1;
      known_before = idle_cycle[port] - DEPTH_SETTLE;
      if (known_before > pointer_cycle[pointer]) begin
        foreach (queue_list[slot][entry]) begin
          if (pointer_cycle[queue_list[slot][entry]] < known_before && packets[pointer_packet[queue_list[slot][entry]]].status == ADMISSION_ADMIT) depth_low++;
        end
      end
      if (cycle - threshold_cycle[port] > 64) begin
        if (mark && depth_high <= mark_threshold[port]) fail($sformatf("pointer 0x%03x of port %0d queue %0d marked, but the queue held at most %0d cells (threshold %0d)", pointer, port, queue, depth_high, mark_threshold[port]));
        if (!mark && depth_low - 1 > mark_threshold[port]) fail($sformatf("pointer 0x%03x of port %0d queue %0d not marked, but the queue held at least %0d cells (threshold %0d)", pointer, port, queue, depth_low - 1, mark_threshold[port]));
      end

      // uncorrectable next-head read
      stop_now = uncorrectable_pointer.exists(pointer) && (queue_list[slot].size() > 0);
      expect_abort = stop_now && !eop;
      if (abort != expect_abort) fail($sformatf("pointer 0x%03x of port %0d queue %0d: abort %0d, expected %0d", pointer, port, queue, abort, expect_abort));
      if (uncorrectable_pointer.exists(pointer)) uncorrectable_pointer.delete(pointer);

      // packet lock of the port
      if (lock_valid[port] && lock_queue[port] != queue) begin
        fail($sformatf("port %0d: cell of queue %0d inside the packet of queue %0d", port, queue, lock_queue[port]));
      end
      lock_valid[port] = !(eop || abort || stop_now);
      lock_queue[port] = queue;

      pointer_state[pointer] = POINTER_FREE;
      free_known++;
      dequeued[slot]++;

      // a stopped queue loses the rest of its cells
      if (stop_now) stop_queue(slot);
    endfunction

    function void stop_queue(int slot);
      stopped[slot] = 1'b1;
      stop_cycle[slot] = cycle;
      while (queue_list[slot].size() > 0) begin
        int pointer;
        pointer = queue_list[slot].pop_front();
        pointer_state[pointer] = POINTER_LOST;
        lost_total++;
      end
    endfunction

    // credit pulse from a MAC, outside reset
    function void credit_return(int port);
      returned[port]++;
      note_limit(port);
    endfunction

    // cells of a port that are queued and not yet dequeued
    function int port_backlog(int port);
      int total;
      total = 0;
      for (int queue = 0; queue < QUEUES_PER_PORT; queue++) total += queue_list[port * QUEUE_STRIDE + queue].size();
      return total;
    endfunction

    function int total_backlog();
      int total;
      total = 0;
      for (int port = 0; port < PORTS; port++) total += port_backlog(port);
      return total;
    endfunction

    // packets still in the queues after a drain were dropped
    function void settle_after_drain();
      for (int slot = 0; slot < QUEUE_SLOTS; slot++) begin
        while (queue_list[slot].size() > 0) begin
          tm_packet packet;
          packet = packets[pointer_packet[queue_list[slot][0]]];
          if (packet.status == ADMISSION_ADMIT) begin
            fail($sformatf("port %0d queue %0d kept pointer 0x%03x after the drain", slot / QUEUE_STRIDE, slot % QUEUE_STRIDE, queue_list[slot][0]));
            void'(queue_list[slot].pop_front());
          end else begin
            observe(packet, ADMISSION_DROP, "it never left");
          end
        end
      end
    endfunction

    // BIST start closes the streams until reset
    function void close();
      closed = 1'b1;
    endfunction

    // pointers not handed out, as the bounds of FREE_COUNT
    function void free_bounds(int bank, output int low, output int high);
      low = 0;
      high = 0;
      for (int pointer = 0; pointer < CELLS; pointer++) begin
        if (bank >= 0 && pointer[1:0] != bank[1:0]) continue;
        case (pointer_state[pointer])
          POINTER_FREE: begin
            low++;
            high++;
          end
          POINTER_DROPPED: begin
            high++;
            if (pointer_cycle[pointer] + DROP_FREE_LAG <= cycle) low++;
          end
          POINTER_QUEUED: begin
            if (packets[pointer_packet[pointer]].status != ADMISSION_ADMIT) high++;
          end
          default: begin
          end
        endcase
      end
      low -= free_count_slack;
    endfunction

    // decode a configuration address
    function void decode(logic [63:0] packet, output register_kind_e kind, output bit writable, output logic [31:0] constant, output int width);
      logic [3:0] target;
      logic [15:0] address;
      int port;
      int queue;
      target = packet[CFG_OPCODE_LSB-1:CFG_TARGET_LSB];
      address = packet[CFG_TAG_LSB-1:CFG_ADDRESS_LSB];
      kind = REGISTER_NONE;
      writable = 1'b0;
      constant = '0;
      width = 32;
      request_local = 1'b0;
      case (target)
        TARGET_TOP: begin
          if (address == 16'h0000) begin
            kind = REGISTER_CONSTANT;
            constant = 32'h544D0001;
          end else if (address == 16'h0001) begin
            kind = REGISTER_STATUS;
          end else if (address >= 16'h0010 && address <= 16'h0013) begin
            kind = REGISTER_CONTROL;
            writable = 1'b1;
            request_port = address - 16'h0010;
            request_counter = 1;
            constant = credit_limit[request_port];
            width = 8;
          end else if (address >= 16'h0014 && address <= 16'h0017) begin
            kind = REGISTER_SIGNED_RANGE;
            request_port = address - 16'h0014;
            request_counter = 2;
            width = CREDIT_WIDTH;
          end else if (address == 16'h0020) begin
            kind = REGISTER_RANGE;
            request_counter = 3;
          end else if (address == 16'h0021) begin
            kind = REGISTER_RANGE;
            request_counter = 4;
          end
        end
        TARGET_BUFMGR: begin
          if (address == 16'h0000) begin
            kind = REGISTER_FREE;
            request_bank = -1;
            width = COUNT_WIDTH;
          end else if (address >= 16'h0001 && address <= 16'h0004) begin
            kind = REGISTER_FREE;
            request_bank = address - 16'h0001;
            width = 11;
          end else if (address >= 16'h0010 && address <= 16'h0013) begin
            kind = REGISTER_RANGE;
            request_counter = 10 + (address - 16'h0010);
          end else if (address >= BIST_RESULT_BASE && address < BIST_RESULT_BASE + 24) begin
            kind = REGISTER_BIST_RESULT;
            request_macro = address - BIST_RESULT_BASE;
            request_local = 1'b1;
          end
        end
        TARGET_BIST: begin
          if (address == 16'h0000) begin
            kind = REGISTER_CONSTANT;
            writable = 1'b1;
          end else if (address == 16'h0001) begin
            kind = REGISTER_BIST_STATUS;
          end else if (address == 16'h0002) begin
            kind = REGISTER_BIST_CYCLES;
          end else if (address >= 16'h0100 && address < 16'h0100 + BIST_MACROS) begin
            kind = REGISTER_BIST_RESULT;
            request_macro = address - 16'h0100;
          end
        end
        4'd4, 4'd5, 4'd6, 4'd7: begin
          port = target - TARGET_QSCHED0;
          queue = address[7:0];
          request_port = port;
          request_slot = port * QUEUE_STRIDE + queue % QUEUE_STRIDE;
          if (address[15:8] <= 8'h09 && queue < QUEUES_PER_PORT) begin
            case (address[15:8])
              8'h00: begin
                kind = REGISTER_RANGE;
                request_counter = 20;
                width = COUNT_WIDTH;
              end
              8'h01: begin
                kind = REGISTER_RANGE;
                request_counter = 21;
              end
              8'h02: begin
                kind = REGISTER_CONTROL;
                writable = 1'b1;
                request_counter = 22;
                constant = share_shift[request_slot];
                width = 4;
              end
              8'h03: begin
                kind = REGISTER_CONTROL;
                writable = 1'b1;
                request_counter = 23;
                constant = weight_shift[request_slot];
                width = 3;
              end
              8'h04: begin
                kind = REGISTER_CONTROL;
                writable = 1'b1;
                request_counter = 24;
                constant = shaper_rate[request_slot];
                width = 12;
              end
              8'h05: begin
                kind = REGISTER_CONTROL;
                writable = 1'b1;
                request_counter = 25;
                constant = shaper_burst[request_slot];
                width = 8;
              end
              8'h06: begin
                kind = REGISTER_CONTROL;
                writable = 1'b1;
                request_counter = 26;
                constant = quantum[request_slot];
                width = 8;
              end
              8'h07: begin
                kind = REGISTER_RANGE;
                request_counter = 27;
                width = 20;
              end
              8'h08: begin
                kind = REGISTER_RANGE;
                request_counter = 28;
                width = 16;
              end
              default: begin
                kind = REGISTER_QUEUE_STATUS;
              end
            endcase
          end else if (address == 16'h1000) begin
            kind = REGISTER_CONTROL;
            writable = 1'b1;
            request_counter = 29;
            constant = mark_threshold[port];
            width = COUNT_WIDTH;
          end else if (address >= BIST_RESULT_BASE && address < BIST_RESULT_BASE + 2) begin
            kind = REGISTER_BIST_RESULT;
            request_macro = 24 + 2 * port + (address - BIST_RESULT_BASE);
            request_local = 1'b1;
          end
        end
        default: begin
        end
      endcase
    endfunction

    // Bounds of a counter read: the low end takes events that lower it up to
    // the response and events that raise it only before the request, the
    // high end the other way round.
    function longint counter_value(int counter, bit low_end);
      int port;
      int slot;
      port = request_port;
      slot = request_slot;
      case (counter)
        2: return low_end ? longint'(limit_total[port] + snapshot_returned - dequeued_port[port] - granted_slack(port)) : longint'(limit_total[port] + returned[port] - snapshot_dequeued_port);
        3: return enqueued_total;
        4: return dequeued_total;
        10: return low_end ? link_corrected_low : link_corrected_high;
        11: return low_end ? link_uncorrectable_low : link_uncorrectable_high;
        12: return low_end ? free_corrected_low : free_corrected_high;
        13: return low_end ? free_uncorrectable_low : free_uncorrectable_high;
        20: return low_end ? longint'(snapshot_admitted - dequeued[slot] - granted_slack(port)) : longint'(admitted_possible[slot] - snapshot_dequeued_slot);
        21: return low_end ? dropped_certain[slot] : dropped_possible[slot];
        default: return 0;
      endcase
    endfunction

    // apply a configuration write to the model
    function void apply_write(logic [31:0] value);
      int delta;
      case (request_counter)
        1: begin
          delta = int'(value[7:0]) - credit_limit[request_port];
          credit_limit[request_port] = value[7:0];
          limit_total[request_port] += delta;
          note_limit(request_port);
        end
        22: share_shift[request_slot] = value[3:0];
        23: weight_shift[request_slot] = value[2:0];
        24: shaper_rate[request_slot] = value[11:0];
        25: shaper_burst[request_slot] = value[7:0];
        26: quantum[request_slot] = value[7:0];
        29: begin
          mark_threshold[request_port] = value[COUNT_WIDTH-1:0];
          threshold_cycle[request_port] = cycle;
        end
        default: begin
        end
      endcase
    endfunction

    // value of a BIST result register
    function logic [31:0] bist_result(int macro, bit local_view);
      logic [31:0] value;
      value = '0;
      if (bist_phase == 2) begin
        value[0] = !local_view;
        value[1] = bist_fail_expected[macro];
        value[14:8] = bist_fail_expected[macro] ? bist_address_expected[macro][6:0] : 7'd0;
      end
      return value;
    endfunction

    function bit bist_any_fail();
      for (int macro = 0; macro < BIST_MACROS; macro++) begin
        if (bist_fail_expected[macro]) return 1'b1;
      end
      return 1'b0;
    endfunction

    // configuration request transfer, before the cycle's other transfers
    function void config_request(logic [63:0] packet, check_e check, logic [31:0] expected, logic [31:0] mask);
      bit writable;
      logic [1:0] opcode;
      if (request_valid) fail("bench: configuration request while one is outstanding");
      request_valid = 1'b1;
      request = packet;
      request_check = check;
      request_expected = expected;
      request_mask = mask;
      request_cycle = cycle;
      request_counter = 0;
      request_slot = 0;
      request_port = 0;
      request_bank = 0;
      request_macro = 0;
      opcode = packet[63:62];
      decode(packet, request_kind, writable, request_constant, request_width);
      request_phase = bist_phase;
      response_error = (opcode > 1) || (request_kind == REGISTER_NONE) || (opcode == OPCODE_WRITE && !writable);
      snapshot_returned = returned[request_port];
      snapshot_dequeued_port = dequeued_port[request_port];
      snapshot_dequeued_slot = dequeued[request_slot];
      snapshot_admitted = admitted_certain[request_slot];
      snapshot_allocated = (request_bank < 0) ? allocated_total : allocated_bank[request_bank];
      case (request_kind)
        REGISTER_RANGE, REGISTER_SIGNED_RANGE: request_low = counter_value(request_counter, 1'b1);
        REGISTER_FREE: begin
          int low;
          int high;
          free_bounds(request_bank, low, high);
          request_low = low;
        end
        default: request_low = 0;
      endcase
      if (opcode == OPCODE_WRITE && !response_error) apply_write(packet[31:0]);
    endfunction

    // configuration response transfer, after the cycle's other transfers
    function void config_response(logic [63:0] response);
      logic [31:0] data;
      logic [31:0] expected;
      longint high;
      longint value;
      bit judge;
      bit bad;
      string name;
      if (!request_valid) begin
        fail($sformatf("configuration response 0x%016x with no request outstanding", response));
        return;
      end
      request_valid = 1'b0;
      data = response[31:0];
      last_read_data = data;
      name = $sformatf("target %0d address 0x%04x tag %0d", request[61:58], request[47:32], request[57:48]);
      if (response[61:32] != request[61:32]) fail($sformatf("configuration response 0x%016x does not echo request 0x%016x", response, request));
      if (response[CFG_RESPONSE_ERROR] != response_error) fail($sformatf("configuration %s opcode %0d: error bit %0d, expected %0d", name, request[63:62], response[CFG_RESPONSE_ERROR], response_error));
      if (request[63:62] <= 1 && response[CFG_RESPONSE_WRITE] != request[62]) fail($sformatf("configuration %s: write bit %0d, expected %0d", name, response[CFG_RESPONSE_WRITE], request[62]));
      if (response_error || request[63:62] != OPCODE_READ) begin
        if (data != 0) fail($sformatf("configuration %s: data 0x%08x in a write or error response", name, data));
        return;
      end

      // test's own expectation
      case (request_check)
        CHECK_ANY: return;
        CHECK_EXACT: begin
          if (data != request_expected) fail($sformatf("configuration read %s: 0x%08x, expected 0x%08x", name, data, request_expected));
          return;
        end
        CHECK_MASKED: begin
          if ((data & request_mask) != (request_expected & request_mask)) fail($sformatf("configuration read %s: 0x%08x, expected 0x%08x under mask 0x%08x", name, data, request_expected, request_mask));
          return;
        end
        default: begin
        end
      endcase

      // model's expectation
      bad = 1'b0;
      judge = 1'b1;
      expected = '0;
      case (request_kind)
        REGISTER_CONSTANT: expected = request_constant;
        REGISTER_CONTROL: expected = request_constant;
        REGISTER_STATUS: begin
          if (request_phase != bist_phase) judge = 1'b0;
          expected = {28'd0, bist_phase == 2 && bist_any_fail(), bist_phase == 2, bist_phase == 1, 1'b1};
        end
        REGISTER_BIST_STATUS: begin
          if (request_phase != bist_phase) judge = 1'b0;
          expected = {29'd0, bist_phase == 2 && bist_any_fail(), bist_phase == 2, bist_phase == 1};
        end
        REGISTER_BIST_CYCLES: begin
          judge = 1'b0;
          if (bist_phase == 0 && request_phase == 0 && data != 0) bad = 1'b1;
          if (bist_phase == 2 && request_phase == 2 && (data > bist_cycles_seen + 2 || data + 8 < bist_cycles_seen)) bad = 1'b1;
        end
        REGISTER_BIST_RESULT: begin
          if (request_phase != bist_phase || bist_phase == 1) judge = 1'b0;
          expected = bist_result(request_macro, request_local);
        end
        REGISTER_QUEUE_STATUS: begin
          judge = 1'b0;
          if (data[31:4] != 0) bad = 1'b1;
          if (cycle - stop_cycle[request_slot] > 64 && data[0] != stopped[request_slot]) bad = 1'b1;
        end
        REGISTER_RANGE, REGISTER_SIGNED_RANGE, REGISTER_FREE: begin
          judge = 1'b0;
          if (request_kind == REGISTER_FREE) begin
            int low;
            int free_high;
            int allocations;
            free_bounds(request_bank, low, free_high);
            allocations = ((request_bank < 0) ? allocated_total : allocated_bank[request_bank]) - snapshot_allocated;
            request_low -= allocations;
            high = free_high + allocations;
          end else if (request_counter == 27 || request_counter == 28) begin
            high = 0;
            request_low = 0;
          end else begin
            if (request_counter == 2 || request_counter == 20) request_low = counter_value(request_counter, 1'b1);
            high = counter_value(request_counter, 1'b0);
          end
          if (request_kind == REGISTER_SIGNED_RANGE) begin
            value = longint'(signed'(data[CREDIT_WIDTH-1:0]));
            if (data[31:CREDIT_WIDTH] != 0) bad = 1'b1;
          end else if (request_width < 32) begin
            value = longint'(data & ((32'd1 << request_width) - 1));
            if ((data >> request_width) != 0) bad = 1'b1;
          end else begin
            value = longint'(data);
          end
          if (request_kind != REGISTER_SIGNED_RANGE && request_low < 0) request_low = 0;
          if (request_kind == REGISTER_SIGNED_RANGE) begin
            if (value < request_low || value > high) bad = 1'b1;
          end else if (request_counter == 27 || request_counter == 28) begin
            bad = 1'b0;
          end else if (value < request_low || value > high) begin
            bad = 1'b1;
          end
          if (bad) fail($sformatf("configuration read %s: %0d, expected %0d to %0d", name, value, request_low, high));
          return;
        end
        default: judge = 1'b0;
      endcase
      if (judge && data != expected) fail($sformatf("configuration read %s: 0x%08x, expected 0x%08x", name, data, expected));
      if (bad) fail($sformatf("configuration read %s: 0x%08x out of its allowed values", name, data));
    endfunction

  endclass

endpackage
