package sram_fault;

  function automatic bit path_contains(input string path, input string text);
    for (int start = 0; start + text.len() <= path.len(); start++) begin
      if (path.substr(start, start + text.len() - 1) == text)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // +sram_fault=<instance text>,<address>,<bit>,<value> plants one stuck-at bit
  // in every model instance whose path contains the text
  function automatic bit lookup(input string path, output int address, output int bit_index, output logic value);
    string spec;
    int    comma [3];
    int    found;

    address = 0;
    bit_index = 0;
    value = 1'b0;
    if (!$value$plusargs("sram_fault=%s", spec))
      return 1'b0;

    found = 0;
    for (int position = 0; position < spec.len(); position++) begin
      if (spec.getc(position) == 8'h2c && found < 3) begin
        comma[found] = position;
        found++;
      end
    end
    if (found != 3 || comma[0] == 0)
      $fatal(1, "sram_fault: expected <text>,<address>,<bit>,<value>, got %s", spec);

    address = spec.substr(comma[0] + 1, comma[1] - 1).atoi();
    bit_index = spec.substr(comma[1] + 1, comma[2] - 1).atoi();
    value = spec.substr(comma[2] + 1, spec.len() - 1).atoi() != 0;
    if (!path_contains(path, spec.substr(0, comma[0] - 1)))
      return 1'b0;
    $display("sram_fault: %s word %0d bit %0d stuck at %0d", path, address, bit_index, value);
    return 1'b1;
  endfunction

endpackage
