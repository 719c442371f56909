// Memory BIST on the routed netlists
`timescale 1ns/100fs

module tm_bist_tb;

  localparam real HIGH = 0.5333;
  localparam real LOW = 0.5334;
  localparam real PERIOD = HIGH + LOW;
  localparam real DRIVE = 0.4 * PERIOD;
  localparam integer MACROS = 32;
  localparam integer RUN_LIMIT = 20000;
  localparam integer DONE_LIMIT = 2000;
  localparam integer RESPONSE_LIMIT = 48;
  localparam integer RESET_CYCLES = 16;
  localparam integer SWEEP_CYCLES = 128;
  localparam integer RISE_LIMIT = 160;
  localparam integer EXPECTS = 8;
  localparam [31:0] IDENTITY = 32'h544D0001;

  localparam [1:0] READ = 2'd0;
  localparam [1:0] WRITE = 2'd1;
  localparam [3:0] TOP = 4'd0;
  localparam [3:0] BUFMGR = 4'd1;
  localparam [3:0] SEQUENCER = 4'd2;
  localparam [3:0] QSCHED0 = 4'd4;

  // ports
  reg          clk = 1'b0;
  reg          rst_n = 1'b0;
  reg          alloc_ready = 1'b0;
  wire         alloc_valid;
  wire [11:0]  alloc_pointer;
  reg          enq_valid = 1'b0;
  wire         enq_ready;
  reg  [39:0]  enq_data = 40'd0;
  wire         deq_valid;
  reg          deq_ready = 1'b1;
  wire [35:0]  deq_data;
  reg          cfg_in_valid = 1'b0;
  wire         cfg_in_ready;
  reg  [63:0]  cfg_in_data = 64'd0;
  wire         cfg_out_valid;
  reg          cfg_out_ready = 1'b1;
  wire [63:0]  cfg_out_data;
  wire         test_bist_done;
  wire         test_bist_fail;
  wire [15:0]  scan_out_qsched0;
  wire [15:0]  scan_out_qsched1;
  wire [15:0]  scan_out_qsched2;
  wire [15:0]  scan_out_qsched3;
  wire [11:0]  scan_out_bufmgr;
  wire [7:0]   scan_out_top;

  tm_slice dut (
    .clk(clk),
    .scan_clk(1'b0),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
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
    .credit_return(4'd0),
    .test_bist_done(test_bist_done),
    .test_bist_fail(test_bist_fail),
    .scan_in_qsched0(16'd0),
    .scan_in_qsched1(16'd0),
    .scan_in_qsched2(16'd0),
    .scan_in_qsched3(16'd0),
    .scan_in_bufmgr(12'd0),
    .scan_in_top(8'd0),
    .scan_out_qsched0(scan_out_qsched0),
    .scan_out_qsched1(scan_out_qsched1),
    .scan_out_qsched2(scan_out_qsched2),
    .scan_out_qsched3(scan_out_qsched3),
    .scan_out_bufmgr(scan_out_bufmgr),
    .scan_out_top(scan_out_top)
  );

  // 937.5 MHz, 1.0667 ns
  always begin
    #(LOW) clk = 1'b1;
    #(HIGH) clk = 1'b0;
  end

  // Drive and sample the ports on the chip's clock, which reaches the
  // outside registers at the mean arrival of the top's own registers.
  // Driven from the clock pin's edge instead, an input with a short path
  // was taken by the edge at which it was driven.
  real port_latency = 0.0;
  reg  port_clk = 1'b0;
  initial begin
    if ($value$plusargs("port_latency_ns=%f", port_latency))
      $display("bist_sim: ports driven and sampled %0.4f ns after the clock pin", port_latency);
  end
  always @(clk) begin
    if (port_latency > 0.0)
      port_clk <= #(port_latency) clk;
    else
      port_clk = clk;
  end

  // delays from the layout, when the script gives them
  string sdf_file;
  initial begin
    if ($value$plusargs("sdf=%s", sdf_file)) begin
      $display("bist_sim: annotating %s", sdf_file);
      $sdf_annotate(sdf_file, dut);
    end else begin
      $display("bist_sim: no delays annotated, zero-delay cells with 50 ps on flop outputs");
    end
  end

  // Time from the clock pin to an output, which shows whether the delays
  // took effect
  real last_edge = 0.0;
  always @(posedge clk) last_edge = $realtime;
  always @(posedge test_bist_done) begin
    if (rst_n === 1'b1)
      $display("bist_sim: test_bist_done rose %0.3f ns after the clock edge at the pin", $realtime - last_edge);
  end

  // ---------------------------------------------------------------------
  // State

  integer cycle = 0;
  integer errors = 0;
  integer reset_edges = 0;
  integer release_cycle = -1;
  reg     operating = 1'b0;
  reg     started = 1'b0;
  integer start_cycle = 0;
  reg     done_seen = 1'b0;
  reg     fail_at_done = 1'b0;
  integer done_cycle = 0;
  integer alloc_transfers = 0;
  integer enq_transfers = 0;
  integer deq_transfers = 0;
  integer late_transfers = 0;
  integer pool [0:63];
  integer pool_count = 0;
  integer tag = 0;
  string  run_name;

  // expected result of each macro
  reg        expect_fail [0:MACROS-1];
  integer    expect_address [0:MACROS-1];
  integer    fault_macro [0:EXPECTS-1];
  integer    fault_address [0:EXPECTS-1];
  integer    fault_bit [0:EXPECTS-1];
  integer    fault_value [0:EXPECTS-1];
  integer    faults = 0;

  task fail(input string message);
    begin
      errors = errors + 1;
      $display("bist_sim: ERROR cycle %0d: %s", cycle, message);
      if (errors >= 20) finish_run();
    end
  endtask

  task finish_run;
    begin
      $display("bist_sim: %s run ended at cycle %0d with %0d errors", run_name, cycle, errors);
      if (errors == 0) $display("BIST PASS");
      else $display("BIST FAIL");
      $finish;
    end
  endtask

  // ---------------------------------------------------------------------
  // Expected results from March C- over the expected stuck bits

  function [63:0] stuck(input integer macro, input integer address, input [63:0] data);
    integer entry;
    begin
      stuck = data;
      for (entry = 0; entry < faults; entry = entry + 1) begin
        if (fault_macro[entry] == macro && fault_address[entry] == address) begin
          stuck[fault_bit[entry]] = fault_value[entry][0];
        end
      end
    end
  endfunction

  // Walk the six elements over 128 addresses, skipping the words that a
  // 64-word macro lacks, and keep the first read that differs.
  task march(input integer macro);
    reg [63:0] words [0:127];
    integer    size;
    integer    element;
    integer    step;
    integer    address;
    integer    operation;
    reg        background;
    begin
      size = macro < 24 ? 128 : 64;
      expect_fail[macro] = 1'b0;
      expect_address[macro] = 0;
      for (element = 0; element < 6; element = element + 1) begin
        for (step = 0; step < 128; step = step + 1) begin
          address = (element == 3 || element == 4) ? 127 - step : step;
          if (address < size) begin
            for (operation = 0; operation < 2; operation = operation + 1) begin
              background = (element == 2 || element == 4);
              if (element == 0 && operation == 0) begin
                words[address] = stuck(macro, address, 64'd0);
              end else if (element != 0 && operation == 0) begin
                if (words[address] !== {64{background}} && !expect_fail[macro]) begin
                  expect_fail[macro] = 1'b1;
                  expect_address[macro] = address;
                end
              end else if (element != 0 && element != 5) begin
                words[address] = stuck(macro, address, {64{~background}});
              end
            end
          end
        end
      end
    end
  endtask

  function [31:0] sequencer_result(input integer macro);
    sequencer_result = expect_fail[macro] ? (32'h3 | (expect_address[macro] << 8)) : 32'h1;
  endfunction

  // read +expectN=MACRO:ADDRESS:BIT:VALUE and walk March C- for each macro
  task load_expectations;
    string  spec;
    integer slot;
    integer macro;
    integer address;
    integer bit_index;
    integer value;
    begin
      for (slot = 0; slot < EXPECTS; slot = slot + 1) begin
        spec = "";
        case (slot)
          0: void'($value$plusargs("expect0=%s", spec));
          1: void'($value$plusargs("expect1=%s", spec));
          2: void'($value$plusargs("expect2=%s", spec));
          3: void'($value$plusargs("expect3=%s", spec));
          4: void'($value$plusargs("expect4=%s", spec));
          5: void'($value$plusargs("expect5=%s", spec));
          6: void'($value$plusargs("expect6=%s", spec));
          7: void'($value$plusargs("expect7=%s", spec));
        endcase
        if (spec.len() > 0) begin
          if ($sscanf(spec, "%d:%d:%d:%d", macro, address, bit_index, value) != 4 || macro < 0 || macro >= MACROS
              || address < 0 || address >= (macro < 24 ? 128 : 64) || bit_index < 0 || bit_index > 63) begin
            fail($sformatf("cannot read expect%0d=%s", slot, spec));
          end else begin
            fault_macro[faults] = macro;
            fault_address[faults] = address;
            fault_bit[faults] = bit_index;
            fault_value[faults] = value;
            faults = faults + 1;
            $display("bist_sim: expecting macro %0d word %0d bit %0d stuck at %0d", macro, address, bit_index, value);
          end
        end
      end
      for (macro = 0; macro < MACROS; macro = macro + 1) begin
        march(macro);
        if (expect_fail[macro]) begin
          $display("bist_sim: March C- order gives macro %0d a first failing address of %0d", macro, expect_address[macro]);
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------
  // Checks at every edge, on the values that the edge samples

  always @(posedge port_clk) begin
    cycle <= cycle + 1;
    if (cycle % 500 == 0 && cycle > 0) $display("bist_sim: cycle %0d", cycle);
    if (cycle >= RUN_LIMIT) begin
      fail($sformatf("run not finished within %0d cycles", RUN_LIMIT));
      finish_run();
    end

    // status pins stay low until a start, and hold once done
    if (operating) begin
      if (test_bist_done === 1'bx || test_bist_fail === 1'bx || test_bist_done === 1'bz || test_bist_fail === 1'bz)
        fail($sformatf("test_bist_done %b, test_bist_fail %b", test_bist_done, test_bist_fail));
      if (!started && (test_bist_done !== 1'b0 || test_bist_fail !== 1'b0))
        fail("test_bist_done or test_bist_fail high with no BIST since reset");
      if (started && test_bist_done !== 1'b1 && test_bist_fail !== 1'b0)
        fail("test_bist_fail high before test_bist_done");
      if (started && !done_seen && test_bist_done === 1'b1) begin
        done_seen <= 1'b1;
        fail_at_done <= test_bist_fail;
        done_cycle <= cycle;
        $display("bist_sim: test_bist_done high %0d cycles after the start, test_bist_fail %b", cycle - start_cycle, test_bist_fail);
      end
      if (done_seen && (test_bist_done !== 1'b1 || test_bist_fail !== fail_at_done))
        fail("BIST status pins changed before reset");
    end

    // streams closed from the second cycle after the start
    if (started && cycle >= start_cycle + 2 && (alloc_valid !== 1'b0 || enq_ready !== 1'b0 || deq_valid !== 1'b0))
      fail($sformatf("stream open %0d cycles after the BIST start (alloc_valid %b enq_ready %b deq_valid %b)",
                     cycle - start_cycle, alloc_valid, enq_ready, deq_valid));

    // count the traffic
    if (operating && alloc_valid === 1'b1 && alloc_ready) begin
      alloc_transfers <= alloc_transfers + 1;
      if (started && cycle >= start_cycle + 2) late_transfers <= late_transfers + 1;
    end
    if (operating && enq_valid && enq_ready === 1'b1) begin
      enq_transfers <= enq_transfers + 1;
      if (started && cycle >= start_cycle + 2) late_transfers <= late_transfers + 1;
    end
    if (operating && deq_valid === 1'b1 && deq_ready) begin
      deq_transfers <= deq_transfers + 1;
      if (started && cycle >= start_cycle + 2) late_transfers <= late_transfers + 1;
    end
  end

  // ---------------------------------------------------------------------
  // Stimulus

  // wait for the next edge and return at the input drive point after it
  task next_edge;
    begin
      @(posedge port_clk);
      #(DRIVE);
    end
  endtask

  // Reset, then wait for the sweep: no stream may open before 128 edges,
  // and configuration must open within 160.
  task reset_slice;
    integer waited;
    begin
      operating = 1'b0;
      rst_n = 1'b0;
      repeat (RESET_CYCLES) next_edge();
      rst_n = 1'b1;
      release_cycle = cycle;
      started = 1'b0;
      done_seen = 1'b0;
      waited = 0;
      while (cfg_in_ready !== 1'b1 && waited < RISE_LIMIT + 8) begin
        @(posedge port_clk);
        waited = waited + 1;
        if (waited <= SWEEP_CYCLES && (cfg_in_ready !== 1'b0 || alloc_valid !== 1'b0 || enq_ready !== 1'b0
                                       || deq_valid !== 1'b0 || cfg_out_valid !== 1'b0))
          fail($sformatf("a stream is not low %0d edges after the reset", waited));
        #(DRIVE);
      end
      if (cfg_in_ready !== 1'b1) fail($sformatf("cfg_in_ready not high %0d edges after the reset", waited));
      else if (waited > RISE_LIMIT) fail($sformatf("cfg_in_ready high only %0d edges after the reset", waited));
      $display("bist_sim: reset of %0d cycles released at cycle %0d, configuration open %0d edges later",
               RESET_CYCLES, release_cycle, waited);
      operating = 1'b1;
    end
  endtask

  // one configuration request and its response
  task access(input [1:0] opcode, input [3:0] target, input [15:0] address, input [31:0] data,
              output [31:0] answer, output error);
    reg [63:0] response;
    integer    request_cycle;
    reg [9:0]  request_tag;
    begin
      tag = (tag + 37) % 1024;
      request_tag = tag;
      cfg_in_data = {opcode, target, request_tag, address, data};
      cfg_in_valid = 1'b1;
      @(posedge port_clk);
      while (cfg_in_ready !== 1'b1) @(posedge port_clk);
      request_cycle = cycle;
      if (opcode == WRITE && target == SEQUENCER && address == 16'h0000 && data[0] && !started) begin
        started = 1'b1;
        start_cycle = cycle;
        $display("bist_sim: BIST started at cycle %0d (%0d cycles after the reset), %0d allocations, %0d enqueues, %0d dequeues so far",
                 cycle, cycle - release_cycle, alloc_transfers, enq_transfers, deq_transfers);
      end
      #(DRIVE);
      cfg_in_valid = 1'b0;
      cfg_in_data = {$urandom, $urandom};
      @(posedge port_clk);
      while (cfg_out_valid !== 1'b1 && cycle - request_cycle <= RESPONSE_LIMIT + 8) @(posedge port_clk);
      response = cfg_out_data;
      if (cfg_out_valid !== 1'b1) begin
        fail($sformatf("no response to target %0d address 0x%04x", target, address));
        response = 64'd0;
      end else if (cycle - request_cycle > RESPONSE_LIMIT) begin
        fail($sformatf("response to target %0d address 0x%04x after %0d cycles", target, address, cycle - request_cycle));
      end
      if (response[47:32] !== address || response[57:48] !== request_tag || response[61:58] !== target
          || response[63] !== (opcode == WRITE))
        fail($sformatf("response 0x%016x does not match request target %0d address 0x%04x tag %0d",
                       response, target, address, request_tag));
      answer = response[31:0];
      error = response[62];
      #(DRIVE);
    end
  endtask

  task expect_register(input [3:0] target, input [15:0] address, input [31:0] expected, input string name);
    reg [31:0] answer;
    reg        error;
    begin
      access(READ, target, address, 32'd0, answer, error);
      if (error !== 1'b0 || answer !== expected)
        fail($sformatf("%s (target %0d address 0x%04x) read 0x%08x error %b, expected 0x%08x",
                       name, target, address, answer, error, expected));
    end
  endtask

  task read_register(input [3:0] target, input [15:0] address, output [31:0] answer);
    reg error;
    begin
      access(READ, target, address, 32'd0, answer, error);
      if (error !== 1'b0) fail($sformatf("read of target %0d address 0x%04x answered with an error", target, address));
    end
  endtask

  task write_register(input [3:0] target, input [15:0] address, input [31:0] data);
    reg [31:0] answer;
    reg        error;
    begin
      access(WRITE, target, address, data, answer, error);
      if (error !== 1'b0 || answer !== 32'd0)
        fail($sformatf("write of target %0d address 0x%04x answered 0x%08x error %b", target, address, answer, error));
    end
  endtask

  // Take pointers and enqueue each as a one-cell packet, so that the
  // start meets traffic on all three streams.
  task traffic(input integer cycles, input integer cells);
    integer count;
    integer sent;
    integer pointer;
    reg     taken;
    begin
      sent = 0;
      for (count = 0; count < cycles; count = count + 1) begin
        alloc_ready = pool_count < 60;
        @(posedge port_clk);
        if (alloc_valid === 1'b1 && alloc_ready) begin
          pool[pool_count] = alloc_pointer;
          pool_count = pool_count + 1;
        end
        taken = enq_valid && enq_ready === 1'b1;
        #(DRIVE);
        if (taken) begin
          enq_valid = 1'b0;
          sent = sent + 1;
        end
        if (!enq_valid && sent < cells && pool_count > 0) begin
          pool_count = pool_count - 1;
          pointer = pool[pool_count];
          enq_data = {6'd0, 2'd0, 2'd0, 8'd63, 1'b1, 1'b1, 2'(sent % 4), 6'(sent % 8), 12'(pointer)};
          enq_valid = 1'b1;
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------
  // Run

  integer    macro;
  integer    port;
  integer    cycles_register;
  integer    status_register;
  integer    fail_count;
  integer    bist_cycles;
  integer    failures_read = 0;
  integer    allocations_before;
  reg [31:0] answer;

  initial begin
    if (!$value$plusargs("run=%s", run_name)) run_name = "bist";
    $display("bist_sim: %s run, clock period %0.4f ns", run_name, PERIOD);
    load_expectations();
    fail_count = 0;
    for (macro = 0; macro < MACROS; macro = macro + 1) fail_count = fail_count + expect_fail[macro];

    reset_slice();
    expect_register(TOP, 16'h0000, IDENTITY, "IDENTITY");
    expect_register(SEQUENCER, 16'h0001, 32'h0, "BIST_STATUS before the start");

    // start in the middle of traffic
    traffic(40, 24);
    $display("bist_sim: traffic before the start: %0d allocations, %0d enqueues, %0d dequeues",
             alloc_transfers, enq_transfers, deq_transfers);
    alloc_ready = 1'b1;
    write_register(SEQUENCER, 16'h0000, 32'h1);
    while (!done_seen && cycle - start_cycle <= RUN_LIMIT) next_edge();
    bist_cycles = done_cycle - start_cycle;
    if (bist_cycles > DONE_LIMIT) fail($sformatf("test_bist_done rose %0d cycles after the start, limit %0d", bist_cycles, DONE_LIMIT));
    if (fail_at_done !== (fail_count != 0)) fail($sformatf("test_bist_fail %b, expected %0d", fail_at_done, fail_count != 0));
    if (late_transfers != 0) fail($sformatf("%0d stream transfers after the start", late_transfers));
    enq_valid = 1'b0;

    // sequencer status and cycle count
    read_register(SEQUENCER, 16'h0002, answer);
    cycles_register = answer;
    if (cycles_register < bist_cycles - 2 || cycles_register > bist_cycles + 2)
      fail($sformatf("BIST_CYCLES reads %0d, the pins gave %0d", cycles_register, bist_cycles));
    expect_register(SEQUENCER, 16'h0001, fail_count ? 32'h6 : 32'h2, "BIST_STATUS");
    expect_register(TOP, 16'h0001, fail_count ? 32'hD : 32'h5, "STATUS");

    // every result through the sequencer and through its partition
    for (macro = 0; macro < MACROS; macro = macro + 1) begin
      read_register(SEQUENCER, 16'h0100 + macro, answer);
      if (answer[1] === 1'b1)
        $display("bist_sim: BIST_RESULT[%0d] 0x%08x, fail, first failing address %0d", macro, answer, answer[14:8]);
      else if (answer[0] === 1'b1)
        $display("bist_sim: BIST_RESULT[%0d] 0x%08x, pass", macro, answer);
      else
        $display("bist_sim: BIST_RESULT[%0d] 0x%08x, not done", macro, answer);
      if (answer[1] === 1'b1) failures_read = failures_read + 1;
      if (answer !== sequencer_result(macro))
        fail($sformatf("BIST_RESULT[%0d] reads 0x%08x, expected 0x%08x", macro, answer, sequencer_result(macro)));
    end
    for (macro = 0; macro < 24; macro = macro + 1)
      expect_register(BUFMGR, 16'hF000 + macro, sequencer_result(macro) & ~32'h1, $sformatf("buffer manager BIST_RESULT[%0d]", macro));
    for (port = 0; port < 4; port = port + 1) begin
      expect_register(QSCHED0 + port, 16'hF000, sequencer_result(24 + 2 * port) & ~32'h1,
                      $sformatf("scheduler %0d BIST_RESULT[0]", port));
      expect_register(QSCHED0 + port, 16'hF001, sequencer_result(25 + 2 * port) & ~32'h1,
                      $sformatf("scheduler %0d BIST_RESULT[1]", port));
    end

    // a second start before the reset changes nothing
    write_register(SEQUENCER, 16'h0000, 32'h1);
    repeat (40) next_edge();
    expect_register(SEQUENCER, 16'h0002, cycles_register, "BIST_CYCLES after a second start");
    expect_register(SEQUENCER, 16'h0001, fail_count ? 32'h6 : 32'h2, "BIST_STATUS after a second start");
    expect_register(SEQUENCER, 16'h0100 + 24, sequencer_result(24), "BIST_RESULT[24] after a second start");

    // a reset clears the results and opens the streams again
    $display("bist_sim: reset after the results");
    reset_slice();
    if (test_bist_done !== 1'b0 || test_bist_fail !== 1'b0) fail("test_bist_done or test_bist_fail high after the reset");
    expect_register(SEQUENCER, 16'h0001, 32'h0, "BIST_STATUS after the reset");
    expect_register(SEQUENCER, 16'h0002, 32'h0, "BIST_CYCLES after the reset");
    expect_register(TOP, 16'h0001, 32'h1, "STATUS after the reset");
    for (macro = 0; macro < MACROS; macro = macro + 1)
      expect_register(SEQUENCER, 16'h0100 + macro, 32'h0, $sformatf("BIST_RESULT[%0d] after the reset", macro));
    allocations_before = alloc_transfers;
    traffic(20, 2);
    if (alloc_transfers == allocations_before) fail("no allocation after the reset");

    $display("bist_sim: %0d of %0d macros failed, %0d expected to", failures_read, MACROS, fail_count);
    $display("FIGURE bist_cycles %0d", bist_cycles);
    $display("FIGURE bist_cycles_register %0d", cycles_register);
    $display("FIGURE bist_run_cycles %0d", cycle);
    finish_run();
  end

endmodule
