// Fault planting for the macro models: a bit of one address of the
// instances whose path contains a pattern is stuck at a value on write.
package sram_fault_pkg;

  bit          enable = 1'b0;
  string       pattern = "";
  int unsigned address = 0;
  int unsigned bit_index = 0;
  bit          stuck_value = 1'b0;

  function automatic logic [511:0] apply(string path, logic [511:0] word, int unsigned addr);
    logic [511:0] result;
    string plain;
    result = word;
    // A netlist names the macro with an escaped identifier, so backslashes and
    // spaces are dropped before the path is matched.
    plain = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] != "\\" && path[i] != " ") begin
        plain = {plain, string'(path[i])};
      end
    end
    if (enable && addr == address && pattern.len() > 0) begin
      for (int i = 0; i + pattern.len() <= plain.len(); i++) begin
        if (plain.substr(i, i + pattern.len() - 1) == pattern) begin
          result[bit_index] = stuck_value;
          break;
        end
      end
    end
    return result;
  endfunction

endpackage
