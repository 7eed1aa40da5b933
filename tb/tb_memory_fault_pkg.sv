// ============================================================================
// tb_memory_fault_pkg.sv  Stuck-bit injection and SRAM access records
// ============================================================================

package tb_memory_fault_pkg;

  // Stuck bit, applied to every read of fault_address while enabled.
  // fault_words selects the macros by depth (256 or 512), 0 selects both,
  // and a nonempty fault_path keeps only instances whose path contains it.
  bit          fault_enable  = 1'b0;
  int unsigned fault_words   = 0;
  int unsigned fault_address = 0;
  int unsigned fault_bit     = 0;
  bit          fault_value   = 1'b0;
  string       fault_path    = "";

  function automatic bit fault_selects(string path);
    if (fault_path.len() == 0)
      return 1'b1;
    for (int start = 0; start + fault_path.len() <= path.len(); start++)
      if (path.substr(start, start + fault_path.len() - 1) == fault_path)
        return 1'b1;
    return 1'b0;
  endfunction

  // Datasheet rule on A_BIST_EN changes, checked once reset has acted. The
  // pad reset clears A_BIST_EN at once, which the rule allows, so the
  // testbench counts its falling edges and holds its level here.
  bit          rule_check_enable = 1'b0;
  int unsigned rule_violations   = 0;
  bit          pad_reset_low     = 1'b0;
  int unsigned pad_resets        = 0;

  // BIST port accesses by macro kind (0: 256x32, 1: 512x64)
  longint unsigned bist_writes        [2] = '{0, 0};
  longint unsigned bist_reads         [2] = '{0, 0};
  longint unsigned bist_write_sum     [2] = '{0, 0};
  longint unsigned bist_read_sum      [2] = '{0, 0};
  longint unsigned bist_pattern_errors[2] = '{0, 0};

  // Functional port accesses by macro kind
  longint unsigned functional_writes[2] = '{0, 0};
  longint unsigned functional_reads [2] = '{0, 0};

  function automatic void clear_records();
    for (int kind = 0; kind < 2; kind++) begin
      bist_writes[kind]         = 0;
      bist_reads[kind]          = 0;
      bist_write_sum[kind]      = 0;
      bist_read_sum[kind]       = 0;
      bist_pattern_errors[kind] = 0;
      functional_writes[kind]   = 0;
      functional_reads[kind]    = 0;
    end
  endfunction

endpackage
