// ============================================================================
// tests_echo.svh  Static echo starts from power-up in 64QAM
// ============================================================================

// Each start is a power-up into a noise-free 64QAM case with one static path
// and an echo inside the guard on each branch, with no offsets. Both ADC
// clocks play the case from the assertion of the pad reset, and CONTROL is
// written to 0x021B after the release. Every frame from the first after lock
// is judged, frames sent alone included, up to the first paired frame and
// the two after it.
localparam int          ECHO_LOCK_STARTS   = 3;
localparam int          ECHO_PAIRED_FRAMES = 3;
localparam logic [15:0] ECHO_CONTROL       = 16'h021B;

string echo_lock_cases [ECHO_LOCK_STARTS] = '{"echo_start_1", "echo_start_2", "echo_start_3"};

// Every carrier must reach the floor of the hard-decision check, so that
// hard_percent at 100 holds every decision of every data carrier.
task automatic echo_check_floor(input string name);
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

task automatic echo_lock_start(input string name);
  real power_up;
  real end_time;
  int  handled;
  int  frames_at_pairing;
  int  first_symbol;

  adc_stop_low(0);
  adc_stop_low(1);
  load_case(name);
  expected_modulation = case_modulation;
  echo_check_floor(name);
  if (((CONTROL_RESET & ~16'h0F0C) | 16'(case_modulation << 2) | 16'(case_csi_shift << 8)) != ECHO_CONTROL)
    report_fatal($sformatf("%s: modulation %0d and CSI shift %0d do not fit CONTROL 0x%04h", name, case_modulation,
                           case_csi_shift, ECHO_CONTROL));

  // Expectations of a two-branch stream
  hard_percent              = 100;
  policy_every_sign         = 1'b1;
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
  expected_offset           = '{0, 0};

  // Power-up and pad reset
  power_up = $realtime;
  adc_start(0, SOURCE_CASE, 0);
  adc_start(1, SOURCE_CASE, 0);
  restart_stream();
  register_write(REG_CONTROL, ECHO_CONTROL);
  register_write(REG_IRQ_ENABLE, 16'h0001 << IRQ_SYMBOL_OUT);

  // Frames until two after the first paired one
  end_time          = power_up + case_samples * ADC_PERIOD_NS;
  deadline_ns       = end_time + 200000.0;
  handled           = 0;
  frames_at_pairing = 0;
  while (!finished && !(seen_paired && frames_done - frames_at_pairing >= ECHO_PAIRED_FRAMES)
         && $realtime < end_time) begin
    #(1000.0);
    if (frames_done > handled) begin
      handled = frames_done;
      if (!seen_paired)
        frames_at_pairing = frames_done;
      follow_frame("echo_start");
    end
  end
  if (finished)
    return;

  if (!seen_paired)
    report_error($sformatf("%s: no paired frame in %0d frames, the last of symbol %0d of %0d", name, frames_done,
                           last_symbol, case_symbols));
  else if (frames_done - frames_at_pairing < ECHO_PAIRED_FRAMES)
    report_error($sformatf("%s: %0d frames from the first paired one before the case ended, %0d wanted", name,
                           frames_done - frames_at_pairing, ECHO_PAIRED_FRAMES));
  first_symbol = frame_symbol.size() > 0 ? frame_symbol[0] : -1;
  $display("[%t] %s: %0d frames, symbols %0d to %0d, %0d sent before the first paired frame", $realtime, name,
           frames_done, first_symbol, last_symbol, frames_at_pairing);
endtask

// +case=NAME plays that case alone
task automatic test_echo_lock_starts();
  string name;
  if ($value$plusargs("case=%s", name))
    echo_lock_start(name);
  else
    for (int index = 0; index < ECHO_LOCK_STARTS; index++) begin
      if (finished)
        return;
      echo_lock_start(echo_lock_cases[index]);
    end
  policy_every_sign = 1'b0;
endtask
