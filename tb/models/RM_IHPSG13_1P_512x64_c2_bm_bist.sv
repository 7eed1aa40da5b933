// ============================================================================
// RM_IHPSG13_1P_512x64_c2_bm_bist.sv  Behavioural 512x64 SRAM with stuck-bit injection
// ============================================================================

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  wire          A_CLK,
  input  wire          A_MEN,
  input  wire          A_WEN,
  input  wire          A_REN,
  input  wire  [8:0]   A_ADDR,
  input  wire  [63:0]  A_DIN,
  input  wire          A_DLY,
  output logic [63:0]  A_DOUT,
  input  wire  [63:0]  A_BM,
  input  wire          A_BIST_CLK,
  input  wire          A_BIST_EN,
  input  wire          A_BIST_MEN,
  input  wire          A_BIST_WEN,
  input  wire          A_BIST_REN,
  input  wire  [8:0]   A_BIST_ADDR,
  input  wire  [63:0]  A_BIST_DIN,
  input  wire  [63:0]  A_BIST_BM
);

  import tb_memory_fault_pkg::*;

  localparam int WORDS = 512;
  localparam int WIDTH = 64;
  localparam int KIND  = 1;

  logic [WIDTH-1:0] memory [0:WORDS-1];

  // ==========================================================================
  // Port selection
  // ==========================================================================
  // A_BIST_EN picks the address, data, enables and clock of one port. The
  // other port's pins are ignored, as the operation tables state.
  wire                      active_clock  = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire                      enable        = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire                      write_enable  = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire                      read_enable   = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [$clog2(WORDS)-1:0]  address       = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [WIDTH-1:0]          data_in       = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [WIDTH-1:0]          bit_mask      = A_BIST_EN ? A_BIST_BM   : A_BM;
  wire                      operation     = enable && (write_enable || read_enable);

  function automatic logic [WIDTH-1:0] with_fault(logic [WIDTH-1:0] word, int unsigned word_address);
    if (fault_enable && (fault_words == 0 || fault_words == WORDS) && word_address == fault_address && fault_bit < WIDTH
        && fault_selects($sformatf("%m")))
      word[fault_bit] = fault_value;
    return word;
  endfunction

  function automatic logic [WIDTH-1:0] background(logic [1:0] pattern);
    return {(WIDTH / 2){pattern}};
  endfunction

  // ==========================================================================
  // Access
  // ==========================================================================
  // Write-through returns the word just written. A write alone and a cycle
  // without operation leave A_DOUT as it was.
  always @(posedge active_clock) begin
    if (operation) begin
      logic [WIDTH-1:0] merged;
      merged = (memory[address] & ~bit_mask) | (data_in & bit_mask);
      if (write_enable)
        memory[address] <= merged;
      if (read_enable)
        A_DOUT <= with_fault(write_enable ? merged : memory[address], address);

      if (A_BIST_EN) begin
        if (write_enable) begin
          bist_writes[KIND]++;
          bist_write_sum[KIND] += address;
          if (data_in != background(2'b01) && data_in != background(2'b10))
            bist_pattern_errors[KIND]++;
        end
        if (read_enable) begin
          bist_reads[KIND]++;
          bist_read_sum[KIND] += address;
        end
      end
      else begin
        if (write_enable)
          functional_writes[KIND]++;
        if (read_enable)
          functional_reads[KIND]++;
      end
    end
  end

  // ==========================================================================
  // A_BIST_EN rule
  // ==========================================================================
  // No operation is allowed in the cycle before, the cycle of and the cycle
  // after a change of A_BIST_EN. The check needs two edges of history, so it
  // looks back when the later edge arrives. The pad reset clears A_BIST_EN
  // at once, which is allowed, so the edges while rst_n is low, and the
  // first edge after it has fallen, are not judged.
  logic bist_before  = 1'b0;
  logic bist_before2 = 1'b0;
  logic operation_before = 1'b0;
  int   edges_seen = 0;
  int unsigned resets_before = 0;

  always @(posedge A_CLK) begin
    if (rule_check_enable && edges_seen >= 2 && !pad_reset_low && pad_resets == resets_before) begin
      if (A_BIST_EN != bist_before && (operation || operation_before)) begin
        rule_violations++;
        $display("[%t] SRAM rule: access next to an A_BIST_EN change in %m", $realtime);
      end
      else if (bist_before != bist_before2 && operation) begin
        rule_violations++;
        $display("[%t] SRAM rule: access in the cycle after an A_BIST_EN change in %m", $realtime);
      end
    end
    bist_before2     = bist_before;
    bist_before      = A_BIST_EN;
    operation_before = operation;
    resets_before    = pad_resets;
    if (edges_seen < 2)
      edges_seen++;
  end

endmodule
