// Register file array model
module tm_regfile_model #(
  parameter int WORDS = 128,
  parameter int ADDRESS_WIDTH = 7
) (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [ADDRESS_WIDTH-1:0] raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [ADDRESS_WIDTH-1:0] waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [WORDS];
  logic [63:0] stored;
  int          own_entries [$];
  int unsigned seen_generation = 0;

  // fill with random contents, as after power-up
  initial begin
    for (int word = 0; word < WORDS; word++) begin
      memory[word] = {$urandom, $urandom};
    end
  end

  // apply stuck cells and one-time flips of the chosen macro
  function automatic logic [63:0] faulty(input logic [63:0] data, input int unsigned address);
    logic [63:0] result;
    result = data;
    if (tm_macro_fault_pkg::chosen($sformatf("%m"))) begin
      if (tm_macro_fault_pkg::flip_enable && tm_macro_fault_pkg::flip_address == address) begin
        result = result ^ tm_macro_fault_pkg::flip_mask;
        tm_macro_fault_pkg::flip_enable = 1'b0;
      end
      if (tm_macro_fault_pkg::stuck_enable && tm_macro_fault_pkg::stuck_address == address) begin
        result = (result & ~tm_macro_fault_pkg::stuck_mask) | (tm_macro_fault_pkg::stuck_value & tm_macro_fault_pkg::stuck_mask);
      end
    end
    if (seen_generation != tm_macro_fault_pkg::table_generation) begin
      own_entries.delete();
      for (int entry = 0; entry < tm_macro_fault_pkg::TABLE_ENTRIES; entry++) begin
        if (tm_macro_fault_pkg::table_matches(entry, $sformatf("%m"))) own_entries.push_back(entry);
      end
      seen_generation = tm_macro_fault_pkg::table_generation;
    end
    foreach (own_entries[index]) begin
      int entry;
      entry = own_entries[index];
      if (tm_macro_fault_pkg::table_address[entry] != address) continue;
      if (!tm_macro_fault_pkg::table_flip[entry]) begin
        result = (result & ~tm_macro_fault_pkg::table_mask[entry]) | (tm_macro_fault_pkg::table_value[entry] & tm_macro_fault_pkg::table_mask[entry]);
      end else if (!tm_macro_fault_pkg::table_spent[entry]) begin
        result = result ^ tm_macro_fault_pkg::table_mask[entry];
        tm_macro_fault_pkg::table_spent[entry] = 1'b1;
      end
    end
    return result;
  endfunction

  // write masked bits
  always @(posedge wclk) begin
    if (wen_in) begin
      stored = (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      memory[waddr_in] <= faulty(stored, waddr_in);
    end
  end

  // read; bits written to the same word on the same edge read as random
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in) begin
        rdata_out <= (memory[raddr_in] & ~wmask_in) | ({$urandom, $urandom} & wmask_in);
        tm_macro_fault_pkg::collisions = tm_macro_fault_pkg::collisions + 1;
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

endmodule
