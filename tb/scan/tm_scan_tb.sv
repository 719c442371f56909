// Scan shift and capture bench
`timescale 1ns/1ps
module tm_scan_tb;

  // chain tables and the harness come from scan_netlist.py
  `include "scan_map.svh"

  localparam int WINDOW = (LONGEST > 400 ? LONGEST : 400) + 32;
  localparam int FLUSH = 5 * WINDOW;
  localparam int CAPTURES = 3;
  localparam logic [7:0] PATTERN = 8'b0011_0101;

  logic                     test_clock = 1'b0;
  logic                     test_mode = 1'b1;
  logic                     scan_en = 1'b1;
  logic [CHAINS-1:0]        scan_in = '0;
  wire  [CHAINS-1:0]        scan_out;
  logic [FUNCTIONAL-1:0]    functional;
  wire  [OBSERVED_BITS-1:0] observed;

  logic [CHAINS-1:0]        sent [FLUSH];
  logic [CHAINS-1:0]        seen [FLUSH];
  logic [CHAINS-1:0]        loaded [LONGEST];
  logic [CHAINS-1:0]        unloaded [LONGEST];
  int                       measured [CHAINS];
  int                       errors = 0;
  int                       reported = 0;
  int                       report_limit = 12;
  int                       seed = 1;
  int                       first_seed;

  tm_scan_dut u_dut (
    .test_clock(test_clock),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .functional(functional),
    .observed(observed)
  );

  // Drive one bit into every chain and sample scan_out before the edge
  task automatic shift(input logic [CHAINS-1:0] data, output logic [CHAINS-1:0] sampled);
    scan_in = data;
    #4;
    sampled = scan_out;
    #1 test_clock = 1'b1;
    #5 test_clock = 1'b0;
  endtask

  task automatic report(input string text);
    errors++;
    if (reported < report_limit) $display("scan_sim: ERROR %s", text);
    reported++;
  endtask

  // Shift 0, 1, the fixed pattern and random bits through every chain
  task automatic flush();
    logic [CHAINS-1:0] data;
    logic [CHAINS-1:0] sample;
    logic reference;
    logic got;
    int mismatches;
    int unknown;
    int longest;

    $display("scan_sim: shift, %0d cycles of 0, 1, 0011 0101, random and 0", FLUSH);
    for (int cycle = 0; cycle < FLUSH; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        case (cycle / WINDOW)
          0: data[chain] = 1'b0;
          1: data[chain] = 1'b1;
          2: data[chain] = PATTERN[7 - (cycle + chain) % 8];
          3: data[chain] = $random(seed);
          default: data[chain] = 1'b0;
        endcase
      end
      sent[cycle] = data;
      shift(data, sample);
      seen[cycle] = sample;
      if (cycle % WINDOW == WINDOW - 1) begin
        $display("scan_sim: shift, %0d of %0d cycles", cycle + 1, FLUSH);
        $fflush;
      end
    end

    // Measure each chain: the output after the 0 fill gives its parity,
    // the edge of the 1 fill its length
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      // Copy each bit before testing it: Icarus 13 can give a wrong
      // $isunknown for a bit of an array word.
      reference = seen[WINDOW - 1][chain];
      measured[chain] = -1;
      if (!$isunknown(reference)) begin
        for (int cycle = WINDOW; cycle < 2 * WINDOW; cycle++) begin
          got = seen[cycle][chain];
          if (got === ~reference) begin
            measured[chain] = cycle - WINDOW;
            break;
          end
        end
      end

      // Without a length, only count the X that come out after the fill
      mismatches = 0;
      unknown = 0;
      for (int cycle = (measured[chain] > 0 ? measured[chain] : WINDOW); cycle < FLUSH; cycle++) begin
        got = seen[cycle][chain];
        if ($isunknown(got)) unknown++;
        else if (measured[chain] > 0 && got !== (sent[cycle - measured[chain]][chain] ^ reference)) mismatches++;
      end
      $display("scan_sim: chain %s length %0d (netlist %0d), parity %b (netlist %b), %0d mismatches, %0d X",
               chain_name(chain), measured[chain], chain_length[chain], reference, chain_parity[chain],
               mismatches, unknown);

      if (measured[chain] <= 0) report($sformatf("chain %s: no edge came out, length not measured", chain_name(chain)));
      else if (measured[chain] != chain_length[chain])
        report($sformatf("chain %s: measured length %0d, netlist %0d", chain_name(chain), measured[chain], chain_length[chain]));
      if (reference !== chain_parity[chain])
        report($sformatf("chain %s: parity %b, netlist %b", chain_name(chain), reference, chain_parity[chain]));
      if (mismatches || unknown)
        report($sformatf("chain %s: %0d mismatches and %0d X in the flush", chain_name(chain), mismatches, unknown));
      if (measured[chain] > longest) longest = measured[chain];
    end
    $display("scan_sim: shift done, longest chain %0d", longest);
  endtask

  // Load random bits, pulse one capture clock and unload
  task automatic capture(input int round);
    logic [CHAINS-1:0] data;
    logic [CHAINS-1:0] sample;
    logic [OBSERVED_BITS-1:0] inputs;
    logic got;
    logic expected;
    logic driven;
    int chain;
    int length;
    int held;
    int matched;
    int ones;
    int unknown;
    int bits;

    for (int cycle = 0; cycle < LONGEST; cycle++) begin
      for (int index = 0; index < CHAINS; index++) data[index] = $random(seed);
      loaded[cycle] = data;
      shift(data, sample);
    end

    // Take the macro inputs as they stand at the capture edge
    scan_en = 1'b0;
    #4;
    inputs = observed;
    #1 test_clock = 1'b1;
    #5 test_clock = 1'b0;
    scan_en = 1'b1;

    for (int cycle = 0; cycle < LONGEST; cycle++) begin
      shift('0, sample);
      unloaded[cycle] = sample;
    end

    // Position k of a chain of length L comes out after L - k shifts
    // and was loaded LONGEST - k cycles into the load.
    held = 0;
    for (int index = 0; index < HOLDS_USED; index++) begin
      chain = hold_chain[index];
      length = chain_length[chain];
      if (length <= 0) continue;
      got = unloaded[length - hold_position[index]][chain];
      expected = loaded[LONGEST - hold_position[index]][chain] ^ chain_parity[chain];
      if (got === expected) held++;
      else report($sformatf("capture %0d: read-data flop at %s position %0d gave %b, loaded %b",
                            round, chain_name(chain), hold_position[index], got, expected));
    end

    // QN is the inverse of the captured value
    matched = 0;
    ones = 0;
    for (int index = 0; index < OBSERVES_USED; index++) begin
      chain = observe_chain[index];
      length = chain_length[chain];
      if (length <= 0) continue;
      got = unloaded[length - observe_position[index]][chain];
      driven = inputs[observe_bit[index]];
      expected = ~driven ^ observe_parity[index];
      if ($isunknown(driven))
        report($sformatf("capture %0d: macro inputs observed at %s position %0d are X",
                         round, chain_name(chain), observe_position[index]));
      else if (got === expected) begin
        matched++;
        ones += driven;
      end else report($sformatf("capture %0d: observation flop at %s position %0d gave %b, macro inputs give %b",
                                round, chain_name(chain), observe_position[index], got, expected));
    end

    unknown = 0;
    bits = 0;
    for (chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < chain_length[chain]; cycle++) begin
        bits++;
        got = unloaded[cycle][chain];
        if ($isunknown(got)) begin
          unknown++;
          report($sformatf("capture %0d: X at %s position %0d", round, chain_name(chain), chain_length[chain] - cycle));
        end
      end
    end
    $display("scan_sim: capture %0d: %0d of %0d read-data flops held, %0d of %0d observation flops match (%0d at 1), %0d X in %0d bits",
             round, held, HOLDS_USED, matched, OBSERVES_USED, ones, unknown, bits);
    $fflush;
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    first_seed = seed;
    void'($value$plusargs("report_limit=%d", report_limit));
    load_map();
    for (int index = 0; index < FUNCTIONAL; index++) functional[index] = $random(seed);
    $display("scan_sim: %s, %0d chains, longest %0d in the netlist, seed %0d", LEVEL, CHAINS, LONGEST, first_seed);
    #10;

    flush();
    for (int round = 1; round <= CAPTURES; round++) capture(round);

    if (reported > report_limit) $display("scan_sim: %0d further errors not listed", reported - report_limit);
    if (errors == 0) $display("SCAN PASS");
    else $display("SCAN FAIL %0d errors", errors);
    $finish;
  end

endmodule
