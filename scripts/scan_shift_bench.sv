// ============================================================================
// scan_shift_bench.sv  Scan shift and capture of every chain through the pads
// ============================================================================

`timescale 1ns/1ps

module scan_shift_bench;

  // --------------------------------------------------------------------------
  // Tester timing in ns
  // --------------------------------------------------------------------------
  localparam real PERIOD_NS = 40.0;
  localparam real INPUT_NS  = 16.0;
  localparam real STROBE_NS = 20.0;
  localparam real SETTLE_NS = 200.0;
  localparam real ENABLE_NS = 40.0;

  // --------------------------------------------------------------------------
  // Pins
  // --------------------------------------------------------------------------
  logic       clk        = 1'b0;
  logic       rst_n      = 1'b1;
  logic       spi_sclk   = 1'b0;
  logic       spi_cs_n   = 1'b1;
  logic       spi_mosi   = 1'b0;
  logic       test_mode  = 1'b1;
  logic       scan_en    = 1'b1;
  logic       scan_clk   = 1'b0;
  logic       adc_a_clk  = 1'b0;
  logic       adc_b_clk  = 1'b0;
  logic [9:0] adc_a_data = 10'd0;
  logic [9:0] adc_b_data = 10'd0;
  wire        spi_miso;
  wire        irq;
  wire        out_clk;
  wire  [7:0] out_data;
  wire        out_valid;

  noni_demod dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .irq        (irq),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_clk   (scan_clk),
    .adc_a_clk  (adc_a_clk),
    .adc_a_data (adc_a_data),
    .adc_b_clk  (adc_b_clk),
    .adc_b_data (adc_b_data),
    .out_clk    (out_clk),
    .out_data   (out_data),
    .out_valid  (out_valid)
  );

  // --------------------------------------------------------------------------
  // Pattern
  // --------------------------------------------------------------------------
  // One xorshift generator gives the eight scan inputs a bit each per cycle.
  logic [63:0] pattern = 64'h9e37_79b9_7f4a_7c15;

  function automatic logic [63:0] next_pattern(logic [63:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 7);
    value = value ^ (value << 17);
    return value;
  endfunction

  // --------------------------------------------------------------------------
  // Shift test
  // --------------------------------------------------------------------------
  // Each cycle prints the bits applied and the bits strobed. The strobe is
  // taken ahead of the falling edge in the same time step, so it reads what
  // the rising edge launched.
  int cycles;

  task automatic shift_test();
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_clk = 1'b1;
      #(INPUT_NS);
      pattern = next_pattern(pattern);
      adc_a_data[7:0] = pattern[7:0];
      #(STROBE_NS - INPUT_NS);
      $display("SHIFT %0d %b %b", cycle, adc_a_data[7:0], out_data);
      scan_clk = 1'b0;
      #(PERIOD_NS - STROBE_NS);
    end
    $display("SHIFT DONE %0d cycles", cycles);
  endtask

  // --------------------------------------------------------------------------
  // Capture test
  // --------------------------------------------------------------------------
  // check_scan.py writes the scan-in bits of every shift cycle and the data
  // inputs of every capture, in the order {adc_a_data, adc_b_data, spi_cs_n,
  // spi_mosi}.
  localparam int MAX_PATTERNS = 32;
  localparam int MAX_CYCLES   = 4096;
  localparam int INPUT_BITS   = 22;

  logic [7:0]            scan_in [(MAX_PATTERNS + 1) * MAX_CYCLES];
  logic [INPUT_BITS-1:0] inputs  [MAX_PATTERNS];
  int                    patterns;

  task automatic shift_cycle(input logic [7:0] bits, input int block, input int cycle);
    scan_clk = 1'b1;
    #(INPUT_NS);
    adc_a_data[7:0] = bits;
    #(STROBE_NS - INPUT_NS);
    $display("LOAD %0d %0d %b", block, cycle, out_data);
    scan_clk = 1'b0;
    #(PERIOD_NS - STROBE_NS);
  endtask

  // Starts at the end of a shift cycle. scan_en changes 40 ns after the last
  // falling edge of scan_clk and 40 ns ahead of its next rising edge, and the
  // capture pulse bypasses the stagger delay line.
  task automatic capture(input int number);
    #(ENABLE_NS - (PERIOD_NS - STROBE_NS));
    scan_en = 1'b0;
    {adc_a_data, adc_b_data, spi_cs_n, spi_mosi} = inputs[number];
    #(ENABLE_NS);
    scan_clk = 1'b1;
    #(STROBE_NS);
    $display("CAPTURE %0d %b", number, out_data);
    scan_clk = 1'b0;
    #(ENABLE_NS);
    scan_en = 1'b1;
    {adc_a_data, adc_b_data, spi_cs_n, spi_mosi} = {20'd0, 1'b1, 1'b0};
    #(ENABLE_NS);
  endtask

`ifdef SCAN_DEPOSIT
  // Tasks deposit, memories and sample, written by check_scan.py with the
  // flop and macro names of the netlist
  `include "scan_deposit.svh"

  // Every pattern is deposited straight into the flops and captured twice,
  // with the macros unknown and then at zero. Two shift cycles ahead of each
  // deposit leave every clock gate latch open, as a load through the chains
  // does.
  task automatic capture_test();
    for (int number = 0; number < patterns; number++)
      for (int known = 0; known < 2; known++) begin
        shift_cycle(8'd0, -1, 0);
        shift_cycle(8'd0, -1, 1);
        deposit(number);
        memories(known ? 1'b0 : 1'bx);
        capture(number);
        sample(number, known);
      end
    $display("CAPTURE DONE %0d patterns", patterns);
  endtask
`else
  // Block b loads pattern b and unloads the response of pattern b - 1.
  task automatic capture_test();
    for (int block = 0; block <= patterns; block++) begin
      for (int cycle = 0; cycle < cycles; cycle++)
        shift_cycle(scan_in[block * cycles + cycle], block, cycle);
      if (block < patterns)
        capture(block);
    end
    $display("CAPTURE DONE %0d patterns", patterns);
  endtask
`endif

  // --------------------------------------------------------------------------
  // Test selection
  // --------------------------------------------------------------------------
  string scan_in_file;
  string inputs_file;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("SHIFT FAIL no +cycles given");
      $finish;
    end
    if ($value$plusargs("patterns=%d", patterns)) begin
      if (patterns < 1 || patterns > MAX_PATTERNS || cycles > MAX_CYCLES
          || !$value$plusargs("scan_in=%s", scan_in_file) || !$value$plusargs("inputs=%s", inputs_file)) begin
        $display("CAPTURE FAIL bad +patterns, +cycles, +scan_in or +inputs");
        $finish;
      end
      $readmemb(scan_in_file, scan_in, 0, (patterns + 1) * cycles - 1);
      $readmemb(inputs_file, inputs, 0, patterns - 1);
    end
    #(SETTLE_NS);
    if (patterns > 0)
      capture_test();
    else
      shift_test();
    $finish;
  end

endmodule
