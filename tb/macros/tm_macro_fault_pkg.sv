// Fault controls read by the macro models
package tm_macro_fault_pkg;

  // a macro is chosen when both strings occur in its instance path
  string fault_scope = "";
  string fault_name = "";

  // stuck cells at one word, applied on every write
  bit stuck_enable = 0;
  int unsigned stuck_address = 0;
  logic [63:0] stuck_mask = '0;
  logic [63:0] stuck_value = '0;

  // bits flipped in one stored word when it is next written
  bit flip_enable = 0;
  int unsigned flip_address = 0;
  logic [63:0] flip_mask = '0;

  // count of reads that met a write to the same word on the same edge
  int unsigned collisions = 0;

  // Table of faulty words, each entry one word of the macros whose path
  // holds both strings. An entry sticks its mask bits at its value on every
  // write of the word, or with table_flip set inverts them once, on the
  // next write, and then sets table_spent. Bump table_generation after
  // changing the table, so that each model finds its own entries again.
  localparam int TABLE_ENTRIES = 160;
  int unsigned table_generation = 0;
  bit table_enable [TABLE_ENTRIES];
  bit table_flip [TABLE_ENTRIES];
  bit table_spent [TABLE_ENTRIES];
  string table_scope [TABLE_ENTRIES];
  string table_name [TABLE_ENTRIES];
  int unsigned table_address [TABLE_ENTRIES];
  logic [63:0] table_mask [TABLE_ENTRIES];
  logic [63:0] table_value [TABLE_ENTRIES];

  // clear the table
  function automatic void table_clear();
    for (int entry = 0; entry < TABLE_ENTRIES; entry++) begin
      table_enable[entry] = 1'b0;
      table_flip[entry] = 1'b0;
      table_spent[entry] = 1'b0;
      table_scope[entry] = "";
      table_name[entry] = "";
    end
    table_generation = table_generation + 1;
  endfunction

  // entry enabled and its strings in the path
  function automatic bit table_matches(int entry, string path);
    return table_enable[entry] && contains(path, table_scope[entry]) && contains(path, table_name[entry]);
  endfunction

  // flips not yet written
  function automatic int table_unspent();
    int count;
    count = 0;
    for (int entry = 0; entry < TABLE_ENTRIES; entry++) begin
      if (table_enable[entry] && table_flip[entry] && !table_spent[entry]) count++;
    end
    return count;
  endfunction

  function automatic bit contains(string path, string part);
    int path_length;
    int part_length;
    path_length = path.len();
    part_length = part.len();
    if (part_length == 0) return 1'b1;
    for (int index = 0; index + part_length <= path_length; index++) begin
      if (path.substr(index, index + part_length - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit chosen(string path);
    if (fault_scope.len() == 0 && fault_name.len() == 0) return 1'b0;
    return contains(path, fault_scope) && contains(path, fault_name);
  endfunction

endpackage
