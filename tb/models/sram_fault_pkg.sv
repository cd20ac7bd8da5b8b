// Fault planting for the macro models: a bit of one address of the
// instances whose path matches a pattern is stuck at a value on write.
package sram_fault_pkg;

  bit          enable = 1'b0;
  string       pattern = "";
  int unsigned address = 0;
  int unsigned bit_index = 0;
  bit          stuck_value = 1'b0;

  // A pattern is a list of parts separated by '*', which must appear in the
  // path in that order, since a netlist may rename the levels between them.
  function automatic bit path_matches(string path, string glob);
    int position;
    string part;
    position = 0;
    part = "";
    for (int i = 0; i <= glob.len(); i++) begin
      if (i == glob.len() || glob[i] == "*") begin
        if (part.len() > 0) begin
          int found;
          found = -1;
          for (int j = position; j + part.len() <= path.len(); j++) begin
            if (path.substr(j, j + part.len() - 1) == part) begin
              found = j;
              break;
            end
          end
          if (found < 0) begin
            return 1'b0;
          end
          position = found + part.len();
        end
        part = "";
      end else begin
        part = {part, string'(glob[i])};
      end
    end
    return 1'b1;
  endfunction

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
    if (enable && addr == address && pattern.len() > 0 && path_matches(plain, pattern)) begin
      result[bit_index] = stuck_value;
    end
    return result;
  endfunction

endpackage
