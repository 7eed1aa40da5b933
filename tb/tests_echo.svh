// ============================================================================
// tests_echo.svh  Starts from power-up in 64QAM, every frame judged
// ============================================================================

// Each start is a power-up into a noise-free 64QAM case with static paths on
// both branches. Both ADC clocks play the case from the assertion of the pad
// reset, and CONTROL is written after the release with the case's modulation
// and CSI shift. Every frame from the first after lock is judged, frames sent
// alone included, up to the first paired frame and the two after it.
localparam int LOCK_STARTS_ECHO   = 4;
localparam int LOCK_PAIRED_FRAMES = 3;

string echo_lock_cases [LOCK_STARTS_ECHO] = '{"echo_start_1", "echo_start_2", "echo_start_3", "echo_start_4"};

// Every carrier must reach the floor of the hard-decision check, so that
// hard_percent at 100 holds every decision of every data carrier.
task automatic lock_check_floor(input string name);
  int weakest;
  weakest = 255;
  for (int index = 0; index < case_symbols * CARRIERS; index++) begin
    if (int'(csi_a_memory[index]) < weakest)
      weakest = int'(csi_a_memory[index]);
    if (int'(csi_b_memory[index]) < weakest)
      weakest = int'(csi_b_memory[index]);
  end
  if (weakest < hard_floor())
    report_fatal($sformatf("%s: expected CSI %0d below the hard-decision floor %0d", name, weakest, hard_floor()));
endtask

task automatic lock_load(input string name, input int offset_a, input int offset_b, output logic [15:0] control);
  adc_stop_low(0);
  adc_stop_low(1);
  load_case(name);
  expected_modulation = case_modulation;
  lock_check_floor(name);
  if (case_modulation != 2 || case_branches != 3)
    report_fatal($sformatf("%s: modulation %0d and branches %0d, a lock start needs 64QAM on both", name,
                           case_modulation, case_branches));
  control = (CONTROL_RESET & ~16'h0F0C) | 16'(case_modulation << 2) | 16'(case_csi_shift << 8);

  // Expectations of a two-branch stream
  hard_percent              = 100;
  policy_every_sign         = 1'b1;
  policy_headers_only       = 1'b0;
  policy_paired_after_first = 1'b1;
  policy_no_lock_b          = 1'b0;
  policy_against_branch_a   = 1'b0;
  policy_lost_branch        = -1;
  policy_lost_after         = 1.0e30;
  policy_twice              = 1'b0;
  policy_mirror             = 1'b0;
  stop_b                    = 1'b0;
  b_stopped                 = 1'b0;
  noise_limit               = 0;
  freq_expected             = '{1'b0, 1'b0};
  expected_offset           = '{offset_a, offset_b};
endtask

// Frames until two after the first paired one
task automatic lock_frames(input string name, input real end_time);
  int handled;
  int frames_at_pairing;
  int first_symbol;

  deadline_ns       = end_time + 200000.0;
  handled           = 0;
  frames_at_pairing = 0;
  while (!finished && !(seen_paired && frames_done - frames_at_pairing >= LOCK_PAIRED_FRAMES)
         && $realtime < end_time) begin
    #(1000.0);
    if (frames_done > handled) begin
      handled = frames_done;
      if (!seen_paired)
        frames_at_pairing = frames_done;
      follow_frame("lock_start");
    end
  end
  if (finished)
    return;

  if (!seen_paired)
    report_error($sformatf("%s: no paired frame in %0d frames, the last of symbol %0d of %0d", name, frames_done,
                           last_symbol, case_symbols));
  else if (frames_done - frames_at_pairing < LOCK_PAIRED_FRAMES)
    report_error($sformatf("%s: %0d frames from the first paired one before the case ended, %0d wanted", name,
                           frames_done - frames_at_pairing, LOCK_PAIRED_FRAMES));
  first_symbol = frame_symbol.size() > 0 ? frame_symbol[0] : -1;
  $display("[%t] %s: %0d frames, symbols %0d to %0d, %0d sent before the first paired frame", $realtime, name,
           frames_done, first_symbol, last_symbol, frames_at_pairing);
  policy_every_sign = 1'b0;
endtask

task automatic lock_start(input string name, input int offset_a = 0, input int offset_b = 0);
  real         power_up;
  logic [15:0] control;

  lock_load(name, offset_a, offset_b, control);

  // Power-up and pad reset
  power_up = $realtime;
  adc_start(0, SOURCE_CASE, 0);
  adc_start(1, SOURCE_CASE, 0);
  restart_stream();
  register_write(REG_CONTROL, control);
  register_write(REG_IRQ_ENABLE, 16'h0001 << IRQ_SYMBOL_OUT);

  lock_frames(name, power_up + case_samples * ADC_PERIOD_NS);
endtask

// ============================================================================
// Static echo starts
// ============================================================================
// Each branch has an echo inside the guard and no offsets. +case=NAME plays
// that case alone.
task automatic test_echo_lock_starts();
  string name;
  if ($value$plusargs("case=%s", name))
    lock_start(name);
  else
    for (int index = 0; index < LOCK_STARTS_ECHO; index++) begin
      if (finished)
        return;
      lock_start(echo_lock_cases[index]);
    end
endtask

// ============================================================================
// Early lock peak
// ============================================================================
// The case puts the lock peak early in the correlator's period, so that the
// fractional correction taken at timing lock lands inside the first window
// after lock, and branch A's carrier is 0.41 carrier off. A common rotation
// measured across that correction must not reach the frequency word. Branch
// B is 1.18 carriers off, so it also takes an integer correction of +1.
task automatic test_early_peak();
  lock_start("early_peak", 0, 1);
endtask

// ============================================================================
// Acquisition again after memory BIST
// ============================================================================
// Both branches lock on the early peak case's channel with CONTROL at its
// reset value, which sends the 64QAM case in QPSK, so the frames before the
// BIST are judged by their headers alone. CONTROL is written during the run
// and is parked until it ends. Every frame after the BIST is judged.
// +case=NAME plays that case in place of bist_reacquire.
localparam real BIST_REACQUIRE_CYCLE = 2055535.0;

task automatic test_bist_reacquire();
  string       name;
  real         power_up;
  real         start;
  real         deadline;
  real         next;
  logic [15:0] control;
  logic [15:0] locked;

  if (!$value$plusargs("case=%s", name))
    name = "bist_reacquire";
  lock_load(name, 0, 1, control);
  expected_modulation = int'(CONTROL_RESET[3:2]);
  policy_headers_only = 1'b1;

  // Power-up and pad reset
  power_up = $realtime;
  adc_start(0, SOURCE_CASE, 0);
  adc_start(1, SOURCE_CASE, 0);
  restart_stream();

  // Locked and paired before the BIST
  start       = power_up + cycles_to_ns(BIST_REACQUIRE_CYCLE);
  deadline_ns = start + 200000.0;
  locked      = '0;
  next        = $realtime;
  while (!finished && next + SYMBOL_NS / 4.0 < start - 5000.0) begin
    next += SYMBOL_NS / 4.0;
    wait_until(next);
    read_status(locked);
  end
  if (locked[STATUS_LOCK_B:STATUS_TIMING_LOCK_A] != 4'hF || !seen_paired)
    report_error($sformatf("%s: STATUS 0x%04h and %0d frames before the BIST, not both locked with paired frames",
                           name, locked, frames_done));

  // BIST with CONTROL parked
  wait_until(start - 24.0 * 2.0 * SPI_HALF_NS);
  spi_write(REG_BIST_CONTROL, 16'h0001);
  start = spi_last_edge_time;
  $display("[%t] %s: BIST started %0.0f cycles after power-up", $realtime, name, (start - power_up) / period_ns);
  register_write(REG_CONTROL, control);
  spi_expect(REG_CONTROL, CONTROL_RESET, {name, ", CONTROL while parked"}, CONTROL_MASK);
  spi_expect(REG_STATUS, 16'h0200, {name, ", STATUS during the BIST"}, 16'h0E0F);
  spi_write(REG_IRQ_STATUS, IRQ_MASK);
  register_write(REG_IRQ_ENABLE, 16'h0001 << IRQ_BIST_DONE);

  deadline    = start + cycles_to_ns(BIST_MIN_CYCLES * 4.0);
  deadline_ns = deadline + 100000.0;
  while (irq !== 1'b1 && $realtime < deadline)
    #(1000.0);
  if (irq !== 1'b1)
    report_fatal($sformatf("%s: no BIST done interrupt within %0.0f cycles", name, BIST_MIN_CYCLES * 4.0));
  $display("[%t] %s: BIST done %0.0f cycles after power-up", $realtime, name, ($realtime - power_up) / period_ns);
  spi_expect(REG_BIST_STATUS, 16'h0C00, {name, ", BIST_STATUS"}, 16'h0FFF);
  bist_bits = 3'b110;
  spi_expect(REG_CONTROL, control, {name, ", CONTROL after the BIST"}, CONTROL_MASK);
  spi_write(REG_IRQ_STATUS, IRQ_MASK);
  register_write(REG_IRQ_ENABLE, 16'h0001 << IRQ_SYMBOL_OUT);

  // Every frame after it
  clear_stream_results();
  monitor_restart(1'b0);
  expected_modulation = case_modulation;
  policy_headers_only = 1'b0;
  lock_frames(name, power_up + case_samples * ADC_PERIOD_NS);
endtask
