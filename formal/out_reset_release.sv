// ============================================================================
// out_reset_release.sv  Output clock quiet around the core reset release
// ============================================================================

module out_reset_release (
  input logic       clk,
  input logic       rst_n,
  input logic [3:0] scan_group_clk,
  input logic       enable_a,
  input logic       enable_b,
  input logic [3:0] soft_reset,
  input logic       bist_hold
);

  logic out_reg_clk;
  logic rst_core_n;

  // The other clocks are tied off, since only clk reaches the divider and
  // the core reset synchronizer in functional mode.
  clock_reset u_clkrst (
    .clk            (clk),
    .rst_n          (rst_n),
    .adc_a_clk      (1'b0),
    .adc_b_clk      (1'b0),
    .spi_sclk       (1'b0),
    .test_mode      (1'b0),
    .scan_group_clk (scan_group_clk),
    .enable_a       (enable_a),
    .enable_b       (enable_b),
    .soft_reset     (soft_reset),
    .bist_hold      (bist_hold),
    .clk_g0         (),
    .clk_g1         (),
    .clk_g2         (),
    .clk_g3         (),
    .adc_a_clk_rise (),
    .adc_a_clk_fall (),
    .adc_b_clk_rise (),
    .adc_b_clk_fall (),
    .spi_clk        (),
    .spi_out_clk    (),
    .out_reg_clk    (out_reg_clk),
    .out_clk_pad    (),
    .rst_core_n     (rst_core_n),
    .rst_adc_a_n    (),
    .rst_adc_b_n    (),
    .rst_front_a_n  (),
    .rst_front_b_n  (),
    .rst_back_n     (),
    .rst_out_n      ()
  );

  // History of one clk edge a step
  logic       started;
  logic       out_clk_before;
  logic       released_level;
  logic [3:0] released;

  always_ff @(posedge clk) begin
    started        <= 1'b1;
    out_clk_before <= out_reg_clk;
    released_level <= rst_core_n;
    released       <= {released[2:0], rst_core_n & ~released_level};
  end

  initial begin
    started        = 1'b0;
    released       = '0;
    released_level = 1'b0;
  end

  // Power-on reset
  always_comb begin
    if (!started)
      assume (!rst_n);
  end

  // No rising edge of the output register clock at the edge that releases
  // the core reset or at the three clk edges after it. A new assertion of
  // the reset clears the divider and may raise the clock, which the
  // registers ignore while they are held.
  always_comb begin
    if (started && rst_core_n && |{released[2:0], ~released_level})
      assert (!(out_reg_clk && !out_clk_before));
  end

endmodule
