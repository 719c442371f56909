// Four-state reset testbench
`timescale 1ps/1ps

module tm_xsim_tb;

  localparam HALF_PERIOD = 533;
  localparam SWEEP_CYCLES = 128;
  localparam RISE_LIMIT = 160;
  localparam RESPONSE_LIMIT = 48;
  localparam WATCHDOG_CYCLES = 4000;
  localparam CELLS_SENT = 8;

  // ports of the slice
  logic        clk;
  logic        scan_clk;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  logic        alloc_valid;
  logic        alloc_ready;
  logic [11:0] alloc_pointer;
  logic        enq_valid;
  logic        enq_ready;
  logic [39:0] enq_data;
  logic        deq_valid;
  logic        deq_ready;
  logic [35:0] deq_data;
  logic        cfg_in_valid;
  logic        cfg_in_ready;
  logic [63:0] cfg_in_data;
  logic        cfg_out_valid;
  logic        cfg_out_ready;
  logic [63:0] cfg_out_data;
  logic [3:0]  credit_return;
  logic        test_bist_done;
  logic        test_bist_fail;
  logic [15:0] scan_in_qsched0;
  logic [15:0] scan_in_qsched1;
  logic [15:0] scan_in_qsched2;
  logic [15:0] scan_in_qsched3;
  logic [11:0] scan_in_bufmgr;
  logic [7:0]  scan_in_top;
  logic [15:0] scan_out_qsched0;
  logic [15:0] scan_out_qsched1;
  logic [15:0] scan_out_qsched2;
  logic [15:0] scan_out_qsched3;
  logic [11:0] scan_out_bufmgr;
  logic [7:0]  scan_out_top;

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

  // run state
  integer cycle;
  integer reset_cycles;
  integer failures;
  integer low_edges;
  integer high_edges;
  string  x_input;

  // check counters
  integer reset_low_checks;
  integer known_checks;
  integer sweep_checks;
  integer data_checks;
  integer alloc_up;
  integer enq_up;
  integer cfg_up;

  // flop tally
  integer flop_bits;
  integer unknown_total;
  integer unknown_read_data;
  integer unknown_observe;
  integer unknown_other;
  integer listed_other;

  // clocks
  initial begin
    clk = 1'b0;
    forever #HALF_PERIOD clk = ~clk;
  end

  initial begin
    scan_clk = 1'b0;
    forever #5000 scan_clk = ~scan_clk;
  end

  task automatic fail(input string message);
    failures = failures + 1;
    if (failures <= 20) $display("xsim_tb: FAIL cycle %0d: %s", cycle, message);
  endtask

  // the control outputs that must never be X or Z
  function automatic logic [6:0] control_outputs();
    return {alloc_valid, enq_ready, deq_valid, cfg_in_ready, cfg_out_valid, test_bist_done, test_bist_fail};
  endfunction

  function automatic logic [4:0] stream_outputs();
    return {alloc_valid, enq_ready, deq_valid, cfg_in_ready, cfg_out_valid};
  endfunction

  function automatic string control_text();
    return $sformatf("alloc_valid=%b enq_ready=%b deq_valid=%b cfg_in_ready=%b cfg_out_valid=%b test_bist_done=%b test_bist_fail=%b",
                     alloc_valid, enq_ready, deq_valid, cfg_in_ready, cfg_out_valid, test_bist_done, test_bist_fail);
  endfunction

  // Check every falling edge, where the outputs hold what the next rising
  // edge samples. Edges are counted by the level of rst_n they sampled.
  // Unknown bits are counted with $countbits, because $isunknown in
  // Icarus 13 reports some wide concatenations of known bits as unknown.
  always @(negedge clk) begin
    if (low_edges > 0 && high_edges == 0) begin
      reset_low_checks = reset_low_checks + 1;
      if (stream_outputs() !== 5'b0) fail({"stream output not low in reset: ", control_text()});
    end

    if (high_edges > 0) begin
      known_checks = known_checks + 1;
      if ($countbits(control_outputs(), 1'bx, 1'bz) != 0) fail({"control output unknown: ", control_text()});
      if ($countbits({scan_out_qsched0, scan_out_qsched1, scan_out_qsched2, scan_out_qsched3, scan_out_bufmgr, scan_out_top}, 1'bx, 1'bz) != 0)
        fail($sformatf("scan output unknown: %h %h %h %h %h %h", scan_out_qsched0, scan_out_qsched1, scan_out_qsched2, scan_out_qsched3, scan_out_bufmgr, scan_out_top));

      if (high_edges <= SWEEP_CYCLES) begin
        sweep_checks = sweep_checks + 1;
        if (stream_outputs() !== 5'b0) fail({"stream output high in the sweep: ", control_text()});
      end
      if (alloc_up < 0 && alloc_valid === 1'b1) alloc_up = high_edges;
      if (enq_up < 0 && enq_ready === 1'b1) enq_up = high_edges;
      if (cfg_up < 0 && cfg_in_ready === 1'b1) cfg_up = high_edges;

      if (alloc_valid === 1'b1) begin
        data_checks = data_checks + 1;
        if ($countbits(alloc_pointer, 1'bx, 1'bz) != 0) fail($sformatf("alloc_pointer unknown: %b", alloc_pointer));
      end
      if (deq_valid === 1'b1) begin
        data_checks = data_checks + 1;
        if ($countbits(deq_data, 1'bx, 1'bz) != 0) fail($sformatf("deq_data unknown: %b", deq_data));
      end
      if (cfg_out_valid === 1'b1) begin
        data_checks = data_checks + 1;
        if ($countbits(cfg_out_data, 1'bx, 1'bz) != 0) fail($sformatf("cfg_out_data unknown: %b", cfg_out_data));
      end
      if (test_bist_done !== 1'b0 || test_bist_fail !== 1'b0) fail({"BIST status set without a start: ", control_text()});
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n === 1'b0) low_edges <= low_edges + 1;
    else high_edges <= high_edges + 1;
    if (cycle >= WATCHDOG_CYCLES) begin
      fail("watchdog");
      finish_run();
    end
  end

  task automatic next_cycle();
    @(negedge clk);
  endtask

  // drive the named input X once the slice is out of reset
  task automatic apply_x_input();
    if (x_input.len() == 0) return;
    if (x_input == "cfg_in_valid") cfg_in_valid = 1'bx;
    else if (x_input == "enq_valid") enq_valid = 1'bx;
    else if (x_input == "deq_ready") deq_ready = 1'bx;
    else if (x_input == "alloc_ready") alloc_ready = 1'bx;
    else if (x_input == "credit_return") credit_return = 4'bxxxx;
    else begin
      fail({"unknown +x_input: ", x_input});
      finish_run();
    end
    $display("xsim_tb: driving %s X from cycle %0d", x_input, cycle);
  endtask

  // send one configuration request and wait for its response
  task automatic configure(input logic [1:0] opcode, input logic [3:0] target, input logic [15:0] address,
                           input logic [31:0] data, output logic [63:0] response);
    integer waited;
    waited = 0;
    while (cfg_in_ready !== 1'b1) begin
      next_cycle();
      waited = waited + 1;
      if (waited > RISE_LIMIT) begin
        fail("cfg_in_ready stays low");
        finish_run();
      end
    end
    if (x_input != "cfg_in_valid") cfg_in_valid = 1'b1;
    cfg_in_data = {opcode, target, 10'h2a5, address, data};
    next_cycle();
    if (x_input != "cfg_in_valid") cfg_in_valid = 1'b0;
    cfg_in_data = '0;
    waited = 0;
    while (cfg_out_valid !== 1'b1) begin
      next_cycle();
      waited = waited + 1;
      if (waited > RESPONSE_LIMIT) begin
        fail($sformatf("no response to target %0d address 0x%h", target, address));
        finish_run();
      end
    end
    response = cfg_out_data;
    next_cycle();
  endtask

  task automatic expect_register(input logic [3:0] target, input logic [15:0] address, input logic [31:0] expected);
    logic [63:0] response;
    configure(2'd0, target, address, 32'h0, response);
    if (response[31:0] !== expected || response[63:62] !== 2'b00)
      fail($sformatf("target %0d address 0x%h read 0x%h, error %b, expected 0x%h", target, address, response[31:0], response[62], expected));
    else
      $display("xsim_tb: target %0d address 0x%h reads 0x%h", target, address, response[31:0]);
  endtask

  // take pointers, enqueue one-cell packets and wait for their dequeues
  task automatic cell_traffic();
    logic [11:0] pointers [CELLS_SENT];
    integer taken;
    integer sent;
    integer seen;
    integer waited;
    integer port;
    integer queue;

    taken = 0;
    waited = 0;
    if (x_input != "alloc_ready") alloc_ready = 1'b1;
    while (taken < CELLS_SENT) begin
      if (alloc_valid === 1'b1 && alloc_ready === 1'b1) begin
        pointers[taken] = alloc_pointer;
        taken = taken + 1;
      end
      if (taken == CELLS_SENT && x_input != "alloc_ready") alloc_ready = 1'b0;
      next_cycle();
      waited = waited + 1;
      if (waited > RISE_LIMIT) begin
        fail("too few pointers offered");
        finish_run();
      end
    end

    sent = 0;
    seen = 0;
    waited = 0;
    while (seen < CELLS_SENT) begin
      if (sent < CELLS_SENT) begin
        port = sent % 4;
        queue = (sent * 7) % 40;
        if (x_input != "enq_valid") enq_valid = 1'b1;
        enq_data = {6'd0, 2'd1, 2'd2, 8'(63 + sent), 1'b1, 1'b1, 2'(port), 6'(queue), pointers[sent]};
        if (enq_ready === 1'b1) sent = sent + 1;
      end else begin
        if (x_input != "enq_valid") enq_valid = 1'b0;
        enq_data = '0;
      end
      if (deq_valid === 1'b1 && deq_ready === 1'b1) begin
        if (deq_data[35:34] !== 2'b00 || deq_data[21:20] !== 2'b11)
          fail($sformatf("dequeued cell 0x%h has wrong flags", deq_data));
        seen = seen + 1;
      end
      next_cycle();
      waited = waited + 1;
      if (waited > 400) begin
        fail($sformatf("%0d of %0d cells dequeued", seen, CELLS_SENT));
        finish_run();
      end
    end
    if (x_input != "enq_valid") enq_valid = 1'b0;
    enq_data = '0;
    $display("xsim_tb: %0d cells allocated, enqueued and dequeued", seen);
  endtask

  // count flop bits that are X or Z, by kind
  task automatic tally(input string name, input integer unknown, input integer width);
    flop_bits = flop_bits + width;
    unknown_total = unknown_total + unknown;
    if (unknown == 0) return;
    if (name.len() > 10 && name.substr(name.len() - 10, name.len() - 1) == ".read_data")
      unknown_read_data = unknown_read_data + unknown;
    else if (name.len() > 8 && name.substr(name.len() - 8, name.len() - 1) == ".observe")
      unknown_observe = unknown_observe + unknown;
    else begin
      unknown_other = unknown_other + unknown;
      listed_other = listed_other + 1;
      if (listed_other <= 20) $display("xsim_tb:   unknown flop %s (%0d of %0d bits)", name, unknown, width);
    end
  endtask

  task automatic count_flops(input string moment);
    flop_bits = 0;
    unknown_total = 0;
    unknown_read_data = 0;
    unknown_observe = 0;
    unknown_other = 0;
    listed_other = 0;
    `include "tm_xsim_flops.svh"
    $display("FLOPS %s: %0d bits, %0d X (read data %0d, observation %0d, other %0d)",
             moment, flop_bits, unknown_total, unknown_read_data, unknown_observe, unknown_other);
  endtask

  task automatic finish_run();
    $display("xsim_tb: checks: %0d reset-low, %0d control-known, %0d sweep-low, %0d data-known",
             reset_low_checks, known_checks, sweep_checks, data_checks);
    $display("xsim_tb: first high after rst_n rose: alloc_valid at edge %0d, enq_ready at %0d, cfg_in_ready at %0d", alloc_up, enq_up, cfg_up);
    if (failures == 0 && known_checks == 0) fail("no cycle was checked");
    if (failures == 0) $display("XSIM PASS");
    else $display("XSIM FAIL %0d errors", failures);
    $finish;
  endtask

  initial begin
    cycle = 0;
    failures = 0;
    low_edges = 0;
    high_edges = 0;
    reset_low_checks = 0;
    known_checks = 0;
    sweep_checks = 0;
    data_checks = 0;
    alloc_up = -1;
    enq_up = -1;
    cfg_up = -1;
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 8;
    if (!$value$plusargs("x_input=%s", x_input)) x_input = "";

    // drive every input known, reset low
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    alloc_ready = 1'b0;
    enq_valid = 1'b0;
    enq_data = '0;
    deq_ready = 1'b1;
    cfg_in_valid = 1'b0;
    cfg_in_data = '0;
    cfg_out_ready = 1'b1;
    credit_return = '0;
    scan_in_qsched0 = '0;
    scan_in_qsched1 = '0;
    scan_in_qsched2 = '0;
    scan_in_qsched3 = '0;
    scan_in_bufmgr = '0;
    scan_in_top = '0;

    // show that the outputs start unknown
    #1;
    $display("xsim_tb: %0d of 7 control outputs X before the first edge", $countbits(control_outputs(), 1'bx, 1'bz));

    // hold reset for the given number of rising edges
    $display("xsim_tb: rst_n low for %0d rising edges", reset_cycles);
    repeat (reset_cycles) @(posedge clk);
    @(negedge clk);

    // check the outputs that the last reset edge left
    if ($countbits(control_outputs(), 1'bx, 1'bz) != 0 || stream_outputs() !== 5'b0)
      fail({"control outputs at the end of reset: ", control_text()});
    count_flops("at release");

    // release, then drive the bad input if one is asked for
    rst_n = 1'b1;
    $display("xsim_tb: rst_n high at cycle %0d", cycle);
    apply_x_input();

    // wait for the sweep to end
    while ((alloc_up < 0 || enq_up < 0 || cfg_up < 0) && high_edges <= RISE_LIMIT) next_cycle();
    if (alloc_up < 0 || enq_up < 0 || cfg_up < 0) fail($sformatf("streams not open %0d cycles after rst_n rose", RISE_LIMIT));

    // read registers whose reset values come from the sweep
    expect_register(4'd0, 16'h0000, 32'h544D0001);
    expect_register(4'd1, 16'h0000, 32'd4096);
    expect_register(4'd4, 16'h0805, 32'd16320);
    expect_register(4'd7, 16'h0427, 32'hFFF);

    // short traffic, then idle
    cell_traffic();
    expect_register(4'd0, 16'h0021, CELLS_SENT);
    repeat (64) next_cycle();

    count_flops("at end");
    $display("xsim_tb: %0d cycles after rst_n rose", high_edges);
    finish_run();
  end

endmodule
