// Stuck-bit fault of the macro models

package ptw_macro_fault_pkg;

  // path suffix of the faulty macro instance, empty for none
  string stuck_instance = "";
  int stuck_address = 0;
  int stuck_bit = 0;
  bit stuck_value = 1'b0;

  // tell whether an instance path ends with the fault's instance at a scope boundary
  function automatic bit instance_matches(string path);
    int start;
    if (stuck_instance.len() == 0) begin
      return 1'b0;
    end
    if (path.len() < stuck_instance.len()) begin
      return 1'b0;
    end
    start = path.len() - stuck_instance.len();
    if (path.substr(start, path.len() - 1) != stuck_instance) begin
      return 1'b0;
    end
    if (start == 0) begin
      return 1'b1;
    end

    // A flattened netlist can prefix the instance name, as in "u_u_lookup.u_tag0.u_macro", so an
    // underscore also ends the scope before the suffix.
    return path[start - 1] == "." || path[start - 1] == "_";
  endfunction

endpackage
