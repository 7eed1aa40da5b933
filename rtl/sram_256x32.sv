// ============================================================================
// sram_256x32.sv  Registered wrapper of the 256x32 SRAM macro
// ============================================================================

module sram_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pad_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        request,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,
  input  logic        bist_enable,
  input  logic        bist_request,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic [1:0]  bist_pattern,
  input  logic        bist_check,
  input  logic [1:0]  bist_expect,
  output logic        bist_fail
);

  // --------------------------------------------------------------------------
  // Reset of the BIST side
  // --------------------------------------------------------------------------
  // Memory BIST runs while the unit around this wrapper is held in reset, so
  // the BIST registers and the output register leave reset while bist_enable
  // is high. In test mode the pad reset alone controls them.
  logic bist_rst_n;

  assign bist_rst_n = rst_n | (bist_enable & ~test_mode);

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------
  logic        request_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [31:0] write_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q    <= 1'b0;
      write_q      <= 1'b0;
      address_q    <= '0;
      write_data_q <= '0;
    end else begin
      request_q    <= request;
      write_q      <= write;
      address_q    <= address;
      write_data_q <= write_data;
    end
  end

  logic       bist_enable_q;
  logic       bist_request_q;
  logic       bist_write_q;
  logic [7:0] bist_address_q;
  logic [1:0] bist_pattern_q;

  always_ff @(posedge clk or negedge bist_rst_n) begin
    if (!bist_rst_n) begin
      bist_enable_q  <= 1'b0;
      bist_request_q <= 1'b0;
      bist_write_q   <= 1'b0;
      bist_address_q <= '0;
      bist_pattern_q <= '0;
    end else begin
      bist_enable_q  <= bist_enable;
      bist_request_q <= bist_request;
      bist_write_q   <= bist_write;
      bist_address_q <= bist_address;
      bist_pattern_q <= bist_pattern;
    end
  end

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------
  logic        macro_enable;
  logic        macro_bist_enable;
  logic        macro_bist_request;
  logic        macro_read;
  logic        macro_write;
  logic        macro_bist_read;
  logic        macro_bist_write;
  logic [31:0] macro_read_data;

  assign macro_enable       = request_q & ~test_mode;
  assign macro_bist_enable  = bist_enable_q & ~test_mode;
  assign macro_bist_request = bist_request_q & ~test_mode;
  assign macro_read         = macro_enable & ~write_q;
  assign macro_write        = macro_enable & write_q;
  assign macro_bist_read    = macro_bist_request & ~bist_write_q;
  assign macro_bist_write   = macro_bist_request & bist_write_q;

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_enable),
    .A_WEN       (macro_write),
    .A_REN       (macro_read),
    .A_ADDR      (address_q),
    .A_DIN       (write_data_q),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_read_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (macro_bist_enable),
    .A_BIST_MEN  (macro_bist_request),
    .A_BIST_WEN  (macro_bist_write),
    .A_BIST_REN  (macro_bist_read),
    .A_BIST_ADDR (bist_address_q),
    .A_BIST_DIN  ({16{bist_pattern_q}}),
    .A_BIST_BM   ({32{1'b1}})
  );

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------
  logic read_done;
  logic read_clk;

  always_ff @(posedge clk or negedge bist_rst_n) begin
    if (!bist_rst_n)
      read_done <= 1'b0;
    else
      read_done <= macro_bist_enable ? macro_bist_read : macro_read;
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge bist_rst_n) begin
    if (!bist_rst_n)
      read_data <= '0;
    else
      read_data <= macro_read_data;
  end

  // --------------------------------------------------------------------------
  // BIST compare
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge bist_rst_n) begin
    if (!bist_rst_n)
      bist_fail <= 1'b0;
    else
      bist_fail <= bist_check & (read_data != {16{bist_expect}});
  end

  // --------------------------------------------------------------------------
  // Datasheet rule on A_BIST_EN
  // --------------------------------------------------------------------------
  // No access at the clock edge that samples a new A_BIST_EN, nor at the edges
  // just before and just after it. Unknown values before the first reset are
  // not counted as a violation. The pad reset clears A_BIST_EN at once, as an
  // asynchronous reset may, so the edges that it spans are not checked.
  logic macro_access;

  assign macro_access = macro_enable | macro_bist_request;

  always_ff @(posedge clk) begin
    if (!test_mode && pad_rst_n) begin
      assert (((macro_bist_enable != $past(macro_bist_enable)) && (macro_access || $past(macro_access))) !== 1'b1);
      assert ((($past(macro_bist_enable) != $past(macro_bist_enable, 2)) && macro_access) !== 1'b1);
    end
  end

endmodule
