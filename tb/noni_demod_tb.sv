// ============================================================================
// noni_demod_tb.sv  Self-checking top-level testbench of the demodulator
// ============================================================================

`timescale 1ns/1ps

module noni_demod_tb;

  import tb_memory_fault_pkg::*;

  // ==========================================================================
  // Pins
  // ==========================================================================
  logic       clk       = 1'b0;
  logic       rst_n     = 1'b0;
  logic       spi_sclk  = 1'b0;
  logic       spi_cs_n  = 1'b1;
  logic       spi_mosi  = 1'b0;
  wire        spi_miso;
  wire        irq;
  logic       test_mode = 1'b0;
  logic       scan_en   = 1'b0;
  logic       scan_clk  = 1'b0;
  wire        adc_a_clk;
  wire [9:0]  adc_a_data;
  wire        adc_b_clk;
  wire [9:0]  adc_b_data;
  wire        out_clk;
  wire [7:0]  out_data;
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

  // ==========================================================================
  // Verdict
  // ==========================================================================
  int    error_count = 0;
  bit    keep_going  = 1'b0;
  bit    finished    = 1'b0;
  string test_name   = "workload";
  int    seed        = 1;

  function automatic void stop_failed(string message);
    finished = 1'b1;
    $display("BENCH FAIL %s", message);
    $finish;
  endfunction

  function automatic void report_error(string message);
    if (finished)
      return;
    error_count++;
    $display("[%t] ERROR %s", $realtime, message);
    if (!keep_going || error_count >= 20)
      stop_failed(message);
  endfunction

  function automatic void report_fatal(string message);
    if (finished)
      return;
    error_count++;
    $display("[%t] ERROR %s", $realtime, message);
    stop_failed(message);
  endfunction

  function automatic void finish_bench();
    if (finished)
      return;
    if (rule_violations != 0) begin
      report_fatal($sformatf("%0d SRAM accesses next to an A_BIST_EN change", rule_violations));
      return;
    end
    if (error_count != 0) begin
      stop_failed($sformatf("%0d errors", error_count));
      return;
    end
    finished = 1'b1;
    $display("BENCH PASS");
    $finish;
  endfunction

  // ==========================================================================
  // Core clock
  // ==========================================================================
  // Edges are placed at absolute times, so a period that is not a whole
  // number of picoseconds does not drift. clk_hold stops the clock low.
  real period_ns = 8.203;
  bit  clk_hold  = 1'b0;

  initial begin
    longint edges;
    string  text;
    if ($value$plusargs("period_ns=%s", text))
      period_ns = text.atoreal();
    edges = 0;
    forever begin
      edges++;
      wait_until(real'(edges) * period_ns / 2.0);
      if (!clk_hold || clk)
        clk = ~clk;
    end
  end

  function automatic real cycles_to_ns(real cycles);
    return cycles * period_ns;
  endfunction

  task automatic wait_cycles(input real cycles);
    #(cycles * period_ns);
  endtask

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  real deadline_ns = 3.0e6;

  initial
    forever begin
      #(50000.0);
      if ($realtime > deadline_ns)
        report_fatal($sformatf("watchdog: test %s still running at %t", test_name, $realtime));
    end

  `include "spi_host.svh"
  `include "adc_source.svh"
  `include "output_monitor.svh"
  `include "bench_sequences.svh"
  `include "tests_registers.svh"
  `include "tests_resets.svh"
  `include "tests_reset_edges.svh"
  `include "tests_stream.svh"
  `include "tests_echo.svh"
  `include "tests_measure.svh"
  `include "tests_gap.svh"

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    $timeformat(-9, 1, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    keep_going = $test$plusargs("keep_going");
    void'($urandom(seed));

    power_on_reset();
    case (test_name)
      "workload":     test_stream("workload", "workload");
      "tmcc_hold": begin
        test_stream("tmcc_hold", "tmcc_hold");
        if (!finished)
          hold_after_frame_sync();
      end
      "freq_range": begin
        test_stream("freq_range", "freq_range");
        if (!finished && $test$plusargs("early_peak"))
          test_early_peak();
        if (!finished && $test$plusargs("bist_reacquire"))
          test_bist_reacquire();
      end
      "early_peak":   test_early_peak();
      "freq_beyond": begin
        test_stream("freq_beyond", "freq_beyond");
        test_echo_starts('{"static_echo", "static_echo_2", "static_echo_3"});
      end
      "noisy_branch": begin
        test_stream("noisy_branch", "noisy_branch");
        if (!finished)
          test_pending_reset("noisy_branch");
        if (!finished)
          test_next_case("weak_single", 99);
      end
      "window_move": begin
        test_stream("window_move", "window_move");
        if (!finished && $test$plusargs("adc_gaps"))
          test_adc_gaps();
      end
      "adc_gaps":     test_adc_gaps();
      "alternate": begin
        test_stream("alternate", "noisy_branch");
        if (!finished)
          hold_over_waiting_symbol();
      end
      "mirror":       test_mirror();
      "spi": begin
        test_spi();
        if (!finished && $test$plusargs("echo_starts"))
          test_echo_lock_starts();
      end
      "bist":         test_bist();
      "bist_fault":   test_bist_fault();
      "bist_reacquire": test_bist_reacquire();
      "resets":       test_resets();
      "reset_random": test_reset_random();
      "reset_edges": begin
        test_reset_edges();
        if (!finished)
          test_clean_starts();
      end
      "clean_starts": test_clean_starts();
      "echo_starts":  test_echo_lock_starts();
      "measure":      test_measure();
      default:        report_fatal($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
