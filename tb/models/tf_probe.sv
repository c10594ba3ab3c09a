// ====================================================================
// tf_probe.sv
// Events that the macro and cell models report
// ====================================================================

package tf_probe;

  // ------------------------------------------------------------------
  // SRAM accesses
  // ------------------------------------------------------------------

  typedef struct packed {
    bit       unknown;
    bit       write;
    bit [7:0] address;
    int       bank;
  } sram_access_t;

  sram_access_t sram_accesses [$];
  int           sram_models = 0;

  // The bank is the index of the channel that holds the macro, which
  // RTL and netlists name alike.
  function automatic int bank_of(string path);
    for (int index = 0; index + 8 < path.len(); index++)
      if (path.substr(index, index + 7) == "channel[")
        return int'(path[index + 8]) - int'("0");
    return -1;
  endfunction

  function automatic void sram_edge(int bank, logic ce, logic we, logic [7:0] address);
    sram_access_t access;
    if (ce === 1'b0)
      return;
    access.unknown = ce !== 1'b1 || $isunknown(we) || $isunknown(address);
    access.write   = we === 1'b1;
    access.address = address;
    access.bank    = bank;
    sram_accesses.push_back(access);
  endfunction

  // ------------------------------------------------------------------
  // Clock gate pulses while the testbench marks the block idle
  // ------------------------------------------------------------------

  int    gate_watchers = 0;
  bit    quiet         = 1'b0;
  int    quiet_pulses  = 0;
  string quiet_gate    = "";

  function automatic void gate_pulse(string gate);
    if (!quiet)
      return;
    quiet_pulses++;
    if (quiet_gate == "")
      quiet_gate = gate;
  endfunction

endpackage
