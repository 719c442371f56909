// Top-level testbench of the slice
module tm_slice_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import tm_pkg::*;
  import tm_reference_pkg::*;

  // one cell for the enqueue stream
  typedef struct {
    int port;
    int queue;
    bit sop;
    bit eop;
    int bytes;
    int cells;
    int precedence;
    int opaque;
    int pointer;
    int delay;
  } cell_t;

  // a packet in progress in the traffic generator
  typedef struct {
    int port;
    int queue;
    int cells;
    int index;
    int last_bytes;
    int precedence;
    int opaque;
  } packet_t;

  // a configuration request waiting to be sent
  typedef struct {
    logic [63:0] data;
    check_e check;
    logic [31:0] expected;
    logic [31:0] mask;
    int identity;
  } request_t;

  localparam int QUEUES_PER_PORT = tm_pkg::QUEUES_PER_PORT;
  localparam int QUEUE_STRIDE = tm_reference_pkg::QUEUE_STRIDE;
  localparam int WATCHDOG_CYCLES = 400000;
  localparam int RESPONSE_LIMIT = 48;
  localparam int BIST_LIMIT = 2000;
  localparam int RISE_LIMIT = 160;
  localparam int MINIMUM_RESET = 8;
  localparam int PORT_SPACING = 3;
  localparam int QUEUE_SPACING = 5;

  // ports of the slice
  logic                          clk;
  logic                          scan_clk;
  logic                          rst_n;
  logic                          test_mode;
  logic                          scan_en;
  logic                          alloc_valid;
  logic                          alloc_ready;
  logic [POINTER_WIDTH-1:0]      alloc_pointer;
  logic                          enq_valid;
  logic                          enq_ready;
  logic [ENQ_WIDTH-1:0]          enq_data;
  logic                          deq_valid;
  logic                          deq_ready;
  logic [DEQ_WIDTH-1:0]          deq_data;
  logic                          cfg_in_valid;
  logic                          cfg_in_ready;
  logic [CFG_WIDTH-1:0]          cfg_in_data;
  logic                          cfg_out_valid;
  logic                          cfg_out_ready;
  logic [CFG_WIDTH-1:0]          cfg_out_data;
  logic [PORTS-1:0]              credit_return;
  logic                          test_bist_done;
  logic                          test_bist_fail;
  logic [SCAN_CHAINS_QSCHED-1:0] scan_in_qsched0;
  logic [SCAN_CHAINS_QSCHED-1:0] scan_in_qsched1;
  logic [SCAN_CHAINS_QSCHED-1:0] scan_in_qsched2;
  logic [SCAN_CHAINS_QSCHED-1:0] scan_in_qsched3;
  logic [SCAN_CHAINS_BUFMGR-1:0] scan_in_bufmgr;
  logic [SCAN_CHAINS_TOP-1:0]    scan_in_top;
  logic [SCAN_CHAINS_QSCHED-1:0] scan_out_qsched0;
  logic [SCAN_CHAINS_QSCHED-1:0] scan_out_qsched1;
  logic [SCAN_CHAINS_QSCHED-1:0] scan_out_qsched2;
  logic [SCAN_CHAINS_QSCHED-1:0] scan_out_qsched3;
  logic [SCAN_CHAINS_BUFMGR-1:0] scan_out_bufmgr;
  logic [SCAN_CHAINS_TOP-1:0]    scan_out_top;

  tm_slice dut (
    .clk(clk),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .alloc_valid(alloc_valid),
    .alloc_ready(alloc_ready),
    .alloc_pointer(alloc_pointer),
    .enq_valid(enq_valid),
    .enq_ready(enq_ready),
    .enq_data(enq_data),
    .deq_valid(deq_valid),
    .deq_ready(deq_ready),
    .deq_data(deq_data),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_ready(cfg_in_ready),
    .cfg_in_data(cfg_in_data),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_ready(cfg_out_ready),
    .cfg_out_data(cfg_out_data),
    .credit_return(credit_return),
    .test_bist_done(test_bist_done),
    .test_bist_fail(test_bist_fail),
    .scan_in_qsched0(scan_in_qsched0),
    .scan_in_qsched1(scan_in_qsched1),
    .scan_in_qsched2(scan_in_qsched2),
    .scan_in_qsched3(scan_in_qsched3),
    .scan_in_bufmgr(scan_in_bufmgr),
    .scan_in_top(scan_in_top),
    .scan_out_qsched0(scan_out_qsched0),
    .scan_out_qsched1(scan_out_qsched1),
    .scan_out_qsched2(scan_out_qsched2),
    .scan_out_qsched3(scan_out_qsched3),
    .scan_out_bufmgr(scan_out_bufmgr),
    .scan_out_top(scan_out_top)
  );

  tm_reference reference;
  real period_ns;
  string test_name;
  longint cycle;

  // reset tracking
  int reset_remaining;
  int low_edges;
  int since_rise;
  bit reset_acted;
  bit rise_seen_alloc;
  bit rise_seen_enq;
  bit rise_seen_cfg;
  bit streams_up;
  bit credit_in_reset;

  // BIST tracking
  bit bist_started;
  longint bist_start_cycle;
  bit bist_done_seen;
  bit bist_fail_seen;
  int bist_cycles;

  // previous edge, for the stream rules
  bit previous_operating;
  bit previous_alloc_valid;
  bit previous_alloc_transfer;
  logic [POINTER_WIDTH-1:0] previous_alloc_pointer;
  bit previous_deq_valid;
  bit previous_deq_transfer;
  logic [DEQ_WIDTH-1:0] previous_deq_data;
  bit previous_out_valid;
  bit previous_out_transfer;
  logic [CFG_WIDTH-1:0] previous_out_data;

  // packet buffer: pointers, enqueue and dequeue
  int pool[$];
  int pool_limit;
  bit alloc_enable;
  int alloc_percent;
  bit alloc_on_demand;
  cell_t directed[$];
  int directed_log[$];
  int directed_wait;
  bit traffic_enable;
  int port_weight[PORTS];
  int queue_first[PORTS];
  int queue_count[PORTS];
  int port_limit[PORTS];
  int cells_low;
  int cells_high;
  int bytes_fixed;
  int interleave;
  int enqueue_percent;
  packet_t active[$];
  int deq_mode;
  int deq_percent;
  int deq_low_low;
  int deq_low_high;
  int deq_high_low;
  int deq_high_high;
  int deq_phase_left;
  bit deq_phase_high;
  int deq_read_cycles;
  int deq_read_count;

  // MACs
  int mac_delay[PORTS];
  int mac_jitter[PORTS];
  bit mac_hold[PORTS];
  longint mac_due[PORTS][$];
  bit credit_hold;
  bit credit_pulse[PORTS];

  // configuration driver
  request_t requests[$];
  int out_mode;
  int out_percent;
  int next_request;
  int next_tag;
  bit request_outstanding;
  longint request_cycle;
  bit request_ready_throughout;
  bit response_valid_seen;
  int enq_low_in_request;
  longint response_cycle;
  logic [63:0] response_data[int];
  int current_identity;

  // statistics
  int enq_transfers;
  int deq_transfers;
  int alloc_transfers;
  int slot_cells[QUEUE_SLOTS];
  int slot_bytes[QUEUE_SLOTS];
  int port_cells[PORTS];
  int watch_slot;
  longint watch_last;
  int watch_gap;
  int watch_cells;
  int alloc_idle;
  int marked_cells;
  int slot_marks[QUEUE_SLOTS];
  int trace_port;
  int port0_queues[$];

  // per-pointer transfer cycles, for latency bounds
  longint enqueue_cycle[CELLS];
  longint dequeue_cycle[CELLS];
  int enqueue_since_rise[CELLS];

  // grant spacing of each port, from the dequeue stream
  bit spacing_armed;
  longint spacing_last[PORTS];
  longint queue_spacing_last[QUEUE_SLOTS];
  int spacing_least[PORTS];

  // scheduling order of watched ports, with tags relative to the watch start
  bit order_watch[PORTS];
  int order_cells[QUEUE_SLOTS];
  int order_tag[QUEUE_SLOTS];
  int order_time[PORTS];
  int order_grants[PORTS];
  int order_lag_grants[PORTS];

  // driven values for the next edge
  logic next_rst_n;
  logic next_alloc_ready;
  logic next_enq_valid;
  logic [ENQ_WIDTH-1:0] next_enq_data;
  logic next_deq_ready;
  logic next_cfg_in_valid;
  logic [CFG_WIDTH-1:0] next_cfg_in_data;
  logic next_cfg_out_ready;
  logic [PORTS-1:0] next_credit_return;

  // clocks
  initial begin
    period_ns = 1.066667;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("bench: clk period %0.6f ns", period_ns);
    end
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    scan_clk = 1'b0;
    forever #5.0 scan_clk = ~scan_clk;
  end

  function void fail(string message);
    reference.fail(message);
  endfunction

  function int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'($urandom % (high - low + 1));
  endfunction

  // bench state after a reset of the packet buffer and MAC models
  function void reset_models();
    pool.delete();
    active.delete();
    directed_log.delete();
    directed_wait = 0;
    for (int port = 0; port < PORTS; port++) begin
      mac_due[port].delete();
    end
    request_outstanding = 1'b0;
    bist_started = 1'b0;
    bist_done_seen = 1'b0;
    bist_fail_seen = 1'b0;
    next_enq_valid = 1'b0;
    reference.cycle = cycle;
    reference.reset();
  endfunction

  // default knobs of every test
  function void default_knobs();
    pool_limit = 4;
    alloc_enable = 1'b1;
    alloc_percent = 100;
    alloc_on_demand = 1'b0;
    credit_hold = 1'b0;
    traffic_enable = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      port_weight[port] = 1;
      queue_first[port] = 0;
      queue_count[port] = 16;
      port_limit[port] = 200;
      mac_delay[port] = 1;
      mac_jitter[port] = 0;
      mac_hold[port] = 1'b0;
      credit_pulse[port] = 1'b0;
    end
    cells_low = 1;
    cells_high = 1;
    bytes_fixed = -1;
    interleave = 1;
    enqueue_percent = 100;
    deq_mode = 0;
    deq_percent = 100;
    deq_low_low = 100;
    deq_low_high = 300;
    deq_high_low = 10;
    deq_high_high = 50;
    deq_phase_left = 0;
    deq_phase_high = 1'b1;
    deq_read_cycles = 3;
    deq_read_count = 0;
    out_mode = 0;
    out_percent = 100;
    watch_slot = -1;
    credit_in_reset = 1'b0;
  endfunction

  initial begin
    reference = new();
    cycle = 0;
    reset_remaining = 1000000;
    low_edges = 0;
    since_rise = -1;
    reset_acted = 1'b0;
    rise_seen_alloc = 1'b0;
    rise_seen_enq = 1'b0;
    rise_seen_cfg = 1'b0;
    streams_up = 1'b0;
    bist_started = 1'b0;
    bist_start_cycle = 0;
    bist_done_seen = 1'b0;
    bist_fail_seen = 1'b0;
    bist_cycles = 0;
    previous_operating = 1'b0;
    previous_alloc_valid = 1'b0;
    previous_alloc_transfer = 1'b0;
    previous_alloc_pointer = '0;
    previous_deq_valid = 1'b0;
    previous_deq_transfer = 1'b0;
    previous_deq_data = '0;
    previous_out_valid = 1'b0;
    previous_out_transfer = 1'b0;
    previous_out_data = '0;
    requests.delete();
    next_request = 0;
    next_tag = 0;
    request_outstanding = 1'b0;
    request_cycle = 0;
    request_ready_throughout = 1'b0;
    response_valid_seen = 1'b0;
    enq_low_in_request = 0;
    response_cycle = -100;
    current_identity = -1;
    enq_transfers = 0;
    deq_transfers = 0;
    alloc_transfers = 0;
    for (int slot = 0; slot < QUEUE_SLOTS; slot++) begin
      slot_cells[slot] = 0;
      slot_bytes[slot] = 0;
      slot_marks[slot] = 0;
      order_cells[slot] = 0;
      order_tag[slot] = 0;
    end
    for (int port = 0; port < PORTS; port++) begin
      order_watch[port] = 1'b0;
      order_time[port] = 0;
      order_grants[port] = 0;
    end
    for (int port = 0; port < PORTS; port++) port_cells[port] = 0;
    spacing_armed = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      spacing_last[port] = -1;
      spacing_least[port] = WATCHDOG_CYCLES;
    end
    for (int slot = 0; slot < QUEUE_SLOTS; slot++) queue_spacing_last[slot] = -1;
    watch_last = 0;
    watch_gap = 0;
    watch_cells = 0;
    alloc_idle = 0;
    marked_cells = 0;
    if (!$value$plusargs("trace_port=%d", trace_port)) trace_port = -1;
    directed.delete();
    default_knobs();
    reset_models();

    // inputs
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    alloc_ready = 1'b0;
    enq_valid = 1'b0;
    enq_data = '0;
    deq_ready = 1'b0;
    cfg_in_valid = 1'b0;
    cfg_in_data = '0;
    cfg_out_ready = 1'b0;
    credit_return = '0;
    scan_in_qsched0 = '0;
    scan_in_qsched1 = '0;
    scan_in_qsched2 = '0;
    scan_in_qsched3 = '0;
    scan_in_bufmgr = '0;
    scan_in_top = '0;
    next_rst_n = 1'b0;
    next_alloc_ready = 1'b0;
    next_enq_valid = 1'b0;
    next_enq_data = '0;
    next_deq_ready = 1'b0;
    next_cfg_in_valid = 1'b0;
    next_cfg_in_data = '0;
    next_cfg_out_ready = 1'b0;
    next_credit_return = '0;

    // cycle loop: judge the edge, then drive a quarter period later
    forever begin
      @(posedge clk);
      cycle++;
      step();
      #(period_ns / 4.0);
      rst_n = next_rst_n;
      alloc_ready = next_alloc_ready;
      enq_valid = next_enq_valid;
      enq_data = next_enq_data;
      deq_ready = next_deq_ready;
      cfg_in_valid = next_cfg_in_valid;
      cfg_in_data = next_cfg_in_data;
      cfg_out_ready = next_cfg_out_ready;
      credit_return = next_credit_return;
    end
  end

  // next cell from the directed list or the generator
  function bit pick_cell(output cell_t entry);
    int index;
    int port;
    packet_t packet;
    bit busy;
    entry = '{default: 0};
    if (directed.size() > 0) begin
      if (directed_wait < directed[0].delay) return 1'b0;
      entry = directed[0];
      return 1'b1;
    end

    // start a packet on a queue with no packet open
    if (traffic_enable && active.size() < interleave && random_range(1, 100) <= enqueue_percent) begin
      port = pick_port();
      if (port >= 0) begin
        packet = start_packet(port);
        busy = 1'b0;
        foreach (active[other]) begin
          if (active[other].port == packet.port && active[other].queue == packet.queue) busy = 1'b1;
        end
        if (!busy) active.push_back(packet);
      end
    end
    if (active.size() == 0) return 1'b0;

    // next cell of one open packet
    index = random_range(0, active.size() - 1);
    entry.port = active[index].port;
    entry.queue = active[index].queue;
    entry.sop = (active[index].index == 0);
    entry.eop = (active[index].index == active[index].cells - 1);
    entry.bytes = entry.eop ? active[index].last_bytes : 255;
    entry.cells = active[index].cells;
    entry.precedence = active[index].precedence;
    entry.opaque = active[index].opaque;
    entry.pointer = -1;
    entry.delay = 0;
    return 1'b1;
  endfunction

  // weighted choice among ports below their backlog limit
  function int pick_port();
    int total;
    int choice;
    total = 0;
    for (int port = 0; port < PORTS; port++) begin
      if (reference.port_backlog(port) < port_limit[port]) total += port_weight[port];
    end
    if (total == 0) return -1;
    choice = random_range(0, total - 1);
    for (int port = 0; port < PORTS; port++) begin
      if (reference.port_backlog(port) < port_limit[port]) begin
        if (choice < port_weight[port]) return port;
        choice -= port_weight[port];
      end
    end
    return -1;
  endfunction

  function packet_t start_packet(int port);
    packet_t packet;
    packet.port = port;
    packet.queue = queue_first[packet.port] + random_range(0, queue_count[packet.port] - 1);
    packet.cells = random_range(cells_low, cells_high);
    packet.index = 0;
    packet.last_bytes = (bytes_fixed >= 0) ? bytes_fixed : random_range(0, 255);
    packet.precedence = random_range(0, 3);
    packet.opaque = random_range(0, 3);
    return packet;
  endfunction

  function logic [ENQ_WIDTH-1:0] pack_cell(cell_t entry, int pointer);
    logic [ENQ_WIDTH-1:0] data;
    data = '0;
    data[POINTER_WIDTH-1:0] = pointer[POINTER_WIDTH-1:0];
    data[ENQ_PORT_LSB-1:ENQ_QUEUE_LSB] = entry.queue[QUEUE_WIDTH-1:0];
    data[ENQ_META_LSB-1:ENQ_PORT_LSB] = entry.port[PORT_WIDTH-1:0];
    data[ENQ_META_LSB + META_SOP] = entry.sop;
    data[ENQ_META_LSB + META_EOP] = entry.eop;
    data[ENQ_META_LSB + META_BYTES_LSB +: 8] = entry.bytes[7:0];
    data[ENQ_META_LSB + META_PRECEDENCE_LSB +: 2] = entry.precedence[1:0];
    data[ENQ_META_LSB + META_OPAQUE_LSB +: 2] = entry.opaque[1:0];
    data[ENQ_WIDTH-1:ENQ_CELLS_LSB] = entry.sop ? 6'(entry.cells - 1) : 6'(random_range(0, 63));
    return data;
  endfunction

  // take a pointer from the pool, a chosen one if the cell names it
  function int take_pointer(int wanted);
    if (wanted < 0) return pool.pop_front();
    foreach (pool[index]) begin
      if (pool[index] == wanted) begin
        pool.delete(index);
        return wanted;
      end
    end
    return -1;
  endfunction

  function bit pool_has(int wanted);
    if (wanted < 0) return pool.size() > 0;
    foreach (pool[index]) begin
      if (pool[index] == wanted) return 1'b1;
    end
    return 1'b0;
  endfunction

  // finish tag a before b, modulo 2^18
  localparam int TAG_MASK = 18'h3FFFF;
  localparam int TAG_HALF = 18'h20000;

  function bit tag_before(int a, int b);
    return ((a - b) & TAG_MASK) >= TAG_HALF;
  endfunction

  // packet lock, lagging tags and misordered grants of each watched port
  bit order_locked[PORTS];
  int order_locked_queue[PORTS];
  bit order_lagging[QUEUE_SLOTS];
  int order_misses[PORTS];

  // Follow a port from a reset, while its finish tags and virtual time
  // are still zero.
  function void start_order_watch(int port);
    for (int queue = 0; queue < QUEUE_STRIDE; queue++) begin
      order_cells[port * QUEUE_STRIDE + queue] = 0;
      order_tag[port * QUEUE_STRIDE + queue] = 0;
      order_lagging[port * QUEUE_STRIDE + queue] = 1'b0;
    end
    order_time[port] = 0;
    order_grants[port] = 0;
    order_lag_grants[port] = 0;
    order_misses[port] = 0;
    order_locked[port] = 1'b0;
    order_watch[port] = 1'b1;
  endfunction

  function void stop_order_watch(int port);
    if (order_misses[port] > 0) $display("bench: port %0d made %0d of %0d grants out of finish-tag order", port, order_misses[port], order_grants[port]);
    order_watch[port] = 1'b0;
  endfunction

  // A watched queue that becomes backlogged starts from the later of the
  // virtual time and its own finish tag. The tag is left as it is, so a
  // lagging tag stays lagging and the grant starts from the virtual time.
  function void order_enqueue(logic [ENQ_WIDTH-1:0] data);
    int port;
    int queue;
    int slot;
    port = data[ENQ_META_LSB-1:ENQ_PORT_LSB];
    queue = data[ENQ_PORT_LSB-1:ENQ_QUEUE_LSB];
    slot = port * QUEUE_STRIDE + queue;
    if (!order_watch[port] || queue >= QUEUES_PER_PORT) return;
    if (tag_before(order_tag[slot], order_time[port])) order_lagging[slot] = 1'b1;
    order_cells[slot]++;
  endfunction

  // Grants of a watched port go to the smallest finish tag, ties to the
  // lower queue, except inside a packet, where the port stays with the
  // packet's queue. A lagging queue goes ahead of every queue that does
  // not lag, and any of several lagging queues may go first. The test
  // paces grants by credits, so every backlogged queue is eligible at
  // each grant.
  function void order_dequeue(logic [DEQ_WIDTH-1:0] data);
    int port;
    int queue;
    int slot;
    int expected;
    int start;
    int bytes;
    bit lagging;
    bit allowed;
    port = data[ENQ_META_LSB-1:ENQ_PORT_LSB];
    queue = data[ENQ_PORT_LSB-1:ENQ_QUEUE_LSB];
    slot = port * QUEUE_STRIDE + queue;
    if (!order_watch[port]) return;
    expected = -1;
    lagging = 1'b0;
    for (int candidate = 0; candidate < QUEUES_PER_PORT; candidate++) begin
      if (order_cells[port * QUEUE_STRIDE + candidate] == 0) continue;
      if (order_lagging[port * QUEUE_STRIDE + candidate]) lagging = 1'b1;
      else if (expected < 0 || tag_before(order_tag[port * QUEUE_STRIDE + candidate], order_tag[port * QUEUE_STRIDE + expected])) expected = candidate;
    end
    if (lagging) allowed = queue < QUEUES_PER_PORT && order_cells[slot] > 0 && order_lagging[slot];
    else allowed = (queue == expected);
    if (order_locked[port] && order_locked_queue[port] == queue) allowed = 1'b1;

    // report the first misordered grant of a port, count the rest
    if (!allowed) begin
      order_misses[port]++;
      if (order_misses[port] == 1 && lagging) fail($sformatf("order: grant %0d of port %0d went to queue %0d (tag %0d), expected a lagging queue, virtual time %0d", order_grants[port], port, queue, order_tag[slot], order_time[port]));
      else if (order_misses[port] == 1) fail($sformatf("order: grant %0d of port %0d went to queue %0d (tag %0d), expected queue %0d (tag %0d), virtual time %0d", order_grants[port], port, queue, order_tag[slot], expected, (expected < 0) ? -1 : order_tag[port * QUEUE_STRIDE + expected], order_time[port]));
    end
    if (queue >= QUEUES_PER_PORT || order_cells[slot] == 0) return;

    // advance the tag from the later of the tag and the virtual time
    bytes = int'(data[ENQ_META_LSB + META_BYTES_LSB +: 8]) + 1;
    if (order_lagging[slot] || tag_before(order_tag[slot], order_time[port])) begin
      start = order_time[port];
      order_lag_grants[port]++;
    end else begin
      start = order_tag[slot];
    end
    order_time[port] = start;
    order_tag[slot] = (start + (bytes << reference.weight_shift[slot])) & TAG_MASK;
    order_lagging[slot] = 1'b0;
    order_cells[slot]--;
    order_grants[port]++;
    order_locked[port] = !data[ENQ_META_LSB + META_EOP];
    order_locked_queue[port] = queue;

    // mark every tag that the virtual time has passed
    for (int other = 0; other < QUEUES_PER_PORT; other++) begin
      if (tag_before(order_tag[port * QUEUE_STRIDE + other], order_time[port])) order_lagging[port * QUEUE_STRIDE + other] = 1'b1;
    end
  endfunction

  // judge one edge and choose the inputs for the next
  task automatic step();
    bit sample_rst_n;
    bit alloc_transfer;
    bit enq_transfer;
    bit deq_transfer;
    bit in_transfer;
    bit out_transfer;
    bit operating;
    bit closed_streams;
    cell_t entry;
    int slot;
    int port;
    int pointer;

    sample_rst_n = rst_n;
    reference.cycle = cycle;
    if (cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: run longer than %0d cycles", WATCHDOG_CYCLES));
      $display("BENCH FAIL");
      $finish;
    end

    // reset and sweep
    if (!sample_rst_n) begin
      low_edges++;
      if (since_rise >= 0) since_rise = -1;
      if (low_edges > MINIMUM_RESET) begin
        reset_acted = 1'b1;
        if (alloc_valid || enq_ready || deq_valid || cfg_in_ready || cfg_out_valid) fail($sformatf("stream handshake high %0d cycles into reset (alloc_valid %0b enq_ready %0b deq_valid %0b cfg_in_ready %0b cfg_out_valid %0b)", low_edges - 1, alloc_valid, enq_ready, deq_valid, cfg_in_ready, cfg_out_valid));
        if (test_bist_done || test_bist_fail) fail("test_bist_done or test_bist_fail high in reset");
      end
    end else begin
      if (since_rise < 0) begin
        if (low_edges >= MINIMUM_RESET) reset_acted = 1'b1;
        since_rise = 0;
        rise_seen_alloc = 1'b0;
        rise_seen_enq = 1'b0;
        rise_seen_cfg = 1'b0;
        streams_up = 1'b0;
      end else begin
        since_rise++;
      end
      low_edges = 0;
    end
    operating = sample_rst_n && reset_acted && since_rise >= 0;
    if (operating && since_rise <= SWEEP_CYCLES) begin
      if (alloc_valid || enq_ready || deq_valid || cfg_in_ready || cfg_out_valid) fail($sformatf("stream handshake high %0d cycles after reset, before the sweep can end (alloc_valid %0b enq_ready %0b deq_valid %0b cfg_in_ready %0b cfg_out_valid %0b)", since_rise, alloc_valid, enq_ready, deq_valid, cfg_in_ready, cfg_out_valid));
    end
    if (operating && !bist_started) begin
      if (alloc_valid) rise_seen_alloc = 1'b1;
      if (enq_ready) rise_seen_enq = 1'b1;
      if (cfg_in_ready) rise_seen_cfg = 1'b1;
      if (since_rise == RISE_LIMIT + 1 && !(rise_seen_alloc && rise_seen_enq && rise_seen_cfg)) fail($sformatf("not up %0d cycles after reset (alloc_valid %0b enq_ready %0b cfg_in_ready %0b seen)", RISE_LIMIT, rise_seen_alloc, rise_seen_enq, rise_seen_cfg));
      if (rise_seen_alloc && rise_seen_enq && rise_seen_cfg) streams_up = 1'b1;
      if (test_bist_done || test_bist_fail) fail("test_bist_done or test_bist_fail high with no BIST since reset");
    end

    // transfers at this edge
    alloc_transfer = operating && alloc_valid && alloc_ready;
    enq_transfer = operating && enq_valid && enq_ready;
    deq_transfer = operating && deq_valid && deq_ready;
    in_transfer = operating && cfg_in_valid && cfg_in_ready;
    out_transfer = operating && cfg_out_valid && cfg_out_ready;
    closed_streams = bist_started && cycle >= bist_start_cycle + 2;

    // stream rules: valid and data hold until the transfer
    if (operating && previous_operating) begin
      if (previous_alloc_valid && !previous_alloc_transfer && !(bist_started && cycle >= bist_start_cycle + 1)) begin
        if (!alloc_valid) fail("alloc_valid fell without a transfer");
        else if (alloc_pointer != previous_alloc_pointer) fail($sformatf("alloc_pointer changed from 0x%03x to 0x%03x while waiting", previous_alloc_pointer, alloc_pointer));
      end
      if (previous_deq_valid && !previous_deq_transfer && !(bist_started && cycle >= bist_start_cycle + 1)) begin
        if (!deq_valid) fail("deq_valid fell without a transfer");
        else if (deq_data != previous_deq_data) fail($sformatf("deq_data changed from 0x%09x to 0x%09x while waiting", previous_deq_data, deq_data));
      end
      if (previous_out_valid && !previous_out_transfer) begin
        if (!cfg_out_valid) fail("cfg_out_valid fell without a transfer");
        else if (cfg_out_data != previous_out_data) fail($sformatf("cfg_out_data changed from 0x%016x to 0x%016x while waiting", previous_out_data, cfg_out_data));
      end
    end

    // closed streams after a BIST start
    if (operating && closed_streams) begin
      if (alloc_valid || enq_ready || deq_valid) fail($sformatf("stream open %0d cycles after the BIST start (alloc_valid %0b enq_ready %0b deq_valid %0b)", cycle - bist_start_cycle, alloc_valid, enq_ready, deq_valid));
    end

    // enqueue ready only drops for a configuration access
    if (operating && streams_up && !bist_started && !enq_ready) begin
      if (!request_outstanding && cycle > response_cycle + 2) fail("enq_ready low outside a configuration access");
      else begin
        enq_low_in_request++;
        if (enq_low_in_request > 1) fail("enq_ready low for more than one cycle in one configuration access");
      end
    end

    // a pointer is offered whenever one is free
    if (operating && streams_up && !bist_started && !alloc_valid && reference.free_known >= 64) begin
      alloc_idle++;
      if (alloc_idle == 16) fail($sformatf("alloc_valid low for 16 cycles with %0d pointers free", reference.free_known));
    end else begin
      alloc_idle = 0;
    end

    // configuration request
    if (operating && request_outstanding && cfg_in_ready) fail("cfg_in_ready high while a request waits for its response");
    if (in_transfer) begin
      request_t request;
      request = requests[0];
      reference.config_request(request.data, request.check, request.expected, request.mask);
      current_identity = request.identity;
      request_outstanding = 1'b1;
      request_cycle = cycle;
      request_ready_throughout = 1'b1;
      response_valid_seen = 1'b0;
      enq_low_in_request = 0;
      if (request.data[63:62] == OPCODE_WRITE && request.data[61:58] == TARGET_BIST && request.data[47:32] == 16'h0000 && request.data[0] && !bist_started) begin
        bist_started = 1'b1;
        bist_start_cycle = cycle;
        reference.bist_phase = 1;
        reference.close();
        $display("bench: BIST started at cycle %0d", cycle);
      end
      void'(requests.pop_front());
    end

    // allocation
    if (alloc_transfer) begin
      alloc_transfers++;
      reference.allocate(alloc_pointer);
      if (!bist_started) pool.push_back(alloc_pointer);
    end

    // enqueue
    if (enq_transfer) begin
      enq_transfers++;
      reference.enqueue(enq_data);
      order_enqueue(enq_data);
      enqueue_cycle[enq_data[POINTER_WIDTH-1:0]] = cycle;
      dequeue_cycle[enq_data[POINTER_WIDTH-1:0]] = -1;
      enqueue_since_rise[enq_data[POINTER_WIDTH-1:0]] = since_rise;
    end

    // dequeue
    if (deq_transfer) begin
      deq_transfers++;
      port = deq_data[ENQ_META_LSB-1:ENQ_PORT_LSB];
      slot = port * QUEUE_STRIDE + deq_data[ENQ_PORT_LSB-1:ENQ_QUEUE_LSB];
      if (port == trace_port) $display("bench: cycle %0d dequeue port %0d queue %0d pointer 0x%03x meta 0x%04x mark %0b abort %0b", cycle, port, slot % QUEUE_STRIDE, deq_data[POINTER_WIDTH-1:0], deq_data[ENQ_META_LSB +: META_WIDTH], deq_data[DEQ_MARK], deq_data[DEQ_ABORT]);
      reference.dequeue(deq_data);
      order_dequeue(deq_data);
      dequeue_cycle[deq_data[POINTER_WIDTH-1:0]] = cycle;
      if (deq_data[DEQ_MARK]) marked_cells++;
      if (deq_data[DEQ_MARK]) slot_marks[slot]++;
      slot_cells[slot]++;
      if (port == 0) port0_queues.push_back(slot % QUEUE_STRIDE);
      slot_bytes[slot] += deq_data[ENQ_META_LSB + META_BYTES_LSB +: 8] + 1;
      port_cells[port]++;
      mac_due[port].push_back(cycle + mac_delay[port] + random_range(0, mac_jitter[port]));
      if (slot == watch_slot) begin
        if (watch_cells > 0 && cycle - watch_last > watch_gap) watch_gap = int'(cycle - watch_last);
        watch_last = cycle;
        watch_cells++;
      end
    end

    // With deq_ready held at 1 since the output was last empty, every cell
    // passes the output in a fixed time, so the stream shows the grants.
    if (!operating || !deq_ready) begin
      spacing_armed = 1'b0;
      for (int index = 0; index < PORTS; index++) spacing_last[index] = -1;
      for (int index = 0; index < QUEUE_SLOTS; index++) queue_spacing_last[index] = -1;
    end else if (!deq_valid) begin
      spacing_armed = 1'b1;
    end
    if (deq_transfer && spacing_armed) begin
      port = deq_data[ENQ_META_LSB-1:ENQ_PORT_LSB];
      if (spacing_last[port] >= 0) begin
        if (cycle - spacing_last[port] < spacing_least[port]) spacing_least[port] = int'(cycle - spacing_last[port]);
        if (cycle - spacing_last[port] < PORT_SPACING) fail($sformatf("spacing: port %0d dequeued %0d cycles after its previous cell with deq_ready held at 1, so it was granted more than once in %0d cycles", port, cycle - spacing_last[port], PORT_SPACING));
      end
      spacing_last[port] = cycle;

      // A queue is not eligible while a next-head read of it is
      // outstanding, even one whose result will be discarded.
      if (queue_spacing_last[slot] >= 0 && cycle - queue_spacing_last[slot] < QUEUE_SPACING) fail($sformatf("spacing: queue %0d of port %0d dequeued %0d cycles after its previous cell with deq_ready held at 1, so it was granted more than once in %0d cycles", slot % QUEUE_STRIDE, port, cycle - queue_spacing_last[slot], QUEUE_SPACING));
      queue_spacing_last[slot] = cycle;
    end

    // credits given back at this edge
    if (operating) begin
      for (int index = 0; index < PORTS; index++) begin
        if (credit_return[index]) reference.credit_return(index);
      end
    end

    // configuration response
    if (operating && request_outstanding) begin
      if (!cfg_out_ready) request_ready_throughout = 1'b0;
      if (cfg_out_valid) response_valid_seen = 1'b1;
      if (!response_valid_seen && request_ready_throughout && cycle - request_cycle == RESPONSE_LIMIT + 1) fail($sformatf("no configuration response %0d cycles after the request", RESPONSE_LIMIT));
    end
    if (operating && cfg_out_valid && !request_outstanding) fail($sformatf("cfg_out_valid with no request outstanding (0x%016x)", cfg_out_data));
    if (out_transfer && request_outstanding) begin
      reference.config_response(cfg_out_data);
      response_data[current_identity] = cfg_out_data;
      request_outstanding = 1'b0;
      response_cycle = cycle;
    end

    // BIST status pins
    if (operating && bist_started) begin
      if (test_bist_done && !bist_done_seen) begin
        bist_done_seen = 1'b1;
        bist_fail_seen = test_bist_fail;
        bist_cycles = int'(cycle - bist_start_cycle);
        reference.bist_phase = 2;
        reference.bist_cycles_seen = bist_cycles;
        $display("bench: test_bist_done %0d cycles after the start, test_bist_fail %0b", bist_cycles, test_bist_fail);
        if (bist_cycles > BIST_LIMIT) fail($sformatf("BIST took %0d cycles, limit %0d", bist_cycles, BIST_LIMIT));
        if (test_bist_fail != reference.bist_any_fail()) fail($sformatf("test_bist_fail %0b, expected %0b", test_bist_fail, reference.bist_any_fail()));
      end else if (bist_done_seen) begin
        if (!test_bist_done || test_bist_fail != bist_fail_seen) fail("BIST status pins changed before reset");
      end else if (test_bist_fail) begin
        fail("test_bist_fail high before test_bist_done");
      end
    end

    reference.tick();

    previous_operating = operating;
    previous_alloc_valid = alloc_valid;
    previous_alloc_transfer = alloc_transfer;
    previous_alloc_pointer = alloc_pointer;
    previous_deq_valid = deq_valid;
    previous_deq_transfer = deq_transfer;
    previous_deq_data = deq_data;
    previous_out_valid = cfg_out_valid;
    previous_out_transfer = out_transfer;
    previous_out_data = cfg_out_data;

    // reset of the slice, the packet buffer and the MACs together
    next_rst_n = (reset_remaining == 0);
    if (reset_remaining > 0) begin
      reset_remaining--;
      if (rst_n) reset_models();
      next_alloc_ready = 1'b1;
      next_enq_valid = 1'b0;
      next_deq_ready = 1'b1;
      next_cfg_out_ready = 1'b1;
      next_credit_return = credit_in_reset ? {PORTS{1'b1}} : '0;
      if (!next_cfg_in_valid && requests.size() > 0) begin
        next_cfg_in_valid = 1'b1;
        next_cfg_in_data = requests[0].data;
      end
      return;
    end

    // packet buffer: allocation, on demand only for cells already waiting
    next_alloc_ready = alloc_enable && pool.size() < pool_limit && (!alloc_on_demand || directed.size() > pool.size()) && random_range(1, 100) <= alloc_percent;

    // packet buffer: enqueue, holding the offered cell until it is taken
    if (enq_transfer) next_enq_valid = 1'b0;
    if (!next_enq_valid && !bist_started) begin
      if (pick_cell(entry) && pool_has(entry.pointer)) begin
        pointer = take_pointer(entry.pointer);
        next_enq_data = pack_cell(entry, pointer);
        next_enq_valid = 1'b1;
        if (directed.size() > 0) directed_log.push_back(pointer);
        consume_cell(entry);
      end
    end
    if (directed.size() > 0 && !next_enq_valid) directed_wait++;

    // packet buffer: dequeue ready once the cell is read
    case (deq_mode)
      0: next_deq_ready = 1'b1;
      1: next_deq_ready = random_range(1, 100) <= deq_percent;
      2: begin
        if (deq_phase_left <= 0) begin
          deq_phase_high = !deq_phase_high;
          deq_phase_left = deq_phase_high ? random_range(deq_high_low, deq_high_high) : random_range(deq_low_low, deq_low_high);
        end
        deq_phase_left--;
        next_deq_ready = deq_phase_high;
      end
      4: begin
        if (deq_transfer || !deq_valid) deq_read_count = 0;
        else deq_read_count++;
        next_deq_ready = deq_valid && !deq_transfer && deq_read_count >= deq_read_cycles;
      end
      default: next_deq_ready = 1'b0;
    endcase

    // MACs: one credit a cycle per port for each cell sent
    for (int index = 0; index < PORTS; index++) begin
      next_credit_return[index] = credit_hold || credit_pulse[index];
      credit_pulse[index] = 1'b0;
      if (!mac_hold[index] && mac_due[index].size() > 0) begin
        if (mac_due[index][0] <= cycle) begin
          next_credit_return[index] = 1'b1;
          void'(mac_due[index].pop_front());
        end
      end
    end

    // configuration requests and responses
    if (in_transfer) next_cfg_in_valid = 1'b0;
    if (!next_cfg_in_valid && !request_outstanding && !in_transfer && requests.size() > 0) begin
      next_cfg_in_valid = 1'b1;
      next_cfg_in_data = requests[0].data;
    end
    case (out_mode)
      0: next_cfg_out_ready = 1'b1;
      1: next_cfg_out_ready = random_range(1, 100) <= out_percent;
      default: next_cfg_out_ready = 1'b0;
    endcase
  endtask

  // the chosen cell is on its way
  function void consume_cell(cell_t entry);
    if (directed.size() > 0) begin
      void'(directed.pop_front());
      directed_wait = 0;
      return;
    end
    foreach (active[index]) begin
      if (active[index].port == entry.port && active[index].queue == entry.queue) begin
        active[index].index++;
        if (active[index].index >= active[index].cells) active.delete(index);
        return;
      end
    end
  endfunction

  // ---------------------------------------------------------------------
  // Test helpers

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // reset with everything around the slice, then wait for the streams
  task automatic reset_slice(int length);
    reset_remaining = length;
    wait_cycles(length + 2);
    for (int waited = 0; waited < RISE_LIMIT + 40 && !streams_up; waited++) wait_cycles(1);
    if (!streams_up) fail("streams not up after reset");
    $display("bench: reset of %0d cycles done at cycle %0d", length, cycle);
  endtask

  // send one configuration request and wait for its response
  task automatic configure(logic [1:0] opcode, logic [3:0] target, logic [15:0] address, logic [31:0] data, check_e check, logic [31:0] expected, logic [31:0] mask, output logic [63:0] response);
    request_t request;
    int identity;
    identity = next_request++;
    request.data = {opcode, target, 10'(next_tag), address, data};
    next_tag = (next_tag + 37) % 1024;
    request.check = check;
    request.expected = expected;
    request.mask = mask;
    request.identity = identity;
    requests.push_back(request);
    for (int waited = 0; waited < 4000 && !response_data.exists(identity); waited++) wait_cycles(1);
    if (!response_data.exists(identity)) begin
      fail($sformatf("no response to configuration request target %0d address 0x%04x", target, address));
      response = '0;
    end else begin
      response = response_data[identity];
      response_data.delete(identity);
    end
  endtask

  task automatic write_register(logic [3:0] target, logic [15:0] address, logic [31:0] data);
    logic [63:0] response;
    configure(OPCODE_WRITE, target, address, data, CHECK_MODEL, '0, '0, response);
  endtask

  task automatic read_register(logic [3:0] target, logic [15:0] address, output logic [31:0] data);
    logic [63:0] response;
    configure(OPCODE_READ, target, address, '0, CHECK_ANY, '0, '0, response);
    data = response[31:0];
  endtask

  task automatic check_register(logic [3:0] target, logic [15:0] address);
    logic [63:0] response;
    configure(OPCODE_READ, target, address, '0, CHECK_MODEL, '0, '0, response);
  endtask

  task automatic expect_register(logic [3:0] target, logic [15:0] address, logic [31:0] expected);
    logic [63:0] response;
    configure(OPCODE_READ, target, address, '0, CHECK_EXACT, expected, '1, response);
  endtask

  task automatic expect_masked(logic [3:0] target, logic [15:0] address, logic [31:0] expected, logic [31:0] mask);
    logic [63:0] response;
    configure(OPCODE_READ, target, address, '0, CHECK_MASKED, expected, mask, response);
  endtask

  function logic [3:0] scheduler(int port);
    return TARGET_QSCHED0 + 4'(port);
  endfunction

  function logic [15:0] queue_address(int base, int queue);
    return 16'(base * 256 + queue);
  endfunction

  // one packet through the directed list
  task automatic send_packet(int port, int queue, int cells, int bytes, int delay);
    cell_t entry;
    for (int index = 0; index < cells; index++) begin
      entry = '{default: 0};
      entry.port = port;
      entry.queue = queue;
      entry.sop = (index == 0);
      entry.eop = (index == cells - 1);
      entry.bytes = (index == cells - 1) ? bytes : 255;
      entry.cells = cells;
      entry.precedence = index % 4;
      entry.opaque = (index + queue) % 4;
      entry.pointer = -1;
      entry.delay = (index == 0) ? delay : 0;
      directed.push_back(entry);
    end
  endtask

  task automatic send_cell_with(int port, int queue, int pointer);
    cell_t entry;
    entry = '{default: 0};
    entry.port = port;
    entry.queue = queue;
    entry.sop = 1'b1;
    entry.eop = 1'b1;
    entry.bytes = 63;
    entry.cells = 1;
    entry.pointer = pointer;
    directed.push_back(entry);
  endtask

  task automatic wait_directed(int limit);
    for (int waited = 0; waited < limit && (directed.size() > 0 || enq_valid); waited++) wait_cycles(1);
    if (directed.size() > 0 || enq_valid) fail("directed cells not taken by the enqueue stream");
  endtask

  // stop new packets and let every queue drain
  task automatic drain(int limit);
    int quiet;
    int last;
    traffic_enable = 1'b0;
    deq_mode = 0;
    for (int port = 0; port < PORTS; port++) mac_hold[port] = 1'b0;
    out_mode = 0;
    for (int waited = 0; waited < limit && (active.size() > 0 || directed.size() > 0 || enq_valid); waited++) wait_cycles(1);
    quiet = 0;
    last = deq_transfers;
    for (int waited = 0; waited < limit && quiet < 200; waited++) begin
      wait_cycles(1);
      if (deq_transfers != last || reference.pending_packets.size() > 0) quiet = 0;
      else quiet++;
      last = deq_transfers;
      if (reference.total_backlog() == 0 && reference.pending_packets.size() == 0 && quiet > 40) break;
    end
    reference.settle_after_drain();
    wait_cycles(DROP_FREE_LAG + 4);
  endtask

  // keep a port from being granted; every granted cell must be out first
  task automatic block_port(int port);
    write_register(TARGET_TOP, 16'(16'h0010 + port), 0);
    wait_cycles(64);
    reference.port_drained(port);
  endtask

  task automatic unblock_port(int port);
    write_register(TARGET_TOP, 16'(16'h0010 + port), CREDIT_LIMIT_RESET);
  endtask

  // counters and free pointers in a quiet slice
  task automatic check_quiet();
    check_register(TARGET_BUFMGR, 16'h0000);
    for (int bank = 0; bank < BANKS; bank++) check_register(TARGET_BUFMGR, 16'(1 + bank));
    check_register(TARGET_TOP, 16'h0020);
    check_register(TARGET_TOP, 16'h0021);
    for (int counter = 0; counter < 4; counter++) check_register(TARGET_BUFMGR, 16'(16'h0010 + counter));
    for (int port = 0; port < PORTS; port++) check_register(TARGET_TOP, 16'(16'h0014 + port));
  endtask

  task automatic finish_run();
    drain(20000);
    check_quiet();
    wait_cycles(10);
    if (reference.errors == 0) begin
      $display("bench: %s finished at cycle %0d, %0d enqueues, %0d dequeues", test_name, cycle, enq_transfers, deq_transfers);
      $display("BENCH PASS");
    end else begin
      $display("bench: %s finished with %0d errors", test_name, reference.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function void set_flip(string scope, string name, int address, logic [63:0] mask);
    tm_macro_fault_pkg::fault_scope = scope;
    tm_macro_fault_pkg::fault_name = name;
    tm_macro_fault_pkg::flip_address = address;
    tm_macro_fault_pkg::flip_mask = mask;
    tm_macro_fault_pkg::flip_enable = 1'b1;
  endfunction

  // Reset, then arm a flip once rst_n is high so that only the sweep can
  // take it; writes made while rst_n is low are overwritten later. With
  // slot_errors set, the free-list words of arm_slot_errors are armed too.
  task automatic reset_with_flip(string scope, string name, int address, logic [63:0] mask, bit slot_errors = 1'b0);
    clear_faults();
    tm_macro_fault_pkg::table_clear();
    reset_remaining = 16;
    wait_cycles(2);
    for (int waited = 0; waited < 40 && since_rise < 0; waited++) wait_cycles(1);
    set_flip(scope, name, address, mask);
    if (slot_errors) arm_slot_errors();
    for (int waited = 0; waited < RISE_LIMIT + 40 && !streams_up; waited++) wait_cycles(1);
    if (!streams_up) fail("streams not up after reset");
    if (tm_macro_fault_pkg::flip_enable) fail($sformatf("the reset sweep did not write word %0d of %s %s", address, scope, name));
    if (tm_macro_fault_pkg::table_unspent() != 0) fail($sformatf("the reset sweep did not write %0d of the free-list words armed with errors", tm_macro_fault_pkg::table_unspent()));
    tm_macro_fault_pkg::table_clear();
    clear_faults();
  endtask

  // Sweep errors in every bank's free list. Addresses 1 to 15 of both
  // macros take a single error in each slot, at bit (address + slot) mod 15,
  // so that every slot decoder meets all 15 bit positions, and address 16 of
  // macro 0 takes a double error in each slot. Address 0 stays clean: the
  // sweep writes it in every cycle of its reset, so a flip there is lost.
  localparam int SLOT_ERROR_WORDS = 15;
  localparam int SLOT_SINGLE_ERRORS = BANKS * 2 * SLOT_ERROR_WORDS * FREE_SLOTS_PER_WORD;
  localparam int SLOT_DOUBLE_ERRORS = BANKS * FREE_SLOTS_PER_WORD;

  function void arm_slot_errors();
    int entry;
    logic [63:0] mask;
    entry = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int macro = 0; macro < 2; macro++) begin
        for (int address = 1; address <= SLOT_ERROR_WORDS + 1; address++) begin
          if (address > SLOT_ERROR_WORDS && macro == 1) continue;
          mask = '0;
          for (int slot = 0; slot < FREE_SLOTS_PER_WORD; slot++) begin
            if (address <= SLOT_ERROR_WORDS) mask[FREE_SLOT_WIDTH * slot + (address + slot) % FREE_SLOT_WIDTH] = 1'b1;
            else mask |= 64'(15'h0401 << slot) << (FREE_SLOT_WIDTH * slot);
          end
          tm_macro_fault_pkg::table_enable[entry] = 1'b1;
          tm_macro_fault_pkg::table_flip[entry] = 1'b1;
          tm_macro_fault_pkg::table_scope[entry] = $sformatf("g_bank[%0d]", bank);
          tm_macro_fault_pkg::table_name[entry] = $sformatf("g_free[%0d]", macro);
          tm_macro_fault_pkg::table_address[entry] = address;
          tm_macro_fault_pkg::table_mask[entry] = mask;
          entry++;
        end
      end
    end
    tm_macro_fault_pkg::table_generation++;
  endfunction

  // drop pointers of one bank against a held allocation stream
  task automatic return_held(int bank, int count);
    int wanted;
    int taken;
    alloc_enable = 1'b0;
    wait_cycles(4);
    wanted = pool.size();
    taken = 0;
    foreach (pool[index]) begin
      if (taken < count && pool[index] % BANKS == bank) begin
        send_cell_with(bank, QUEUES_PER_PORT, pool[index]);
        directed[directed.size() - 1].delay = 3;
        taken++;
      end
    end
    wait_directed(20 * count + 40);
    wait_cycles(DROP_FREE_LAG + 4);
    alloc_enable = 1'b1;
    for (int waited = 0; waited < 200 && pool.size() < wanted; waited++) wait_cycles(1);
    if (pool.size() != wanted) fail($sformatf("secded: %0d of %0d dropped pointers of bank %0d allocated again", pool.size() + count - wanted, count, bank));
  endtask

  function void clear_faults();
    tm_macro_fault_pkg::flip_enable = 1'b0;
    tm_macro_fault_pkg::stuck_enable = 1'b0;
    tm_macro_fault_pkg::fault_scope = "";
    tm_macro_fault_pkg::fault_name = "";
  endfunction

  // word and mask of a pointer's link entry
  function void link_location(int pointer, output int bank, output int macro, output int address, output int half);
    int entry;
    bank = pointer % 4;
    entry = pointer / 4;
    macro = entry / 256;
    address = (entry / 2) % 128;
    half = entry % 2;
  endfunction

  // ---------------------------------------------------------------------
  // Tests

  task automatic test_workload();
    int enq_start;
    int deq_start;
    int window;
    reset_slice(16);
    traffic_enable = 1'b1;
    for (int port = 0; port < PORTS; port++) begin
      queue_first[port] = 0;
      queue_count[port] = 16;
      port_limit[port] = 120;
    end
    cells_low = 1;
    cells_high = 1;
    interleave = 4;
    pool_limit = 6;

    // fill the ports with the output free, so that the stream shows the grants
    deq_mode = 0;
    wait_cycles(400);

    // build a backlog on every port
    deq_mode = 3;
    wait_cycles(600);
    deq_mode = 0;
    wait_cycles(400);
    for (int port = 0; port < PORTS; port++) port_limit[port] = 2000;

    // measure
    window = 4000;
    enq_start = enq_transfers;
    deq_start = deq_transfers;
    wait_cycles(window);
    $display("bench: workload window of %0d cycles, %0d enqueues, %0d dequeues, backlog %0d", window, enq_transfers - enq_start, deq_transfers - deq_start, reference.total_backlog());
    for (int port = 0; port < PORTS; port++) begin
      if (reference.port_backlog(port) == 0) fail($sformatf("workload: port %0d ran empty", port));
    end
    $display("FIGURE enqueue_per_kcycle %0d", (enq_transfers - enq_start) * 1000 / window);
    $display("FIGURE dequeue_per_kcycle %0d", (deq_transfers - deq_start) * 1000 / window);
    for (int port = 0; port < PORTS; port++) begin
      if (spacing_least[port] == WATCHDOG_CYCLES) fail($sformatf("spacing: no two cells of port %0d seen with the output free", port));
      $display("FIGURE port%0d_grant_spacing %0d", port, spacing_least[port]);
    end
    traffic_enable = 1'b0;
    check_register(TARGET_TOP, 16'h0020);
    check_register(TARGET_TOP, 16'h0021);
    finish_run();
  endtask

  task automatic test_single_queue();
    int start;
    bit emptied;
    reset_slice(16);
    traffic_enable = 1'b1;
    port_weight[0] = 3;
    queue_first[0] = 0;
    queue_count[0] = 1;
    port_limit[0] = 200;
    for (int port = 1; port < PORTS; port++) begin
      port_weight[port] = 2;
      queue_count[port] = 16;
      port_limit[port] = 100;
    end
    interleave = 4;
    pool_limit = 6;
    bytes_fixed = 63;
    wait_cycles(1000);

    // longest gap between dequeues of port 0 queue 0
    watch_slot = 0;
    watch_gap = 0;
    watch_cells = 0;
    emptied = 1'b0;
    start = deq_transfers;
    for (int index = 0; index < 2000; index++) begin
      wait_cycles(1);
      if (reference.queue_list[0].size() == 0) emptied = 1'b1;
    end
    if (emptied) fail("single_queue: the watched queue ran empty in the window");
    $display("bench: queue 0 of port 0 sent %0d cells in 2000 cycles, %0d dequeues in all", watch_cells, deq_transfers - start);
    $display("FIGURE single_queue_interval %0d", watch_gap);
    watch_slot = -1;
    finish_run();
  endtask

  // read and judge every BIST result register
  task automatic check_bist_results();
    check_register(TARGET_BIST, 16'h0001);
    check_register(TARGET_BIST, 16'h0002);
    check_register(TARGET_TOP, 16'h0001);
    for (int macro = 0; macro < BIST_MACROS; macro++) check_register(TARGET_BIST, 16'(16'h0100 + macro));
    for (int macro = 0; macro < 24; macro++) check_register(TARGET_BUFMGR, 16'(BIST_RESULT_BASE + macro));
    for (int port = 0; port < PORTS; port++) begin
      check_register(scheduler(port), BIST_RESULT_BASE);
      check_register(scheduler(port), 16'(BIST_RESULT_BASE + 1));
    end
  endtask

  task automatic run_bist(int limit);
    write_register(TARGET_BIST, 16'h0000, 32'h1);
    for (int waited = 0; waited < limit && !bist_done_seen; waited++) wait_cycles(1);
    if (!bist_done_seen) fail("test_bist_done never rose");
    wait_cycles(4);
  endtask

  // stuck cell in one macro, then BIST must name it
  task automatic bist_with_fault(string scope, string name, int macro, int address, int bit_index, bit value);
    reset_slice(16);
    clear_faults();
    tm_macro_fault_pkg::fault_scope = scope;
    tm_macro_fault_pkg::fault_name = name;
    tm_macro_fault_pkg::stuck_address = address;
    tm_macro_fault_pkg::stuck_mask = 64'd1 << bit_index;
    tm_macro_fault_pkg::stuck_value = value ? 64'd1 << bit_index : 64'd0;
    tm_macro_fault_pkg::stuck_enable = 1'b1;
    reference.bist_fail_expected[macro] = 1'b1;
    reference.bist_address_expected[macro] = address;
    run_bist(BIST_LIMIT * 4);
    if (!test_bist_fail) fail($sformatf("BIST passed with a stuck cell in %s %s", scope, name));
    check_bist_results();
    clear_faults();
  endtask

  // instance strings of macro m, in the numbering of the BIST results
  function string macro_scope(int macro);
    if (macro < 24) return $sformatf("g_bank[%0d]", macro / 6);
    return $sformatf("u_qsched%0d", (macro - 24) / 2);
  endfunction

  function string macro_name(int macro);
    if (macro < 24 && macro % 6 < 4) return $sformatf("g_link[%0d]", macro % 6);
    if (macro < 24) return $sformatf("g_free[%0d]", macro % 6 - 4);
    return (macro % 2 == 0) ? "u_tail_sram" : "u_shaper_sram";
  endfunction

  // A stuck word in every macro at once, each at its own address. Macros of
  // the given parity stick their bit at 1 and the others at 0, and the BIST
  // run calls this with both parities: a collar that writes and expects one
  // background only passes a bit stuck at that same value.
  task automatic bist_every_macro(int pair_macro, int parity);
    int address;
    logic [63:0] mask;
    reset_slice(16);
    clear_faults();
    tm_macro_fault_pkg::table_clear();
    for (int macro = 0; macro < BIST_MACROS; macro++) begin
      address = 2 * macro + 1;
      mask = 64'd1 << ((7 * macro + 3) % 64);
      tm_macro_fault_pkg::table_enable[macro] = 1'b1;
      tm_macro_fault_pkg::table_scope[macro] = macro_scope(macro);
      tm_macro_fault_pkg::table_name[macro] = macro_name(macro);
      tm_macro_fault_pkg::table_address[macro] = address;
      tm_macro_fault_pkg::table_mask[macro] = mask;
      tm_macro_fault_pkg::table_value[macro] = (macro % 2 == parity || macro == pair_macro) ? mask : '0;
      reference.bist_fail_expected[macro] = 1'b1;
      reference.bist_address_expected[macro] = address;
    end
    tm_macro_fault_pkg::table_generation++;

    // Add a stuck-at-0 word below the stuck-at-1 word of one macro. The r0
    // reads of the second element find the stuck-at-1 word and the r1 reads
    // of the third find the other, so an inverted background would name the
    // lower address instead.
    tm_macro_fault_pkg::fault_scope = macro_scope(pair_macro);
    tm_macro_fault_pkg::fault_name = macro_name(pair_macro);
    tm_macro_fault_pkg::stuck_address = 4;
    tm_macro_fault_pkg::stuck_mask = 64'd1 << 40;
    tm_macro_fault_pkg::stuck_value = '0;
    tm_macro_fault_pkg::stuck_enable = 1'b1;
    run_bist(BIST_LIMIT * 4);
    if (!test_bist_fail) fail("BIST passed with a stuck word in every macro");
    check_bist_results();
    tm_macro_fault_pkg::table_clear();
    clear_faults();
  endtask

  // Two stuck-at-1 words in one macro. The r0 reads of the second and
  // last March elements both find them, so a collar that kept the last
  // failing address would name the upper word instead of the lower.
  task automatic bist_two_words(int macro, int lower, int upper);
    reset_slice(16);
    clear_faults();
    tm_macro_fault_pkg::table_clear();
    tm_macro_fault_pkg::table_enable[macro] = 1'b1;
    tm_macro_fault_pkg::table_scope[macro] = macro_scope(macro);
    tm_macro_fault_pkg::table_name[macro] = macro_name(macro);
    tm_macro_fault_pkg::table_address[macro] = upper;
    tm_macro_fault_pkg::table_mask[macro] = 64'd1 << 12;
    tm_macro_fault_pkg::table_value[macro] = 64'd1 << 12;
    tm_macro_fault_pkg::table_generation++;
    tm_macro_fault_pkg::fault_scope = macro_scope(macro);
    tm_macro_fault_pkg::fault_name = macro_name(macro);
    tm_macro_fault_pkg::stuck_address = lower;
    tm_macro_fault_pkg::stuck_mask = 64'd1 << 50;
    tm_macro_fault_pkg::stuck_value = 64'd1 << 50;
    tm_macro_fault_pkg::stuck_enable = 1'b1;
    reference.bist_fail_expected[macro] = 1'b1;
    reference.bist_address_expected[macro] = lower;
    run_bist(BIST_LIMIT * 4);
    if (!test_bist_fail) fail($sformatf("BIST passed with two stuck words in %s %s", macro_scope(macro), macro_name(macro)));
    check_bist_results();
    tm_macro_fault_pkg::table_clear();
    clear_faults();
  endtask

  task automatic test_bist();
    logic [31:0] value;
    reset_slice(16);

    // traffic in flight at the start
    traffic_enable = 1'b1;
    cells_low = 1;
    cells_high = 4;
    interleave = 4;
    deq_mode = 1;
    deq_percent = 80;
    wait_cycles(600);
    write_register(TARGET_BIST, 16'h0000, 32'h1);
    check_register(TARGET_BIST, 16'h0001);
    write_register(TARGET_BIST, 16'h0000, 32'h1);
    for (int waited = 0; waited < BIST_LIMIT * 4 && !bist_done_seen; waited++) wait_cycles(1);
    if (!bist_done_seen) fail("test_bist_done never rose");
    $display("FIGURE bist_cycles %0d", bist_cycles);
    wait_cycles(20);
    check_bist_results();
    traffic_enable = 1'b0;

    // results clear at reset
    reset_slice(16);
    check_bist_results();

    // one stuck cell in a bank, one in a scheduler
    bist_with_fault("g_bank[2]", "g_link[1]", 6 * 2 + 1, 37, 5, 1'b1);
    bist_with_fault("u_qsched1", "u_shaper_sram", 24 + 2 * 1 + 1, 20, 63, 1'b0);
    bist_with_fault("g_bank[3]", "g_free[0]", 6 * 3 + 4, 101, 17, 1'b1);
    bist_every_macro(8, 0);
    bist_every_macro(29, 1);
    bist_two_words(24, 9, 50);

    // clean traffic after the reset that follows BIST
    reset_slice(16);
    traffic_enable = 1'b1;
    cells_low = 1;
    cells_high = 4;
    deq_mode = 1;
    deq_percent = 70;
    wait_cycles(2000);
    read_register(TARGET_TOP, 16'h0001, value);
    if (value[3:1] != 0) fail($sformatf("STATUS 0x%08x shows BIST after reset", value));
    finish_run();
  endtask

  // one packet alone, far from allocations and other decisions
  task automatic paced_packet(int port, int queue, int cells, int bytes);
    alloc_enable = 1'b1;
    for (int waited = 0; waited < 200 && pool.size() < cells; waited++) wait_cycles(1);
    alloc_enable = 1'b0;
    wait_cycles(28);
    send_packet(port, queue, cells, bytes, 0);
    wait_directed(200);
    wait_cycles(28);
    settle_paced(port * QUEUE_STRIDE + queue);
  endtask

  // an undecided packet of a blocked port shows up only in DROP_COUNT
  task automatic settle_paced(int slot);
    logic [31:0] value;
    read_register(scheduler(slot / QUEUE_STRIDE), queue_address(1, slot % QUEUE_STRIDE), value);
    reference.settle_by_drop_count(slot, value);
  endtask

  task automatic test_admission();
    int slot;
    int dropped;
    int quiet;
    int sent[PORTS];
    reset_slice(16);
    block_port(1);
    block_port(2);
    block_port(3);

    // fill blocked ports until the buffer is nearly full
    traffic_enable = 1'b1;
    pool_limit = 8;
    port_weight[0] = 0;
    port_weight[1] = 0;
    port_limit[2] = 1800;
    port_limit[3] = 1800;
    cells_low = 1;
    cells_high = 4;
    interleave = 2;
    for (int waited = 0; waited < 6000 && reference.total_backlog() < 3300; waited++) wait_cycles(1);
    traffic_enable = 1'b0;
    for (int waited = 0; waited < 200 && (active.size() > 0 || enq_valid); waited++) wait_cycles(1);
    wait_cycles(40);
    $display("bench: buffer holds %0d cells", reference.total_backlog());

    // eight-cell packets until one straddles the limit, then single cells
    slot = 1 * QUEUE_STRIDE + 3;
    for (int index = 0; index < 80 && reference.dropped_certain[slot] == 0; index++) paced_packet(1, 3, 8, 100);
    wait_cycles(40);
    dropped = reference.dropped_certain[slot];
    if (dropped == 0) fail("admission: no eight-cell packet was dropped");
    for (int index = 0; index < 6; index++) paced_packet(1, 3, 1, 60);
    check_register(scheduler(1), queue_address(1, 3));
    check_register(scheduler(1), queue_address(0, 3));

    // a smaller share on another queue
    write_register(scheduler(1), queue_address(2, 4), 3);
    check_register(scheduler(1), queue_address(2, 4));
    slot = 1 * QUEUE_STRIDE + 4;
    for (int index = 0; index < 40 && reference.dropped_certain[slot] < 8; index++) paced_packet(1, 4, 4, 200);
    if (reference.dropped_certain[slot] == 0) fail("admission: SHARE_SHIFT 3 dropped nothing");
    for (int index = 0; index < 4; index++) paced_packet(1, 4, 1, 10);
    wait_cycles(40);
    check_register(scheduler(1), queue_address(1, 4));
    check_register(scheduler(1), queue_address(0, 4));
    check_register(TARGET_BUFMGR, 16'h0000);

    // cells for queues past the last one are dropped and counted nowhere
    sent = port_cells;
    alloc_enable = 1'b1;
    for (int queue = QUEUES_PER_PORT; queue < QUEUE_STRIDE; queue++) send_packet(queue % PORTS, queue, 1 + queue % 3, queue, queue % 2);
    send_packet(0, QUEUE_STRIDE - 1, 8, 200, 0);
    send_packet(1, QUEUES_PER_PORT, 5, 17, 3);
    wait_directed(2000);
    wait_cycles(64);
    $display("bench: cells for queues %0d to %0d enqueued at cycle %0d", QUEUES_PER_PORT, QUEUE_STRIDE - 1, cycle);
    if (port_cells != sent) fail("admission: a cell left after the enqueues for queues past the last one");
    for (int port = 0; port < PORTS; port++) begin
      for (int queue = 0; queue < QUEUES_PER_PORT; queue++) begin
        check_register(scheduler(port), queue_address(1, queue));
        check_register(scheduler(port), queue_address(0, queue));
      end
    end
    check_register(TARGET_BUFMGR, 16'h0000);
    alloc_enable = 1'b0;

    // every dropped pointer comes back on the allocation stream
    alloc_enable = 1'b1;
    pool_limit = CELLS;
    quiet = 0;
    for (int waited = 0; waited < 6000 && quiet < 100; waited++) begin
      wait_cycles(1);
      quiet = alloc_valid ? 0 : quiet + 1;
    end
    begin
      int missing;
      missing = 0;
      for (int pointer = 0; pointer < CELLS; pointer++) begin
        if (reference.pointer_state[pointer] == POINTER_FREE || reference.pointer_state[pointer] == POINTER_DROPPED) missing++;
      end
      if (missing != 0) fail($sformatf("admission: %0d free or dropped pointers never came back on the allocation stream", missing));
      $display("bench: %0d pointers held by the packet buffer, %0d cells queued", pool.size(), reference.total_backlog());
    end
    check_register(TARGET_BUFMGR, 16'h0000);

    // hand the pointers back through port 0 and drain everything
    pool_limit = 4;
    traffic_enable = 1'b1;
    port_weight[0] = 1;
    port_weight[2] = 0;
    port_weight[3] = 0;
    cells_low = 1;
    cells_high = 2;
    for (int waited = 0; waited < 8000 && pool.size() > 4; waited++) wait_cycles(1);
    traffic_enable = 1'b0;

    // deep queues are marked when they start to drain
    for (int port = 1; port < PORTS; port++) write_register(scheduler(port), 16'h1000, 100);
    wait_cycles(100);
    for (int port = 1; port < PORTS; port++) unblock_port(port);
    drain(20000);
    $display("bench: %0d cells marked", marked_cells);
    if (marked_cells < 200) fail($sformatf("admission: only %0d cells marked after queues of several hundred cells drained", marked_cells));
    for (int port = 1; port < PORTS; port++) check_register(scheduler(port), queue_address(1, port + 2));
    mark_around_threshold();
    first_admit_while_draining();
    first_drop_while_draining();
    finish_run();
  endtask

  // Queue 7 of port 2 starts deeper than its share, and FREE_COUNT rises
  // as three ports drain while single cells arrive for it every few cycles.
  // The allocation stream is off, so only dequeues and returned drops move
  // FREE_COUNT, and an admission that reads it more than 8 cycles after a
  // first cell admits a packet that the model drops.
  task automatic first_admit_while_draining();
    int slot;
    int dropped;
    slot = 2 * QUEUE_STRIDE + 7;
    for (int port = 0; port < PORTS; port++) block_port(port);

    // fill queue 7 of port 2, then four queues of ports 0, 1 and 3
    pool_limit = 4;
    alloc_enable = 1'b1;
    for (int index = 0; index < 1200; index++) send_packet(2, 7, 1, 64, 0);
    for (int port = 0; port < PORTS; port++) begin
      for (int queue = 0; queue < 4 && port != 2; queue++) begin
        for (int number = 0; number < 170; number++) send_packet(port, queue, 1, 64, 0);
      end
    end
    wait_directed(12000);
    wait_cycles(64);

    // a pool of pointers for the cells to come, then no more allocations
    pool_limit = 4 + 200;
    for (int waited = 0; waited < 1000 && pool.size() < pool_limit; waited++) wait_cycles(1);
    alloc_enable = 1'b0;
    wait_cycles(32);
    dropped = reference.dropped_certain[slot];
    $display("bench: port 2 queue 7 holds %0d cells, %0d cells queued in all, %0d pointers in the pool", reference.queue_list[slot].size(), reference.total_backlog(), pool.size());

    // drain three ports while cells arrive for the deep queue
    unblock_port(0);
    unblock_port(1);
    unblock_port(3);
    for (int index = 0; index < 200; index++) send_packet(2, 7, 1, 64, 3);
    wait_directed(4000);
    wait_cycles(64);

    // the undecided packets are told apart by the dequeue stream
    alloc_enable = 1'b1;
    pool_limit = 4;
    unblock_port(2);
    drain(20000);
    dropped = reference.dropped_certain[slot] - dropped;
    $display("bench: of 200 cells for port 2 queue 7 sent while FREE_COUNT rose, %0d were dropped", dropped);
    if (dropped == 0 || dropped == 200) fail($sformatf("admission: %0d of 200 cells dropped while FREE_COUNT rose, so the decision never turned", dropped));
    check_register(scheduler(2), queue_address(1, 7));
  endtask

  // Queue 9 of port 2 starts a little below its share, and cells arrive for
  // it every cycle while two ports drain, so its depth gains on FREE_COUNT
  // until packets are dropped. No pointer is allocated and none is dropped
  // before that, and an admission that reads FREE_COUNT more than 8 cycles
  // before a first cell drops a packet that the model admits.
  task automatic first_drop_while_draining();
    int slot;
    int dropped;
    int free_cells;
    slot = 2 * QUEUE_STRIDE + 9;
    for (int port = 0; port < PORTS; port++) block_port(port);

    // queue 9 of port 2 to 23 cells below its share once the pool is taken
    pool_limit = 4;
    alloc_enable = 1'b1;
    for (int index = 0; index < 1330; index++) send_packet(2, 9, 1, 64, 0);
    for (int port = 0; port < 2; port++) begin
      for (int queue = 0; queue < 4; queue++) begin
        for (int number = 0; number < 150; number++) send_packet(port, queue, 1, 64, 0);
      end
    end
    wait_directed(12000);
    wait_cycles(64);
    pool_limit = 4 + 200;
    for (int waited = 0; waited < 1000 && pool.size() < pool_limit; waited++) wait_cycles(1);
    alloc_enable = 1'b0;
    wait_cycles(32);
    dropped = reference.dropped_certain[slot];
    free_cells = CELLS - reference.total_backlog() - pool.size();
    $display("bench: port 2 queue 9 holds %0d cells, %0d cells free, %0d pointers in the pool", reference.queue_list[slot].size(), free_cells, pool.size());

    // drain two ports while a cell arrives for queue 9 every cycle
    unblock_port(0);
    unblock_port(1);
    for (int index = 0; index < 200; index++) send_packet(2, 9, 1, 64, 0);
    wait_directed(4000);
    wait_cycles(64);
    alloc_enable = 1'b1;
    pool_limit = 4;
    unblock_port(2);
    unblock_port(3);
    drain(20000);
    dropped = reference.dropped_certain[slot] - dropped;
    $display("bench: of 200 cells for port 2 queue 9 sent back to back while FREE_COUNT rose, %0d were dropped", dropped);
    if (dropped == 0 || dropped == 200) fail($sformatf("admission: %0d of 200 cells dropped as the depth gained on FREE_COUNT, so the decision never turned", dropped));
    check_register(scheduler(2), queue_address(1, 9));
  endtask

  // Queues of port 1 filled to depths on both sides of a threshold of 130.
  // A grant is marked while the depth, the granted cell included, is above
  // the threshold, so a queue of d cells gives d - 130 marks.
  task automatic mark_around_threshold();
    int queues[6];
    int depths[6];
    int marks_before[6];
    int marked;
    int expected;
    queues = '{3, 12, 18, 29, 34, 39};
    depths = '{140, 126, 133, 129, 131, 137};
    block_port(1);
    write_register(scheduler(1), 16'h1000, 130);
    alloc_enable = 1'b1;
    foreach (queues[index]) begin
      for (int number = 0; number < depths[index]; number++) send_packet(1, queues[index], 1, (number * 37) % 256, 0);
    end
    wait_directed(6000);
    wait_cycles(100);
    foreach (queues[index]) begin
      marks_before[index] = slot_marks[QUEUE_STRIDE + queues[index]];
      expect_register(scheduler(1), queue_address(0, queues[index]), depths[index]);
    end
    unblock_port(1);
    drain(8000);
    foreach (queues[index]) begin
      marked = slot_marks[QUEUE_STRIDE + queues[index]] - marks_before[index];
      expected = (depths[index] > 130) ? depths[index] - 130 : 0;
      $display("bench: port 1 queue %0d of %0d cells: %0d marked, expected %0d", queues[index], depths[index], marked, expected);
      if (marked != expected) fail($sformatf("mark: queue %0d of port 1 with %0d cells had %0d cells marked at threshold 130, expected %0d", queues[index], depths[index], marked, expected));
    end
    write_register(scheduler(1), 16'h1000, CELLS);
  endtask

  // cells of one queue over a number of shaper laps
  task automatic measure_slot(int slot, int laps, output int cells, output int bytes);
    int cells_start;
    int bytes_start;
    cells_start = slot_cells[slot];
    bytes_start = slot_bytes[slot];
    wait_cycles(laps * 128);
    cells = slot_cells[slot] - cells_start;
    bytes = slot_bytes[slot] - bytes_start;
  endtask

  task automatic test_shaping();
    int cells;
    int bytes;
    int expected;
    int first;
    int second;
    int heavy[PORTS];
    int light[PORTS];
    int shift[PORTS];
    int heavy_start[PORTS];
    int light_start[PORTS];
    reset_slice(16);

    // Fill an idle bucket on every port to the reset burst. The fill takes
    // 17 laps at 4,000 bytes a lap from any start, so the shaper-off value
    // of TOKENS does not matter.
    for (int port = 0; port < PORTS; port++) write_register(scheduler(port), queue_address(4, 30 + port), 4000);

    // shaped queue 5 of port 0: 512 bytes a lap, burst 512 bytes
    write_register(scheduler(0), queue_address(4, 5), 512);
    write_register(scheduler(0), queue_address(5, 5), 2);
    traffic_enable = 1'b1;
    bytes_fixed = 255;
    port_weight[0] = 2;
    queue_first[0] = 5;
    queue_count[0] = 1;
    port_limit[0] = 40;
    for (int port = 1; port < PORTS; port++) port_limit[port] = 20;
    wait_cycles(600);
    measure_slot(5, 24, cells, bytes);
    expected = 512 * 24;
    $display("bench: shaped queue alone on its port: %0d bytes in 24 laps, expected %0d", bytes, expected);
    if (bytes < expected - 512 - 256 || bytes > expected + 512 + 256) fail($sformatf("shaper with its port idle: %0d bytes in 24 laps, expected %0d", bytes, expected));

    // same queue with eight unshaped queues loading the port
    traffic_enable = 1'b0;
    wait_cycles(100);
    queue_first[0] = 5;
    queue_count[0] = 9;
    port_limit[0] = 200;
    port_weight[0] = 4;
    traffic_enable = 1'b1;
    wait_cycles(800);
    measure_slot(5, 24, cells, bytes);
    $display("bench: shaped queue on a loaded port: %0d bytes in 24 laps, expected %0d", bytes, expected);
    if (bytes < expected - 512 - 256 || bytes > expected + 512 + 256) fail($sformatf("shaper with its port loaded: %0d bytes in 24 laps, expected %0d", bytes, expected));
    first = 0;
    for (int queue = 6; queue < 14; queue++) first += slot_cells[queue];
    if (first == 0) fail("shaping: the unshaped queues of port 0 sent nothing");

    // deficit: 128 bytes a lap on queue 9 of port 2, with 64-byte cells
    traffic_enable = 1'b0;
    write_register(scheduler(0), queue_address(4, 5), 12'hFFF);
    drain(6000);
    write_register(scheduler(0), queue_address(4, 5), 512);
    write_register(scheduler(2), queue_address(6, 9), 2);
    bytes_fixed = 63;
    port_weight[0] = 0;
    port_weight[1] = 0;
    port_weight[3] = 0;
    port_weight[2] = 1;
    queue_first[2] = 9;
    queue_count[2] = 5;
    port_limit[2] = 100;
    traffic_enable = 1'b1;
    wait_cycles(600);
    measure_slot(2 * QUEUE_STRIDE + 9, 24, cells, bytes);
    expected = 2 * 64 * 24;
    $display("bench: quantum 2 queue: %0d bytes in 24 laps, expected %0d", bytes, expected);
    if (bytes < expected - 128 - 64 || bytes > expected + 128 + 64) fail($sformatf("deficit: %0d bytes in 24 laps, expected %0d", bytes, expected));
    traffic_enable = 1'b0;
    write_register(scheduler(2), queue_address(6, 9), 8'hFF);
    drain(6000);

    // counters settle at their ceilings once idle
    write_register(scheduler(2), queue_address(6, 9), 2);
    wait_cycles(3 * 128);
    expect_register(scheduler(2), queue_address(8, 9), 128);
    expect_register(scheduler(0), queue_address(7, 5), 512);
    expect_register(scheduler(2), queue_address(8, 10), 16320);
    write_register(scheduler(2), queue_address(6, 9), 8'hFF);
    for (int port = 0; port < PORTS; port++) begin
      expect_register(scheduler(port), queue_address(7, 30 + port), 255 * 256);
      write_register(scheduler(port), queue_address(4, 30 + port), 12'hFFF);
    end

    // weights: on every port one queue at a quarter of another, grants paced by credits
    heavy = '{1, 10, 20, 38};
    light = '{2, 11, 21, 37};
    shift = '{0, 1, 4, 0};
    for (int port = 0; port < PORTS; port++) begin
      write_register(scheduler(port), queue_address(3, heavy[port]), shift[port]);
      write_register(scheduler(port), queue_address(3, light[port]), shift[port] + 2);
      write_register(TARGET_TOP, 16'(16'h0010 + port), 1);
      mac_delay[port] = 20;
      port_weight[port] = 1;
      queue_first[port] = (heavy[port] < light[port]) ? heavy[port] : light[port];
      queue_count[port] = 2;
      port_limit[port] = 400;
    end
    bytes_fixed = 255;
    traffic_enable = 1'b1;
    wait_cycles(1200);
    for (int port = 0; port < PORTS; port++) begin
      heavy_start[port] = slot_cells[port * QUEUE_STRIDE + heavy[port]];
      light_start[port] = slot_cells[port * QUEUE_STRIDE + light[port]];
    end
    wait_cycles(2600);
    for (int port = 0; port < PORTS; port++) begin
      first = slot_cells[port * QUEUE_STRIDE + heavy[port]] - heavy_start[port];
      second = slot_cells[port * QUEUE_STRIDE + light[port]] - light_start[port];
      $display("bench: port %0d weighted queues %0d and %0d sent %0d and %0d cells", port, heavy[port], light[port], first, second);
      if (reference.queue_list[port * QUEUE_STRIDE + heavy[port]].size() == 0 || reference.queue_list[port * QUEUE_STRIDE + light[port]].size() == 0) fail($sformatf("weights: a weighted queue of port %0d ran empty", port));
      if (first + second < 50) fail($sformatf("weights: only %0d cells sent on port %0d", first + second, port));
      else if (first < 4 * second - 6 || first > 4 * second + 6) fail($sformatf("weights: %0d and %0d cells on port %0d, expected four to one", first, second, port));
    end
    traffic_enable = 1'b0;
    for (int port = 0; port < PORTS; port++) write_register(TARGET_TOP, 16'(16'h0010 + port), CREDIT_LIMIT_RESET);
    check_register(scheduler(3), queue_address(3, light[3]));
    order_in_group();
    finish_run();
  endtask

  // Every port serves nine queues with one grant in flight at a time, so
  // that every backlogged queue is eligible at each grant: queues 24 to 31
  // and 33 on port 0, 16 to 23 and 10 on ports 1 and 2, and 8 to 15 and 2
  // on port 3. The fourth queue of each list runs empty and is refilled
  // eight cycles after its last cell left, and then starts from its own
  // finish tag, which is ahead of the virtual time. The slice is reset
  // after the drain because queues keep their finish tags when they empty.
  task automatic order_in_group();
    int shifts[PORTS][9];
    int queues[PORTS][9];
    int refill_queue[PORTS];
    int refills[PORTS];
    longint empty_since[PORTS];
    bit done;
    int slot;
    drain(6000);
    for (int port = 0; port < PORTS; port++) begin
      if (reference.port_backlog(port) != 0) fail($sformatf("order: port %0d not empty at the start", port));
    end
    reset_slice(16);
    queues = '{'{33, 24, 25, 26, 27, 28, 29, 30, 31}, '{10, 16, 17, 18, 19, 20, 21, 22, 23},
               '{10, 16, 17, 18, 19, 20, 21, 22, 23}, '{2, 8, 9, 10, 11, 12, 13, 14, 15}};
    shifts = '{'{1, 0, 3, 2, 5, 1, 0, 4, 2}, '{2, 2, 0, 1, 3, 0, 5, 1, 6},
               '{0, 1, 3, 0, 0, 2, 4, 6, 1}, '{3, 0, 2, 1, 4, 0, 6, 2, 1}};
    for (int port = 0; port < PORTS; port++) begin
      refill_queue[port] = queues[port][3];
      start_order_watch(port);
      block_port(port);
      for (int index = 0; index < 9; index++) write_register(scheduler(port), queue_address(3, queues[port][index]), shifts[port][index]);
      refills[port] = 0;
      empty_since[port] = -1;
      mac_delay[port] = 30;
    end

    // fill the queues while the ports are blocked
    alloc_enable = 1'b1;
    for (int port = 0; port < PORTS; port++) begin
      for (int index = 0; index < 9; index++) begin
        int queue;
        int cells;
        queue = queues[port][index];
        cells = (queue == refill_queue[port]) ? 2 : 3 + (queue + port) % 4;
        for (int number = 0; number < cells; number++) send_packet(port, queue, 1, (number % 2 == 0) ? 127 : random_range(0, 255), 0);
      end
    end
    wait_directed(1000);
    wait_cycles(40);
    for (int port = 0; port < PORTS; port++) write_register(TARGET_TOP, 16'(16'h0010 + port), 1);

    // serve, refilling one queue six times on each port
    for (int waited = 0; waited < 12000; waited++) begin
      wait_cycles(1);
      done = 1'b1;
      for (int port = 0; port < PORTS; port++) begin
        slot = port * QUEUE_STRIDE + refill_queue[port];
        if (order_cells[slot] == 0 && refills[port] < 6 && directed.size() == 0 && !enq_valid) begin
          if (empty_since[port] < 0) begin
            empty_since[port] = cycle;
          end else if (cycle - empty_since[port] >= 8) begin
            send_packet(port, refill_queue[port], 1 + refills[port] % 3, (refills[port] % 2 == 0) ? 127 : random_range(0, 255), 0);
            refills[port]++;
            empty_since[port] = -1;
          end
        end
        if (refills[port] < 6 || reference.port_backlog(port) > 0) done = 1'b0;
      end
      if (done) break;
    end
    for (int port = 0; port < PORTS; port++) begin
      $display("bench: port %0d granted %0d cells in finish-tag order, queue %0d refilled %0d times", port, order_grants[port], refill_queue[port], refills[port]);
      if (reference.port_backlog(port) > 0 || refills[port] < 6) fail($sformatf("order: port %0d did not finish its cells", port));
      stop_order_watch(port);
      mac_delay[port] = 1;
      write_register(TARGET_TOP, 16'(16'h0010 + port), CREDIT_LIMIT_RESET);
    end
  endtask

  task automatic test_backpressure();
    reset_slice(16);
    traffic_enable = 1'b1;
    for (int port = 0; port < PORTS; port++) begin
      queue_count[port] = 16;
      port_limit[port] = 1200;
      mac_delay[port] = 2;
      mac_jitter[port] = 8;
    end
    cells_low = 1;
    cells_high = 6;
    interleave = 4;
    alloc_percent = 70;
    pool_limit = 8;

    // long stretches of deq_ready low with the buffer near full
    deq_mode = 2;
    deq_low_low = 300;
    deq_low_high = 800;
    deq_high_low = 20;
    deq_high_high = 80;
    out_mode = 1;
    out_percent = 50;
    for (int round = 0; round < 40; round++) begin
      wait_cycles(250);
      check_register(TARGET_BUFMGR, 16'h0000);
      check_register(TARGET_TOP, 16'h0021);
      check_register(scheduler(round % 4), queue_address(0, round % 16));
    end
    $display("bench: buffer holds %0d cells, %0d dropped cells settled", reference.total_backlog(), reference.certain_drop_total);

    // the packet buffer acknowledges each cell only after reading it
    deq_mode = 4;
    deq_read_cycles = 3;
    wait_cycles(1500);

    // a MAC holding its credits stops its port
    deq_mode = 0;
    out_mode = 0;
    mac_hold[2] = 1'b1;
    wait_cycles(400);
    if (reference.port_backlog(2) > 0) expect_register(TARGET_TOP, 16'h0016, 0);
    mac_hold[2] = 1'b0;
    wait_cycles(400);

    // a held response blocks further requests
    out_mode = 2;
    fork
      check_register(TARGET_TOP, 16'h0020);
    join_none
    wait_cycles(200);
    out_mode = 0;
    wait_cycles(20);
    finish_run();
  endtask

  // Give each queue a value other than the reset value, and give the last
  // queue, the last one written, a value no other queue has. A write that also
  // lands on another queue then shows in that queue's read-back.
  function logic [31:0] queue_pattern(int base, int port, int queue);
    case (base)
      2: return (queue == QUEUES_PER_PORT - 1) ? 32'd15 : 32'(1 + (queue + port) % 14);
      3: return (queue == QUEUES_PER_PORT - 1) ? 32'd7 : 32'(1 + (queue + port) % 6);
      default: return 32'(1 + queue + 16 * port);
    endcase
  endfunction

  task automatic test_config();
    logic [31:0] value;
    logic [63:0] response;
    int sent_before;
    int starved_before[QUEUE_SLOTS];
    int starved_cells;
    int starved_slot;
    int queues[4];
    logic [15:0] top_addresses[8];
    reset_slice(16);
    queues = '{0, 1, 37, QUEUES_PER_PORT - 1};
    top_addresses = '{16'h0010, 16'h0011, 16'h0013, 16'h0014, 16'h0016, 16'h0017, 16'h0020, 16'h0021};

    // reset values
    check_register(TARGET_TOP, 16'h0000);
    check_register(TARGET_TOP, 16'h0001);
    for (int port = 0; port < PORTS; port++) begin
      check_register(TARGET_TOP, 16'(16'h0010 + port));
      check_register(TARGET_TOP, 16'(16'h0014 + port));
    end
    check_quiet();
    check_register(TARGET_BIST, 16'h0000);
    check_register(TARGET_BIST, 16'h0001);
    check_register(TARGET_BIST, 16'h0002);
    check_register(TARGET_BIST, 16'h0100);
    check_register(TARGET_BIST, 16'h011F);
    check_register(TARGET_BUFMGR, BIST_RESULT_BASE);
    check_register(TARGET_BUFMGR, 16'(BIST_RESULT_BASE + 23));
    for (int port = 0; port < PORTS; port++) begin
      foreach (queues[index]) begin
        for (int base = 0; base <= 6; base++) check_register(scheduler(port), queue_address(base, queues[index]));
        expect_register(scheduler(port), queue_address(8, queues[index]), 16320);
        expect_register(scheduler(port), queue_address(9, queues[index]), 0);
      end
      check_register(scheduler(port), 16'h1000);
      check_register(scheduler(port), BIST_RESULT_BASE);
      check_register(scheduler(port), 16'(BIST_RESULT_BASE + 1));
    end

    // writes keep only their fields
    write_register(TARGET_TOP, 16'h0012, 32'hFFFFFF28);
    check_register(TARGET_TOP, 16'h0012);
    check_register(TARGET_TOP, 16'h0016);
    write_register(TARGET_TOP, 16'h0012, 32'd20);
    check_register(TARGET_TOP, 16'h0016);
    write_register(TARGET_TOP, 16'h0012, CREDIT_LIMIT_RESET);
    check_register(TARGET_TOP, 16'h0016);

    // move every port's limit by large steps both ways
    for (int port = 0; port < PORTS; port++) begin
      write_register(TARGET_TOP, 16'(16'h0010 + port), 32'd200);
      check_register(TARGET_TOP, 16'(16'h0014 + port));
      write_register(TARGET_TOP, 16'(16'h0010 + port), 32'd5);
      check_register(TARGET_TOP, 16'(16'h0014 + port));
      write_register(TARGET_TOP, 16'(16'h0010 + port), 32'd255);
      check_register(TARGET_TOP, 16'(16'h0014 + port));
      write_register(TARGET_TOP, 16'(16'h0010 + port), CREDIT_LIMIT_RESET);
      check_register(TARGET_TOP, 16'(16'h0014 + port));
    end
    for (int port = 0; port < PORTS; port++) begin
      for (int base = 2; base <= 6; base++) begin
        write_register(scheduler(port), queue_address(base, 36 + port), 32'hFFFFFFF0 | (base + port));
        check_register(scheduler(port), queue_address(base, 36 + port));
      end
      write_register(scheduler(port), 16'h1000, 32'hFFFF1234 + port);
      check_register(scheduler(port), 16'h1000);
      write_register(scheduler(port), 16'h1000, CELLS);
    end

    // writes to read-only registers are refused
    write_register(TARGET_TOP, 16'h0000, 32'h12345678);
    write_register(TARGET_TOP, 16'h0001, 32'hF);
    write_register(TARGET_TOP, 16'h0015, 32'h5);
    write_register(TARGET_TOP, 16'h0020, 32'h5);
    write_register(TARGET_TOP, 16'h0021, 32'h5);
    write_register(TARGET_BUFMGR, 16'h0000, 32'h5);
    write_register(TARGET_BUFMGR, 16'h0003, 32'h5);
    write_register(TARGET_BUFMGR, 16'h0011, 32'h5);
    write_register(TARGET_BUFMGR, 16'(BIST_RESULT_BASE + 7), 32'h5);
    write_register(TARGET_BIST, 16'h0001, 32'h5);
    write_register(TARGET_BIST, 16'h0002, 32'h5);
    write_register(TARGET_BIST, 16'h0105, 32'h5);
    for (int base = 0; base <= 9; base++) begin
      if (base >= 2 && base <= 6) continue;
      write_register(scheduler(1), queue_address(base, 12), 32'h3);
      check_register(scheduler(1), queue_address(base, 12));
    end
    write_register(scheduler(2), BIST_RESULT_BASE, 32'h3);
    check_register(TARGET_TOP, 16'h0000);
    check_register(TARGET_TOP, 16'h0015);
    check_register(TARGET_BUFMGR, 16'h0000);

    // unknown targets, opcodes and addresses
    configure(OPCODE_READ, 4'd3, 16'h0000, '0, CHECK_MODEL, '0, '0, response);
    configure(OPCODE_WRITE, 4'd8, 16'h0000, 32'h1, CHECK_MODEL, '0, '0, response);
    configure(OPCODE_READ, 4'd15, 16'h0001, '0, CHECK_MODEL, '0, '0, response);
    configure(2'd2, TARGET_TOP, 16'h0000, '0, CHECK_MODEL, '0, '0, response);
    configure(2'd3, TARGET_TOP, 16'h0010, 32'h7, CHECK_MODEL, '0, '0, response);
    configure(2'd3, scheduler(0), queue_address(2, 1), 32'h7, CHECK_MODEL, '0, '0, response);
    check_register(scheduler(0), queue_address(2, 1));
    check_register(TARGET_TOP, 16'h0010);
    check_register(TARGET_TOP, 16'h0002);
    check_register(TARGET_TOP, 16'h0018);
    check_register(TARGET_TOP, 16'h0022);
    check_register(TARGET_BUFMGR, 16'h0005);
    check_register(TARGET_BUFMGR, 16'h0014);
    check_register(TARGET_BUFMGR, 16'(BIST_RESULT_BASE + 24));
    check_register(TARGET_BIST, 16'h0003);
    check_register(TARGET_BIST, 16'h0120);
    check_register(scheduler(0), queue_address(0, 64));
    check_register(scheduler(1), queue_address(2, 200));
    check_register(scheduler(2), queue_address(10, 0));
    check_register(scheduler(3), 16'h1001);
    check_register(scheduler(3), 16'(BIST_RESULT_BASE + 2));
    write_register(scheduler(3), queue_address(3, 64), 32'h1);
    for (int port = 0; port < PORTS; port++) begin
      for (int base = 0; base <= 9; base++) begin
        check_register(scheduler(port), queue_address(base, QUEUES_PER_PORT));
        check_register(scheduler(port), queue_address(base, QUEUE_STRIDE - 1));
        write_register(scheduler(port), queue_address(base, QUEUES_PER_PORT), 32'h5);
        write_register(scheduler(port), queue_address(base, QUEUE_STRIDE - 1), 32'h3);
      end
    end
    write_register(TARGET_BIST, 16'h0000, 32'h0);
    check_register(TARGET_BIST, 16'h0001);

    // addresses known to one target, sent to another
    foreach (top_addresses[index]) begin
      check_register(TARGET_BIST, top_addresses[index]);
      if (top_addresses[index] >= 16'h0014) check_register(TARGET_BUFMGR, top_addresses[index]);
    end
    write_register(TARGET_BIST, 16'h0012, 32'd9);
    write_register(TARGET_BUFMGR, 16'h0011, 32'd9);
    check_register(TARGET_TOP, 16'h0012);
    check_register(TARGET_TOP, 16'h0011);
    check_register(TARGET_BIST, 16'h0003);
    check_register(TARGET_BIST, 16'h0004);
    check_register(TARGET_BIST, 16'h0012);
    check_register(TARGET_TOP, 16'h0100);
    check_register(TARGET_TOP, 16'h0003);
    check_register(TARGET_BUFMGR, 16'h0100);
    check_register(TARGET_TOP, 16'h1000);
    check_register(TARGET_BUFMGR, 16'h1000);
    check_register(TARGET_BIST, 16'h1000);
    check_register(TARGET_TOP, BIST_RESULT_BASE);
    check_register(TARGET_BIST, BIST_RESULT_BASE);

    // counters read while traffic changes them
    traffic_enable = 1'b1;
    cells_low = 1;
    cells_high = 3;
    interleave = 3;
    deq_mode = 1;
    deq_percent = 85;
    out_mode = 1;
    out_percent = 60;
    for (int round = 0; round < 24; round++) begin
      check_register(TARGET_TOP, 16'h0020);
      check_register(TARGET_TOP, 16'h0021);
      check_register(TARGET_BUFMGR, 16'h0000);
      check_register(TARGET_BUFMGR, 16'(1 + round % 4));
      check_register(TARGET_TOP, 16'(16'h0014 + round % 4));
      check_register(scheduler(round % 4), queue_address(0, round % 16));
      check_register(scheduler(round % 4), queue_address(1, round % 16));
    end
    out_mode = 0;

    // configuration of a queue while it is served and refreshed
    traffic_enable = 1'b0;
    drain(6000);
    write_register(scheduler(1), queue_address(4, 2), 1024);
    write_register(scheduler(1), queue_address(5, 2), 4);
    traffic_enable = 1'b1;
    for (int port = 0; port < PORTS; port++) port_weight[port] = 0;
    port_weight[1] = 1;
    queue_first[1] = 2;
    queue_count[1] = 1;
    port_limit[1] = 40;
    bytes_fixed = 127;
    wait_cycles(400);
    for (int round = 0; round < 12; round++) begin
      write_register(scheduler(1), queue_address(5, 2), 4);
      write_register(scheduler(1), queue_address(3, 2), round % 8);
      write_register(scheduler(1), queue_address(6, 2), 200 + round);
      write_register(scheduler(1), queue_address(4, 2), 1024);
    end
    check_register(scheduler(1), queue_address(3, 2));
    check_register(scheduler(1), queue_address(6, 2));
    if (slot_cells[QUEUE_STRIDE + 2] == 0) fail("config: shaped queue sent nothing");

    // rate 0 and burst 0: at most one more grant, then tokens stay negative
    write_register(scheduler(1), queue_address(4, 2), 0);
    write_register(scheduler(1), queue_address(5, 2), 0);
    wait_cycles(300);
    sent_before = slot_cells[QUEUE_STRIDE + 2];
    wait_cycles(1000);
    if (slot_cells[QUEUE_STRIDE + 2] != sent_before) fail($sformatf("config: queue with rate 0 and burst 0 sent %0d cells", slot_cells[QUEUE_STRIDE + 2] - sent_before));
    read_register(scheduler(1), queue_address(7, 2), value);
    if (!value[19]) fail($sformatf("config: TOKENS 0x%05x of a starved queue is not negative", value[19:0]));
    write_register(scheduler(1), queue_address(4, 2), 12'hFFF);
    wait_cycles(600);
    if (slot_cells[QUEUE_STRIDE + 2] == sent_before) fail("config: queue did not resume with its shaper off");

    // Rate 0 and burst 0 on every queue of every port. A visit leaves each
    // bucket at 0 or below, so a queue can take one grant and is then held
    // back for good, and three cells on each queue show a stuck flag.
    traffic_enable = 1'b0;
    drain(6000);
    for (int port = 0; port < PORTS; port++) begin
      for (int queue = 0; queue < QUEUES_PER_PORT; queue++) begin
        write_register(scheduler(port), queue_address(5, queue), 0);
        write_register(scheduler(port), queue_address(4, queue), 0);
      end
    end
    wait_cycles(2 * 128);
    starved_before = slot_cells;
    for (int number = 0; number < 3; number++) begin
      for (int port = 0; port < PORTS; port++) begin
        for (int queue = 0; queue < QUEUES_PER_PORT; queue++) send_packet(port, queue, 1, 63, 0);
      end
    end
    wait_directed(3000);
    wait_cycles(300);
    for (int port = 0; port < PORTS; port++) begin
      starved_cells = 0;
      for (int queue = 0; queue < QUEUES_PER_PORT; queue++) begin
        starved_slot = port * QUEUE_STRIDE + queue;
        starved_cells += slot_cells[starved_slot] - starved_before[starved_slot];
        if (slot_cells[starved_slot] - starved_before[starved_slot] > 1) fail($sformatf("config: queue %0d of port %0d with rate 0 and burst 0 sent %0d cells", queue, port, slot_cells[starved_slot] - starved_before[starved_slot]));
      end
      $display("bench: %0d cells left the starved queues of port %0d, %0d cells waiting", starved_cells, port, reference.port_backlog(port));
      if (reference.port_backlog(port) < 2 * QUEUES_PER_PORT) fail($sformatf("config: too few cells waiting on starved port %0d", port));
    end
    for (int port = 0; port < PORTS; port++) begin
      for (int queue = 0; queue < QUEUES_PER_PORT; queue++) write_register(scheduler(port), queue_address(4, queue), 12'hFFF);
    end
    drain(6000);
    for (int port = 0; port < PORTS; port++) begin
      if (reference.port_backlog(port) != 0) fail($sformatf("config: port %0d did not resume with its shapers off", port));
    end

    // write every queue's RW registers, then read them all back
    traffic_enable = 1'b0;
    drain(6000);
    for (int port = 0; port < PORTS; port++) begin
      for (int queue = 0; queue < QUEUES_PER_PORT; queue++) begin
        for (int base = 2; base <= 6; base++) write_register(scheduler(port), queue_address(base, queue), queue_pattern(base, port, queue));
      end
    end
    $display("bench: per-queue registers written on every port at cycle %0d", cycle);
    for (int port = 0; port < PORTS; port++) begin
      for (int queue = QUEUES_PER_PORT; queue < QUEUE_STRIDE; queue++) begin
        for (int base = 2; base <= 6; base++) write_register(scheduler(port), queue_address(base, queue), 32'(queue));
      end
    end
    for (int port = 0; port < PORTS; port++) begin
      for (int queue = 0; queue < QUEUES_PER_PORT; queue++) begin
        for (int base = 2; base <= 6; base++) check_register(scheduler(port), queue_address(base, queue));
      end
    end
    $display("bench: per-queue registers read back at cycle %0d", cycle);
    finish_run();
  endtask

  task automatic test_secded();
    int bank;
    int macro;
    int address;
    int half;
    int first;
    int quiet;
    int stops;
    int stop_queues[PORTS][5];
    logic [31:0] value;
    stop_queues = '{'{9, 3, 20, 30, 35}, '{6, 15, 17, 28, 38}, '{1, 11, 22, 24, 33}, '{4, 13, 19, 31, 36}};
    reset_slice(16);
    block_port(0);

    // single error in the link entry of cell A, written when B links behind it
    send_packet(0, 7, 1, 63, 0);
    wait_directed(200);
    first = directed_log[directed_log.size() - 1];
    link_location(first, bank, macro, address, half);
    set_flip($sformatf("g_bank[%0d]", bank), $sformatf("g_link[%0d]", macro), address, 64'd1 << (32 * half + 3));
    send_packet(0, 7, 1, 63, 4);
    send_packet(0, 7, 1, 63, 4);
    wait_directed(200);
    wait_cycles(60);
    if (tm_macro_fault_pkg::flip_enable) fail($sformatf("secded: no write reached the link word of pointer 0x%03x", first));
    clear_faults();
    reference.link_corrected_low = 1;
    reference.link_corrected_high = 1;
    unblock_port(0);
    wait_cycles(200);
    check_register(TARGET_BUFMGR, 16'h0010);
    check_register(TARGET_BUFMGR, 16'h0011);

    // double errors that stop one queue in each group of eight on every port
    stops = 0;
    for (int group = 0; group < 5; group++) begin
      for (int port = 0; port < PORTS; port++) begin
        stops++;
        stop_on_link_error(port, stop_queues[port][group], stop_queues[port][group] + 1, stops);
      end
    end
    drain(4000);
    check_quiet();
    stop_every_queue();

    // free-list slots spoilt by the sweep
    reset_with_flip("g_bank[1]", "g_free[1]", 127, (64'd1 << 2) | (64'd1 << 7) | (64'd1 << 18), 1'b1);
    reference.free_corrected_low = 1 + SLOT_SINGLE_ERRORS;
    reference.free_corrected_high = 1 + SLOT_SINGLE_ERRORS;
    reference.free_uncorrectable_low = 1 + SLOT_DOUBLE_ERRORS;
    reference.free_uncorrectable_high = 1 + SLOT_DOUBLE_ERRORS;
    reference.free_count_slack = 1 + SLOT_DOUBLE_ERRORS;
    pool_limit = CELLS;
    quiet = 0;
    for (int waited = 0; waited < 6000 && quiet < 100; waited++) begin
      wait_cycles(1);
      quiet = alloc_valid ? 0 : quiet + 1;
    end
    $display("bench: %0d pointers allocated after %0d single and %0d double free-list errors", reference.allocated_total, 1 + SLOT_SINGLE_ERRORS, 1 + SLOT_DOUBLE_ERRORS);
    if (reference.allocated_total != CELLS - 1 - SLOT_DOUBLE_ERRORS) fail($sformatf("secded: %0d pointers allocated, expected %0d with %0d slots discarded", reference.allocated_total, CELLS - 1 - SLOT_DOUBLE_ERRORS, 1 + SLOT_DOUBLE_ERRORS));
    check_register(TARGET_BUFMGR, 16'h0012);
    check_register(TARGET_BUFMGR, 16'h0013);

    // Every free list is now empty, and its words still hold the sweep's
    // errors. Rounds of 1 to 13 dropped pointers against a held allocation
    // stream fill the prefetch and then push one more pointer into the FIFO
    // each round, so that its short reads end inside those words. The slots
    // past a short read were counted when their pointers left, and must not
    // be counted again.
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int count = 1; count <= 13; count++) return_held(bank, count);
      $display("bench: short free-list reads of bank %0d done at cycle %0d", bank, cycle);
      check_register(TARGET_BUFMGR, 16'h0012);
      check_register(TARGET_BUFMGR, 16'h0013);
    end

    // recycle every pointer through the queues
    pool_limit = 4;
    traffic_enable = 1'b1;
    for (int waited = 0; waited < 12000 && pool.size() > 4; waited++) wait_cycles(1);
    finish_run();
  endtask

  // Double error in the link entry of the first cell of a three-cell
  // packet: the queue stops, the packet ends with an abort, and later
  // packets of the queue are dropped while another queue flows.
  task automatic stop_on_link_error(int port, int queue, int other, int stops);
    int bank;
    int macro;
    int address;
    int half;
    int first;
    drain(4000);
    block_port(port);
    directed_log.delete();
    send_packet(port, queue, 1, 63, 0);
    directed[0].eop = 1'b0;
    directed[0].cells = 3;
    wait_directed(200);
    first = directed_log[0];
    link_location(first, bank, macro, address, half);
    set_flip($sformatf("g_bank[%0d]", bank), $sformatf("g_link[%0d]", macro), address, (64'd1 << (32 * half + 3)) | (64'd1 << (32 * half + 9)));
    begin
      cell_t entry;
      entry = '{default: 0};
      entry.port = port;
      entry.queue = queue;
      entry.bytes = 255;
      entry.cells = 3;
      entry.pointer = -1;
      entry.delay = 4;
      directed.push_back(entry);
      entry.eop = 1'b1;
      entry.bytes = 17;
      entry.delay = 0;
      directed.push_back(entry);
    end
    send_packet(port, queue, 1, 40, 2);
    send_packet(port, other, 1, 50, 2);
    send_packet(port, other, 2, 60, 2);
    wait_directed(300);
    wait_cycles(60);
    if (tm_macro_fault_pkg::flip_enable) fail($sformatf("secded: no write reached the link word of pointer 0x%03x", first));
    clear_faults();
    reference.expect_uncorrectable(first);
    reference.link_uncorrectable_low = stops;
    reference.link_uncorrectable_high = stops;
    unblock_port(port);
    wait_cycles(200);
    if (!reference.stopped[port * QUEUE_STRIDE + queue]) fail($sformatf("secded: queue %0d of port %0d did not stop on its uncorrectable link entry", queue, port));
    check_register(scheduler(port), queue_address(9, queue));
    check_register(TARGET_BUFMGR, 16'h0011);

    // later packets of the stopped queue are dropped, other queues flow
    send_packet(port, queue, 2, 10, 0);
    send_packet(port, other, 3, 20, 0);
    send_packet(port, queue, 1, 30, 0);
    send_packet(port, other, 1, 30, 0);
    wait_directed(300);
    wait_cycles(100);
    check_register(scheduler(port), queue_address(1, queue));
    check_register(scheduler(port), queue_address(0, other));
    check_register(TARGET_BUFMGR, 16'h0000);
  endtask

  // Stop every queue of every port after a reset. While the ports are
  // blocked, each queue takes the first cell of a two-cell packet, and that
  // cell's link entry takes a double error when the second cell links
  // behind it. Each first cell then leaves with the abort bit, its queue
  // stops, and a later packet for the queue is dropped.
  task automatic stop_every_queue();
    int bank;
    int macro;
    int address;
    int half;
    int first;
    int stops;
    int sent_before[QUEUE_SLOTS];
    cell_t entry;
    reset_slice(16);
    sent_before = slot_cells;
    for (int port = 0; port < PORTS; port++) block_port(port);

    // arm one flip at a time, so that each lands on its own entry
    stops = 0;
    for (int port = 0; port < PORTS; port++) begin
      for (int queue = 0; queue < QUEUES_PER_PORT; queue++) begin
        directed_log.delete();
        directed.push_back(wave_cell(port, queue, 0, 2));
        wait_directed(200);
        first = directed_log[0];
        link_location(first, bank, macro, address, half);
        set_flip($sformatf("g_bank[%0d]", bank), $sformatf("g_link[%0d]", macro), address, (64'd1 << (32 * half + 5)) | (64'd1 << (32 * half + 14)));
        entry = wave_cell(port, queue, 1, 2);
        entry.bytes = 19;
        entry.delay = 2;
        directed.push_back(entry);
        wait_directed(200);
        for (int waited = 0; waited < 60 && tm_macro_fault_pkg::flip_enable; waited++) wait_cycles(1);
        if (tm_macro_fault_pkg::flip_enable) fail($sformatf("secded: no write reached the link word of pointer 0x%03x of port %0d queue %0d", first, port, queue));
        clear_faults();
        reference.expect_uncorrectable(first);
        stops++;
      end
    end
    $display("bench: %0d queues armed with a double link error by cycle %0d", stops, cycle);

    // release the ports and let every first cell leave
    reference.link_uncorrectable_low = stops;
    reference.link_uncorrectable_high = stops;
    for (int port = 0; port < PORTS; port++) unblock_port(port);
    wait_cycles(400);
    for (int port = 0; port < PORTS; port++) begin
      for (int queue = 0; queue < QUEUES_PER_PORT; queue++) begin
        if (!reference.stopped[port * QUEUE_STRIDE + queue]) fail($sformatf("secded: queue %0d of port %0d did not stop on its uncorrectable link entry", queue, port));
        check_register(scheduler(port), queue_address(9, queue));
      end
    end
    check_register(TARGET_BUFMGR, 16'h0011);

    // later packets of every stopped queue are dropped
    for (int port = 0; port < PORTS; port++) begin
      for (int queue = 0; queue < QUEUES_PER_PORT; queue++) send_packet(port, queue, 1, 23, 0);
    end
    wait_directed(1000);
    wait_cycles(40);
    for (int port = 0; port < PORTS; port++) begin
      for (int queue = 0; queue < QUEUES_PER_PORT; queue++) begin
        if (slot_cells[port * QUEUE_STRIDE + queue] - sent_before[port * QUEUE_STRIDE + queue] != 1) fail($sformatf("secded: stopped queue %0d of port %0d sent %0d cells, expected only its first", queue, port, slot_cells[port * QUEUE_STRIDE + queue] - sent_before[port * QUEUE_STRIDE + queue]));
        check_register(scheduler(port), queue_address(1, queue));
      end
    end
    $display("bench: every queue of every port stopped, and their later packets dropped, by cycle %0d", cycle);
    drain(4000);
    check_quiet();
  endtask

  task automatic test_resets();
    int length;
    int found;
    logic [63:0] response;
    for (int round = 0; round < 4; round++) begin
      length = (round == 0) ? 16 : (round == 1) ? MINIMUM_RESET : random_range(MINIMUM_RESET, 60);
      $display("bench: reset round %0d, rst_n low for %0d cycles", round, length);

      // requests and credits waiting through the reset
      credit_in_reset = 1'b1;
      traffic_enable = 1'b1;
      reset_remaining = length;
      wait_cycles(2);
      fork
        expect_register(TARGET_TOP, 16'h0014, CREDIT_LIMIT_RESET);
      join_none
      wait_cycles(length);
      credit_in_reset = 1'b0;
      for (int waited = 0; waited < RISE_LIMIT + 40 && !streams_up; waited++) wait_cycles(1);
      if (!streams_up) fail("streams not up after reset");
      wait_cycles(50);
      for (int port = 0; port < PORTS; port++) check_register(TARGET_TOP, 16'(16'h0014 + port));

      // configuration that the next reset must clear
      write_register(TARGET_TOP, 16'h0011, 20);
      write_register(scheduler(0), queue_address(2, 3), 2);
      write_register(scheduler(2), queue_address(3, 7), 5);
      write_register(scheduler(1), 16'h1000, 100);
      cells_low = 1;
      cells_high = 4;
      interleave = 3;
      deq_mode = 1;
      deq_percent = 70;
      wait_cycles(random_range(300, 900));
      check_register(TARGET_TOP, 16'h0011);
    end

    // mid-traffic reset, then every register back to its reset value
    reset_slice(MINIMUM_RESET);
    traffic_enable = 1'b0;
    check_register(TARGET_TOP, 16'h0011);
    check_register(scheduler(0), queue_address(2, 3));
    check_register(scheduler(2), queue_address(3, 7));
    check_register(scheduler(1), 16'h1000);
    check_register(TARGET_TOP, 16'h0020);

    // a link word that only the sweep wrote, read for a queue of one cell
    reset_with_flip("g_bank[0]", "g_link[3]", 127, (64'd1 << 3) | (64'd1 << 9) | (64'd1 << 35) | (64'd1 << 41));
    reference.link_uncorrectable_high = 2;
    pool_limit = CELLS;
    found = -1;
    for (int waited = 0; waited < 6000 && found < 0; waited++) begin
      wait_cycles(1);
      if (pool_has(12'hFF8)) found = 12'hFF8;
      else if (pool_has(12'hFFC)) found = 12'hFFC;
    end
    pool_limit = 4;
    if (found < 0) fail("resets: pointers 0xff8 and 0xffc never allocated");
    else begin
      send_cell_with(2, 5, found);
      wait_directed(100);
      wait_cycles(100);
      send_packet(2, 5, 2, 30, 0);
      send_packet(2, 5, 1, 30, 0);
      wait_directed(100);
      wait_cycles(100);
      if (reference.stopped[2 * QUEUE_STRIDE + 5]) fail("resets: queue stopped on a link word never written since reset");
      check_register(scheduler(2), queue_address(9, 5));
      check_register(scheduler(2), queue_address(0, 5));
      if (slot_cells[2 * QUEUE_STRIDE + 5] < 4) fail("resets: queue 5 of port 2 did not send its cells");
    end
    traffic_enable = 1'b1;
    cells_low = 1;
    cells_high = 3;
    for (int waited = 0; waited < 12000 && pool.size() > 4; waited++) wait_cycles(1);
    traffic_enable = 1'b0;
    first_cells_after_reset();
    finish_run();
  endtask

  // A cell enqueued as the streams open after the reset sweep passes the
  // enqueue path into the head flops (pin register, steering register,
  // scheduler enqueue register, tail read address, tail read data, update
  // stage), then the head loop's candidate and grant registers, the four
  // stages of the delay line, the output FIFO and the deq_* register. That
  // is 14 edges from the enqueue transfer to the dequeue transfer with
  // deq_ready at 1. The margin of 16 cycles covers the other ports' cells,
  // enqueued in the cycles next to it, and the spread that a random start
  // of the flip-flops without reset gives.
  localparam int FIRST_CELL_LATENCY = 14 + 16;

  // TOKENS resets to 0, so every queue is eligible before its first
  // shaper refresh visit. Each round resets the slice and sends one cell
  // to one queue of each port, 40 rounds covering every queue.
  task automatic first_cells_after_reset();
    int queue;
    int pointer;
    int latency;
    int worst[PORTS];
    int latest_start;
    bit waiting;
    for (int port = 0; port < PORTS; port++) worst[port] = 0;
    latest_start = 0;
    for (int round = 0; round < QUEUES_PER_PORT; round++) begin
      for (int port = 0; port < PORTS; port++) send_packet(port, (round + 10 * port) % QUEUES_PER_PORT, 1, 63, 0);
      reset_slice(MINIMUM_RESET);
      wait_directed(100);
      waiting = 1'b1;
      for (int waited = 0; waited < 4 * FIRST_CELL_LATENCY + 200 && waiting; waited++) begin
        wait_cycles(1);
        waiting = 1'b0;
        foreach (directed_log[index]) begin
          if (dequeue_cycle[directed_log[index]] < 0) waiting = 1'b1;
        end
      end

      // judge each cell from its enqueue transfer
      foreach (directed_log[index]) begin
        pointer = directed_log[index];
        queue = (round + 10 * index) % QUEUES_PER_PORT;
        if (enqueue_since_rise[pointer] > latest_start) latest_start = enqueue_since_rise[pointer];
        if (dequeue_cycle[pointer] < 0) begin
          fail($sformatf("first cells: the cell of port %0d queue %0d enqueued %0d cycles after reset never left", index, queue, enqueue_since_rise[pointer]));
          continue;
        end
        latency = int'(dequeue_cycle[pointer] - enqueue_cycle[pointer]);
        if (latency > worst[index]) worst[index] = latency;
        if (latency > FIRST_CELL_LATENCY) fail($sformatf("first cells: the cell of port %0d queue %0d enqueued %0d cycles after reset left %0d cycles after its enqueue, bound %0d", index, queue, enqueue_since_rise[pointer], latency, FIRST_CELL_LATENCY));
      end
      if (directed_log.size() != PORTS) fail($sformatf("first cells: %0d of %0d cells enqueued after reset", directed_log.size(), PORTS));
    end
    $display("bench: first cells after %0d resets, enqueued by cycle %0d after the rise, worst latency %0d %0d %0d %0d cycles on ports 0 to 3, bound %0d", QUEUES_PER_PORT, latest_start, worst[0], worst[1], worst[2], worst[3], FIRST_CELL_LATENCY);
  endtask

  // pace port 0 to one grant in flight, after its queues are filled
  task automatic pace_port0();
    wait_directed(1000);
    wait_cycles(40);
    mac_delay[0] = 30;
    write_register(TARGET_TOP, 16'h0010, 1);
  endtask

  task automatic wait_slot_cells(int slot, int cells, int limit);
    for (int waited = 0; waited < limit && slot_cells[slot] < cells; waited++) wait_cycles(1);
  endtask

  task automatic wait_port0_empty(int limit);
    wait_directed(200);
    for (int waited = 0; waited < limit && reference.port_backlog(0) > 0; waited++) wait_cycles(1);
  endtask

  task automatic release_port0();
    mac_delay[0] = 1;
    write_register(TARGET_TOP, 16'h0010, CREDIT_LIMIT_RESET);
  endtask

  // Queue 0 of port 0 takes the virtual time to 32 with its tag at 96,
  // then queue 1 becomes backlogged at 32. Two cells of 80 bytes give
  // queue 1 the tags 32 and 112, so queue 0 goes between them. Bit 5 of
  // the virtual time decides the order, which the order check watches.
  task automatic backlog_at_virtual_time();
    int sent;
    reset_slice(16);
    sent = slot_cells[0];
    start_order_watch(0);
    block_port(0);
    send_packet(0, 0, 1, 31, 0);
    send_packet(0, 0, 1, 63, 0);
    send_packet(0, 0, 1, 63, 0);
    pace_port0();

    // join after the second grant, long before the credit for the third
    wait_slot_cells(0, sent + 2, 2000);
    send_packet(0, 1, 1, 79, 0);
    send_packet(0, 1, 1, 79, 0);
    wait_port0_empty(2000);
    $display("bench: port 0 granted %0d cells after a backlog at virtual time 32", order_grants[0]);
    if (order_grants[0] != 5) fail($sformatf("virtual time: port 0 granted %0d of 5 cells", order_grants[0]));
    stop_order_watch(0);
    release_port0();
  endtask

  // Queue low of port 0 (weight shift 6) holds the port with a three-cell
  // packet that moves its tag 40960 ahead, while the virtual time passes
  // queues middle and high, so their tags can come to lag and go ahead of
  // low's next cell. The queues keep their tags from one set to the next,
  // so tags left far behind also meet the wrap of the range. The order
  // check follows every grant of the port since the reset.
  task automatic tags_around_range(int low, int middle, int high);
    int sent;
    int first;
    write_register(scheduler(0), queue_address(3, low), 6);
    write_register(scheduler(0), queue_address(3, middle), 0);
    write_register(scheduler(0), queue_address(3, high), 0);
    block_port(0);
    sent = slot_cells[low];
    first = port0_queues.size();
    send_packet(0, low, 3, 127, 0);
    send_packet(0, low, 1, 255, 0);
    send_packet(0, middle, 1, 63, 0);
    pace_port0();

    // queue high joins after the second grant
    wait_slot_cells(low, sent + 2, 2000);
    send_packet(0, high, 1, 63, 0);
    wait_port0_empty(3000);
    if (port0_queues.size() - first != 6) fail($sformatf("tag range: port 0 sent %0d of 6 cells of queues %0d, %0d and %0d", port0_queues.size() - first, low, middle, high));
    release_port0();
  endtask

  // Packets of twelve 256-byte cells on a queue with quantum 16 take its
  // deficit from 1024 down to -2048 while each packet holds the port.
  // Reads of DEFICIT at random distances from the grants meet the counter
  // word in every forwarding stage, and must stay in that range.
  task automatic deficit_in_packet();
    logic [31:0] value;
    longint deadline;
    int deficit;
    int reads;
    reset_slice(16);
    write_register(scheduler(0), queue_address(6, 4), 16);
    wait_cycles(2 * 128);
    expect_register(scheduler(0), queue_address(8, 4), 1024);
    for (int packet = 0; packet < 10; packet++) send_packet(0, 4, 12, 255, 0);

    // read the counter until the last packet is out
    reads = 0;
    deadline = cycle + 8000;
    while (cycle < deadline && (directed.size() > 0 || enq_valid || reference.port_backlog(0) > 0)) begin
      read_register(scheduler(0), queue_address(8, 4), value);
      deficit = int'($signed(value[15:0]));
      if (deficit <= -12 * 256 || deficit > 1024) fail($sformatf("deficit: DEFICIT %0d of queue 4 of port 0 outside -3071 to 1024", deficit));
      reads++;
      wait_cycles(random_range(0, 7));
    end
    $display("bench: %0d reads of DEFICIT while packets of quantum 16 passed", reads);
    if (reference.port_backlog(0) > 0) fail("deficit: packets of queue 4 of port 0 not sent in 8000 cycles");
    wait_cycles(4 * 128);
    expect_register(scheduler(0), queue_address(8, 4), 1024);
  endtask

  task automatic test_hazards();
    int collisions;
    backlog_at_virtual_time();

    // spread tags over each pair of low queues in group 0 and a third
    reset_slice(16);
    start_order_watch(0);
    for (int low = 0; low < 6; low++) begin
      for (int middle = low + 1; middle < 7; middle++) tags_around_range(low, middle, middle + 1);
    end
    $display("bench: tags spread around the range on 21 sets of queues of port 0 by cycle %0d, %0d grants, %0d of them to lagging queues", cycle, order_grants[0], order_lag_grants[0]);
    stop_order_watch(0);
    deficit_in_packet();
    reset_slice(16);
    collisions = tm_macro_fault_pkg::collisions;

    // one queue refilled at every distance from its last grant
    for (int gap = 0; gap < 24; gap++) begin
      for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
        send_packet(0, 1, 1, 40, 0);
        send_packet(0, 1, 1, 41, gap);
        if (repeat_index == 2) send_packet(0, 1, 1, 42, gap / 2);
        wait_directed(200);
        wait_cycles(30);
      end
    end

    // refill queue 16 of port 2 likewise, in group 2
    for (int gap = 0; gap < 16; gap++) begin
      send_packet(2, 16, 1, 40, 0);
      send_packet(2, 16, 1, 41, gap);
      wait_directed(200);
      wait_cycles(30);
    end

    // two cells queued, a third arriving at every distance
    for (int gap = 0; gap < 16; gap++) begin
      send_packet(1, 2, 1, 10, 0);
      send_packet(1, 2, 1, 11, 0);
      send_packet(1, 2, 1, 12, gap);
      send_packet(3, 2, 2, 13, gap / 3);
      wait_directed(200);
      wait_cycles(30);
    end

    // packets of two queues interleaved on one port
    for (int round = 0; round < 20; round++) begin
      cell_t entry;
      int cells_a;
      int cells_b;
      cells_a = random_range(2, 6);
      cells_b = random_range(2, 6);
      for (int index = 0; index < 6; index++) begin
        for (int queue = 2; queue <= 3; queue++) begin
          int cells;
          cells = (queue == 2) ? cells_a : cells_b;
          if (index < cells) begin
            entry = '{default: 0};
            entry.port = 1;
            entry.queue = queue;
            entry.sop = (index == 0);
            entry.eop = (index == cells - 1);
            entry.bytes = 200;
            entry.cells = cells;
            entry.pointer = -1;
            entry.delay = random_range(0, 2);
            directed.push_back(entry);
          end
        end
      end
      wait_directed(400);
    end
    wait_cycles(100);

    // many queues with interleaved multi-cell packets
    traffic_enable = 1'b1;
    for (int port = 0; port < PORTS; port++) begin
      queue_first[port] = 0;
      queue_count[port] = QUEUES_PER_PORT;
      port_limit[port] = 300;
    end
    cells_low = 1;
    cells_high = 5;
    interleave = 16;
    deq_mode = 1;
    deq_percent = 90;
    wait_cycles(5000);
    $display("bench: %0d reads met a write of their word", tm_macro_fault_pkg::collisions - collisions);

    // some of the cells for queues past the last one
    for (int port = 0; port < PORTS; port++) queue_count[port] = QUEUE_STRIDE;
    wait_cycles(2000);
    finish_run();
  endtask

  // end a run that cannot go on
  task automatic abort_run();
    $display("bench: %s stopped at cycle %0d with %0d errors", test_name, cycle, reference.errors);
    $display("BENCH FAIL");
    $finish;
  endtask

  // One credit pulse on every port of the mask, then the one cell that
  // each pulse lets out of a port whose credit limit is 0
  task automatic pulse_credits(logic [PORTS-1:0] ports);
    int sent[PORTS];
    bit waiting;
    sent = port_cells;
    for (int port = 0; port < PORTS; port++) credit_pulse[port] = ports[port];
    waiting = 1'b1;
    for (int waited = 0; waited < 200 && waiting; waited++) begin
      wait_cycles(1);
      waiting = 1'b0;
      for (int port = 0; port < PORTS; port++) begin
        if (ports[port] && port_cells[port] == sent[port]) waiting = 1'b1;
      end
    end
    wait_cycles(12);
    for (int port = 0; port < PORTS; port++) begin
      if (ports[port] && port_cells[port] != sent[port] + 1) fail($sformatf("credit: port %0d sent %0d cells for one credit pulse", port, port_cells[port] - sent[port]));
    end
  endtask

  // Block a port so that only test pulses give it credit, and follow its
  // grant order
  task automatic hold_port(int port);
    start_order_watch(port);
    block_port(port);
    mac_hold[port] = 1'b1;
  endtask

  // the MAC's own credits for the cells already paid by pulses are dropped
  task automatic free_port(int port);
    stop_order_watch(port);
    mac_due[port].delete();
    mac_hold[port] = 1'b0;
    unblock_port(port);
  endtask

  // Two queues of weight shift 7 on every port take 32768 of tag per
  // 256-byte cell, half of a 16-bit range. From equal tags they must
  // alternate.
  task automatic fair_half_range_case();
    int first[PORTS];
    int second[PORTS];
    int first_start[PORTS];
    int second_start[PORTS];
    int first_cells;
    int second_cells;
    first = '{3, 6, 13, 36};
    second = '{33, 17, 28, 38};
    reset_slice(16);
    for (int port = 0; port < PORTS; port++) begin
      hold_port(port);
      write_register(scheduler(port), queue_address(3, first[port]), 7);
      write_register(scheduler(port), queue_address(3, second[port]), 7);
    end

    // queue 100 cells on each queue of a pair, alternately
    for (int number = 0; number < 100; number++) begin
      for (int port = 0; port < PORTS; port++) begin
        send_packet(port, first[port], 1, 255, 0);
        send_packet(port, second[port], 1, 255, 0);
      end
    end
    wait_directed(4000);
    wait_cycles(40);
    $display("bench: 200 cells queued on each port by cycle %0d", cycle);

    // sixty grants, one credit at a time
    for (int port = 0; port < PORTS; port++) begin
      first_start[port] = slot_cells[port * QUEUE_STRIDE + first[port]];
      second_start[port] = slot_cells[port * QUEUE_STRIDE + second[port]];
    end
    for (int round = 0; round < 60; round++) pulse_credits('1);
    for (int port = 0; port < PORTS; port++) begin
      first_cells = slot_cells[port * QUEUE_STRIDE + first[port]] - first_start[port];
      second_cells = slot_cells[port * QUEUE_STRIDE + second[port]] - second_start[port];
      $display("bench: port %0d queues %0d and %0d took %0d and %0d of 60 grants", port, first[port], second[port], first_cells, second_cells);
      if (first_cells < 29 || first_cells > 31 || second_cells < 29 || second_cells > 31) fail($sformatf("fair: port %0d queues %0d and %0d of equal weight took %0d and %0d of 60 grants, expected 30 each within 1", port, first[port], second[port], first_cells, second_cells));
    end
    for (int port = 0; port < PORTS; port++) free_port(port);
  endtask

  // Queue a empties at each of its grants and is refilled before the next
  // credit, while queue b stays backlogged. A refilled queue starts from
  // its own finish tag, so a gets no more than its weighted share.
  task automatic rejoin_case(int shift, int low, int high);
    int rejoining[PORTS];
    int backlogged[PORTS];
    int start[PORTS];
    int cells;
    bit refilled;
    rejoining = '{0, 4, 14, 37};
    backlogged = '{39, 21, 11, 5};
    reset_slice(16);
    for (int port = 0; port < PORTS; port++) begin
      hold_port(port);
      write_register(scheduler(port), queue_address(3, rejoining[port]), shift);
      write_register(scheduler(port), queue_address(3, backlogged[port]), 0);
    end
    for (int number = 0; number < 80; number++) begin
      for (int port = 0; port < PORTS; port++) send_packet(port, backlogged[port], 1, 255, 0);
    end
    for (int port = 0; port < PORTS; port++) begin
      send_packet(port, rejoining[port], 1, 255, 0);
      start[port] = slot_cells[port * QUEUE_STRIDE + rejoining[port]];
    end
    wait_directed(2000);
    wait_cycles(40);

    // Refill a once its last cell has left. The credit waits 16 cycles
    // after the enqueue, so that the cell is the queue's head by the grant.
    for (int round = 0; round < 60; round++) begin
      refilled = 1'b0;
      for (int port = 0; port < PORTS; port++) begin
        if (reference.queue_list[port * QUEUE_STRIDE + rejoining[port]].size() == 0) begin
          send_packet(port, rejoining[port], 1, 255, 0);
          refilled = 1'b1;
        end
      end
      if (refilled) begin
        wait_directed(200);
        wait_cycles(16);
      end
      pulse_credits('1);
    end
    for (int port = 0; port < PORTS; port++) begin
      cells = slot_cells[port * QUEUE_STRIDE + rejoining[port]] - start[port];
      $display("bench: weight shifts %0d and 0, port %0d queue %0d took %0d of 60 grants against queue %0d", shift, port, rejoining[port], cells, backlogged[port]);
      if (cells < low || cells > high) fail($sformatf("rejoin: queue %0d of port %0d with weight shift %0d took %0d of 60 grants against queue %0d, expected %0d to %0d", rejoining[port], port, shift, cells, backlogged[port], low, high));
    end
    for (int port = 0; port < PORTS; port++) free_port(port);
    drain(6000);
  endtask

  // Queue 9 of port 0 sends alone at weight shift 7, 32768 of tag per
  // cell, until the virtual time is 163840 and queue 20's tag of 1 lies
  // more than 2^17 behind it. Queue 20 then lags, its first grant starts
  // at the virtual time, and its next cell goes ahead of queue 9's.
  task automatic lag_past_half_range_case();
    int busy_start;
    int idle_start;
    int busy_cells;
    int idle_cells;
    reset_slice(16);
    hold_port(0);
    write_register(scheduler(0), queue_address(3, 9), 7);
    write_register(scheduler(0), queue_address(3, 20), 0);
    send_packet(0, 20, 1, 0, 0);
    wait_directed(200);
    wait_cycles(16);
    pulse_credits(4'b0001);

    // six grants of queue 9 take the virtual time to 5 * 32768
    for (int number = 0; number < 10; number++) send_packet(0, 9, 1, 255, 0);
    wait_directed(1000);
    wait_cycles(40);
    for (int round = 0; round < 6; round++) pulse_credits(4'b0001);

    // queue 20 comes back with two cells
    busy_start = slot_cells[9];
    idle_start = slot_cells[20];
    send_packet(0, 20, 1, 0, 0);
    send_packet(0, 20, 1, 0, 0);
    wait_directed(200);
    wait_cycles(16);
    for (int round = 0; round < 3; round++) pulse_credits(4'b0001);
    busy_cells = slot_cells[9] - busy_start;
    idle_cells = slot_cells[20] - idle_start;
    $display("bench: virtual time %0d, queue 20 took %0d and queue 9 %0d of 3 grants after a lag past 2^17", order_time[0], idle_cells, busy_cells);
    if (idle_cells != 2 || busy_cells != 1) fail($sformatf("lag: queue 20 of port 0 took %0d and queue 9 %0d of 3 grants after its tag fell 2^17 behind, expected 2 and 1", idle_cells, busy_cells));
    free_port(0);
    drain(4000);
  endtask

  // Queue 38 of port 0 (slot 6 of group 4) keeps tag 40 while queue 33
  // moves from 0 to 20 and 40. Only bit 5 of tag 40 puts queue 33's
  // second cell first, when the group's order is updated after a grant.
  task automatic order_bit_case();
    int order[$];
    string sent_list;
    reset_slice(16);
    hold_port(0);
    write_register(scheduler(0), queue_address(3, 33), 0);
    write_register(scheduler(0), queue_address(3, 38), 0);
    send_packet(0, 38, 1, 39, 0);
    wait_directed(200);
    wait_cycles(16);
    pulse_credits(4'b0001);

    // two cells of 20 bytes on queue 33 and one more on queue 38
    send_packet(0, 33, 1, 19, 0);
    send_packet(0, 33, 1, 19, 0);
    send_packet(0, 38, 1, 39, 0);
    wait_directed(200);
    wait_cycles(16);
    for (int round = 0; round < 3; round++) begin
      int sent;
      sent = port0_queues.size();
      pulse_credits(4'b0001);
      if (port0_queues.size() > sent) order.push_back(port0_queues[$]);
    end
    foreach (order[index]) sent_list = {sent_list, $sformatf(" %0d", order[index])};
    $display("bench: tags 20 and 40 in group 4 sent queues%s", sent_list);
    if (order.size() != 3 || order[0] != 33 || order[1] != 33 || order[2] != 38) fail($sformatf("tag order: port 0 sent queues%s, expected 33 33 38", sent_list));
    free_port(0);
  endtask

  // fairness and tag-order cases in one run
  task automatic test_fair_share();
    fair_half_range_case();
    lag_past_half_range_case();
    order_bit_case();
    rejoin_case(0, 29, 31);
    rejoin_case(7, 0, 1);
    rejoin_case(3, 6, 8);
    finish_run();
  endtask

  function cell_t wave_cell(int port, int queue, int index, int cells);
    cell_t entry;
    entry = '{default: 0};
    entry.port = port;
    entry.queue = queue;
    entry.sop = (index == 0);
    entry.eop = (index == cells - 1);
    entry.bytes = 255;
    entry.cells = cells;
    entry.precedence = index % 4;
    entry.opaque = queue % 4;
    entry.pointer = -1;
    return entry;
  endfunction

  // cells of a port's queues that admission has surely taken
  function int admitted_backlog(int port);
    int total;
    total = 0;
    for (int queue = 0; queue < QUEUES_PER_PORT; queue++) begin
      foreach (reference.queue_list[port * QUEUE_STRIDE + queue][entry]) begin
        if (reference.packets[reference.pointer_packet[reference.queue_list[port * QUEUE_STRIDE + queue][entry]]].status == ADMISSION_ADMIT) total++;
      end
    end
    return total;
  endfunction

  // Port 2 is locked to queue 21 by the first cell of a two-cell packet,
  // while two waves of 64-cell packets on its other 39 queues ask for 4,992
  // pointers. The packet buffer takes a pointer only for a cell that is
  // ready, and the locked packet's last cell comes last, so the slice
  // stalls for good if the waves take every pointer.
  //
  // The drain bound counts 5 cycles for each cell of the port, the
  // spacing of a port inside a packet, and 500 cycles for the pipeline
  // and the packet boundaries.
  localparam int STALL_CYCLES = 5000;
  localparam int CELL_SPACING = 5;
  localparam int DRAIN_MARGIN = 500;

  task automatic test_locked_drain();
    int port;
    int locked;
    int slot;
    int moved;
    int dequeues;
    int allocations;
    int enqueues;
    int quiet;
    int backlog;
    int bound;
    int dropped;
    longint last_enqueue;
    longint last_dequeue;
    longint started;
    bit waiting;
    logic [31:0] value;
    port = 2;
    locked = 21;
    slot = port * QUEUE_STRIDE + locked;
    alloc_on_demand = 1'b1;
    pool_limit = 2;
    reset_slice(16);
    credit_hold = 1'b1;

    // lock the port with the first cell of a two-cell packet
    directed.push_back(wave_cell(port, locked, 0, 2));
    wait_directed(200);
    for (int waited = 0; waited < 200 && slot_cells[slot] == 0; waited++) wait_cycles(1);
    if (slot_cells[slot] != 1) begin
      fail($sformatf("locked_drain: the first cell of queue %0d of port %0d did not leave", locked, port));
      abort_run();
    end
    $display("bench: port %0d locked to queue %0d at cycle %0d", port, locked, cycle);

    // two waves on the other queues, then the locked packet's last cell
    for (int wave = 0; wave < 2; wave++) begin
      for (int index = 0; index < 64; index++) begin
        for (int queue = 0; queue < QUEUES_PER_PORT; queue++) begin
          if (queue != locked) directed.push_back(wave_cell(port, queue, index, 64));
        end
      end
    end
    directed.push_back(wave_cell(port, locked, 1, 2));
    $display("bench: %0d cells to enqueue behind the lock", directed.size());

    // run until every cell has left, watching for a stall
    started = cycle;
    allocations = alloc_transfers;
    enqueues = enq_transfers;
    dequeues = deq_transfers;
    moved = alloc_transfers + enq_transfers + deq_transfers;
    quiet = 0;
    last_enqueue = -1;
    last_dequeue = cycle;
    bound = 0;
    forever begin
      wait_cycles(1);
      if (alloc_transfers + enq_transfers + deq_transfers != moved) quiet = 0;
      else quiet++;
      if (deq_transfers != dequeues) last_dequeue = cycle;
      dequeues = deq_transfers;
      moved = alloc_transfers + enq_transfers + deq_transfers;
      waiting = directed.size() > 0 || enq_valid || reference.pending_packets.size() > 0 || admitted_backlog(port) > 0;

      // bound the drain from the locked packet's last enqueue
      if (last_enqueue < 0 && directed.size() == 0 && !enq_valid) begin
        last_enqueue = cycle;
        backlog = reference.port_backlog(port);
        bound = CELL_SPACING * backlog + DRAIN_MARGIN;
        $display("bench: last cell enqueued at cycle %0d, %0d cycles after the waves began, %0d cells on port %0d, drain bound %0d cycles", cycle, cycle - started, backlog, port, bound);
      end

      if (waiting && quiet >= STALL_CYCLES) begin
        read_register(TARGET_BUFMGR, 16'h0000, value);
        fail($sformatf("locked_drain: stall, no allocation, enqueue or dequeue transfer for %0d cycles with %0d cells waiting for a pointer (FREE_COUNT %0d, alloc_valid %0b, %0d allocations and %0d enqueues since the waves began, queue %0d of port %0d sent %0d of its 2 cells)", quiet, directed.size() + enq_valid, value[12:0], alloc_valid, alloc_transfers - allocations, enq_transfers - enqueues, locked, port, slot_cells[slot]));
        abort_run();
      end
      if (!waiting && quiet >= 200) break;
      if (last_enqueue >= 0 && cycle - last_enqueue > bound) begin
        fail($sformatf("locked_drain: port %0d still holds %0d admitted cells %0d cycles after the last enqueue, bound %0d", port, admitted_backlog(port), cycle - last_enqueue, bound));
        abort_run();
      end
    end
    reference.settle_after_drain();
    wait_cycles(DROP_FREE_LAG + 4);

    // every cell out, every pointer back
    dropped = 0;
    for (int queue = 0; queue < QUEUES_PER_PORT; queue++) dropped += reference.dropped_certain[port * QUEUE_STRIDE + queue];
    $display("bench: port %0d drained at cycle %0d, %0d cycles after the last enqueue, %0d cells sent, %0d cells dropped", port, last_dequeue, last_dequeue - last_enqueue, port_cells[port], dropped);
    if (slot_cells[slot] != 2) fail($sformatf("locked_drain: queue %0d of port %0d sent %0d of the 2 cells of its packet", locked, port, slot_cells[slot]));
    if (reference.port_backlog(port) != 0) fail($sformatf("locked_drain: %0d cells left on port %0d", reference.port_backlog(port), port));
    if (pool.size() != 0) fail($sformatf("locked_drain: the packet buffer holds %0d pointers with no cell to send", pool.size()));
    expect_register(TARGET_BUFMGR, 16'h0000, CELLS);
    for (int queue = 0; queue < QUEUES_PER_PORT; queue++) begin
      check_register(scheduler(port), queue_address(0, queue));
      check_register(scheduler(port), queue_address(1, queue));
    end

    // Held credits saturate every counter at 511, which the model does
    // not follow, so read the counters and give the model their value.
    credit_hold = 1'b0;
    wait_cycles(16);
    for (int index = 0; index < PORTS; index++) begin
      read_register(TARGET_TOP, 16'(16'h0014 + index), value);
      if (value != 511) fail($sformatf("locked_drain: CREDIT_COUNT of port %0d is %0d after credits were held, expected 511", index, $signed(value[CREDIT_WIDTH-1:0])));
      reference.credit_settled(index, int'($signed(value[CREDIT_WIDTH-1:0])));
    end
    alloc_on_demand = 1'b0;
    pool_limit = 4;
    finish_run();
  endtask

  // ---------------------------------------------------------------------
  // Run selection

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    wait (reference != null);
    if ($test$plusargs("verbose")) reference.verbose = 1'b1;
    @(negedge clk);
    $display("bench: test %s", test_name);
    case (test_name)
      "workload": test_workload();
      "single_queue": test_single_queue();
      "bist": test_bist();
      "admission": test_admission();
      "shaping": test_shaping();
      "backpressure": test_backpressure();
      "config": test_config();
      "secded": test_secded();
      "resets": test_resets();
      "hazards": test_hazards();
      "fair_share": test_fair_share();
      "locked_drain": test_locked_drain();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  end

endmodule
