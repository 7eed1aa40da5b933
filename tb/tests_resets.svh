// ============================================================================
// tests_resets.svh  Pad and soft resets in traffic and at random
// ============================================================================

localparam logic [15:0] SOFT_KINDS [5] = '{RESET_FRONT_A, RESET_FRONT_B, RESET_BACK, RESET_OUTPUT, RESET_MASK};
localparam real SPI_WRITE_LAST_EDGE_NS = 2.0 * SPI_HALF_NS + 23.0 * 2.0 * SPI_HALF_NS;
localparam real ALIVE_WAIT_NS = 18000.0;

// Core cycles from the end of a window's capture to a reset that lands in
// the middle of its load into the transform
localparam real LOAD_RESET_CYCLES = 1550.0;

// Output holds by RESET[3]: one released after the capture buffer has begun
// to overwrite the next symbol's window, and one of about four symbols
localparam real HOLD_RELEASE_CYCLES = 75000.0;
localparam real LONG_HOLD_CYCLES    = 500000.0;
localparam int  FRAMES_AFTER_HOLD   = 1;

// Release of a hold over a waiting symbol, in core cycles after the capture
// of that branch's next symbol ends. The rest of the held frame takes about
// 5,600 cycles more, so the combiner is free again near 17,600, halfway
// through the next symbol's write-back (from 11,400) and time filter (to
// 23,200).
localparam real UPDATE_RELEASE_CYCLES = 12000.0;

// The next falling edge of adc_a_clk that is at least lead_ns ahead. Both
// ADC clocks run at their nominal period in these tests.
function automatic real adc_a_fall_after(real lead_ns);
  real when;
  when = adc_next_fall[0];
  while (when < $realtime + lead_ns)
    when += adc_period_ns[0];
  return when;
endfunction

// Front ends deliver samples again: a branch whose crossing stuck would let
// its clock-alive watchdog expire within the wait.
task automatic check_front_ends(input string what);
  logic [15:0] status;
  #(ALIVE_WAIT_NS);
  read_status(status);
  if (status[STATUS_ALIVE_B:STATUS_ALIVE_A] != 2'b11)
    report_error($sformatf("%s: clock alive lost, STATUS 0x%04h", what, status));
  if (status[STATUS_OVERRUN_B:STATUS_OVERRUN_A] != 2'b00)
    report_error($sformatf("%s: overrun flagged, STATUS 0x%04h", what, status));
endtask

// A frame whose spi_cs_n falls less than 8 core cycles after rst_n rises may
// be served or ignored, but only whole, so ID reads as itself or as 0. The
// frames after it start later and must be served.
task automatic read_id_near_release(input string what);
  logic [15:0] data;
  spi_read(REG_ID, data);
  if (data !== ID_VALUE && data !== 16'h0000)
    report_error($sformatf("%s: ID read 0x%04h, neither served nor ignored whole", what, data));
endtask

// Pad reset of the minimum length whose release falls on a falling edge of
// adc_a_clk, so that a sample completes in the first cycle after it. An SPI
// read starts in that cycle too. A write may be in flight as the reset falls.
task automatic pad_reset_on_adc_edge(input string what, input bit read_during, input bit write_in_flight = 1'b0);
  real release_time;
  release_time = adc_a_fall_after(PAD_RESET_NS + 2000.0);
  fork
    if (write_in_flight) begin
      wait_until(release_time - PAD_RESET_NS - 600.0);
      spi_write(REG_IRQ_ENABLE, 16'h0055);
    end
    begin
      wait_until(release_time - PAD_RESET_NS);
      pad_reset(PAD_RESET_NS, read_during);
    end
  join
  @(posedge clk);
  read_id_near_release({what, ", first read after the pad reset"});
  check_registers({what, ", after the pad reset"});
endtask

// ============================================================================
// Output resets
// ============================================================================
// RESET[3] is set while bytes are on the bus. The monitor then hunts for the
// next header, and the output stays quiet from 40 core cycles after the
// setting write until 64 after the clearing one.
task automatic output_reset_set();
  spi_write(REG_RESET, RESET_OUTPUT);
  monitor_resync();
  quiet_from  = spi_last_edge_time + cycles_to_ns(40.0);
  quiet_until = 1.0e30;
endtask

task automatic output_reset_clear(input real release_time);
  wait_until(release_time - SPI_WRITE_LAST_EDGE_NS);
  spi_write(REG_RESET, 16'h0000);
  quiet_until = spi_last_edge_time + cycles_to_ns(64.0);
endtask

// One output reset at its minimum length in each core cycle of an out_clk
// period, so that the monitor of out_valid and out_data sees the registers
// cleared at every phase of out_clk
task automatic output_resets_by_phase();
  for (int phase = 0; phase < 4; phase++) begin
    while (out_valid !== 1'b1)
      #(10.0);
    @(negedge out_clk);
    #(cycles_to_ns(real'(phase) + 0.3));
    output_reset_set();
    output_reset_clear($realtime);
  end
endtask

// Output held from a frame on the bus, released either hold_cycles after
// the capture of the next symbol ends or hold_cycles after the hold starts
task automatic hold_output(input real hold_cycles, input bit from_capture);
  int symbol;
  while (frame_fill <= 400)
    #(200.0);
  symbol = last_symbol + 2;
  output_reset_set();
  if (from_capture) begin
    while (capture_end_time[0][symbol] == 0.0)
      #(1000.0);
    output_reset_clear(capture_end_time[0][symbol] + cycles_to_ns(hold_cycles));
  end
  else
    output_reset_clear(spi_last_edge_time + cycles_to_ns(hold_cycles));
  $display("[%t] output held for %0.0f cycles from a frame of symbol %0d", $realtime,
           (spi_last_edge_time - quiet_from) / period_ns + 40.0, symbol - 1);
endtask

// Output held from the middle of one branch's frame, while the other
// branch's next symbol becomes ready and waits behind it, until that branch
// updates its history with the symbol after. The waiting symbol has been
// released by its estimator by then and must not be sent, so the first frame
// after the hold carries a later symbol intact.
task automatic hold_over_waiting_symbol();
  int  branch;
  int  symbol;
  int  next [2];
  real next_end [2];
  int  frames_before;
  real limit;

  while (frame_fill <= 400)
    #(200.0);
  output_reset_set();

  // Branch whose capture ends next
  for (int index = 0; index < 2; index++) begin
    next[index] = 0;
    while (next[index] < case_symbols && capture_end_time[index][next[index]] != 0.0)
      next[index]++;
    next_end[index] = (next[index] > 0) ? capture_end_time[index][next[index] - 1] + SYMBOL_NS : 1.0e30;
  end
  branch = (next_end[1] < next_end[0]) ? 1 : 0;
  symbol = next[branch];
  if (symbol + 1 >= case_symbols) begin
    report_error($sformatf("case %s has no symbol left for the output hold", case_name));
    return;
  end

  while (capture_end_time[branch][symbol + 1] == 0.0)
    #(1000.0);
  output_reset_clear(capture_end_time[branch][symbol + 1] + cycles_to_ns(UPDATE_RELEASE_CYCLES));
  $display("[%t] output held for %0.0f cycles over symbol %0d of branch %s", $realtime,
           (spi_last_edge_time - quiet_from) / period_ns + 40.0, symbol, branch == 0 ? "A" : "B");

  frames_before = frames_done;
  limit = $realtime + 0.75 * SYMBOL_NS;
  while (frames_done == frames_before && $realtime < limit)
    #(1000.0);
  if (frames_done == frames_before)
    report_error("no frame within 0.75 symbols after the output hold");
  else if (frame_symbol[frames_before] == symbol)
    report_error($sformatf("symbol %0d of branch %s sent after its estimator released it", symbol,
                           branch == 0 ? "A" : "B"));
endtask

// ============================================================================
// Output hold after TMCC frame sync
// ============================================================================
// The hold starts once B17 is decoded and lasts 2.8 to 3.9 symbols, so
// that symbols are lost in the transform queue and more are held back after
// them. TMCC_STATUS must still name the frame position of every symbol sent
// afterwards, and TMCC_INFO0 to 2 must change with B67 alone.
localparam int TMCC_HOLD_FROM   = 17;
localparam int TMCC_INFO_FIRST  = 20;
localparam int TMCC_INFO_LAST   = 67;

function automatic bit sent_since(int symbol, int first_frame);
  for (int index = first_frame; index < frame_symbol.size(); index++)
    if (frame_symbol[index] == symbol)
      return 1'b1;
  return 1'b0;
endfunction

task automatic read_tmcc_info(output logic [47:0] info);
  spi_read(REG_TMCC_INFO0, info[15:0]);
  spi_read(REG_TMCC_INFO1, info[31:16]);
  spi_read(REG_TMCC_INFO2, info[47:32]);
endtask

// Bits of symbols sent after the hold whose previous symbol was sent too.
// A lost symbol and the first one after it carry no bit that can be judged.
task automatic check_tmcc_info(input logic [47:0] info, input int first_frame);
  int symbol;
  int judged;
  judged = 0;
  for (int place = TMCC_INFO_FIRST; place <= TMCC_INFO_LAST; place++) begin
    symbol = last_symbol - (TMCC_INFO_LAST - place);
    if (!sent_since(symbol, first_frame) || !sent_since(symbol - 1, first_frame))
      continue;
    judged++;
    if (info[place - TMCC_INFO_FIRST] !== tmcc_memory[symbol][0])
      report_error($sformatf("TMCC_INFO 0x%012h: B%0d (symbol %0d) decoded as %b, sent %b", info, place, symbol,
                             info[place - TMCC_INFO_FIRST], tmcc_memory[symbol][0]));
  end
  $display("[%t] TMCC_INFO 0x%012h at B%0d, %0d of its bits judged", $realtime, info, TMCC_INFO_LAST, judged);
endtask

task automatic hold_after_frame_sync();
  logic [15:0] tmcc_status;
  logic [15:0] interrupts;
  logic [47:0] info_before;
  logic [47:0] info;
  real         hold_ns;
  real         limit;
  int          handled;
  int          first_frame;
  int          position;
  bit          gap_seen;
  bit          info_checked;

  limit = $realtime + real'(case_symbols - last_symbol + 1) * SYMBOL_NS;
  if (deadline_ns < limit + 200000.0)
    deadline_ns = limit + 200000.0;

  // Frames up to B17
  handled = frames_done;
  while (int'(tmcc_memory[last_symbol][15:8]) != TMCC_HOLD_FROM && $realtime < limit) begin
    #(1000.0);
    if (frames_done > handled) begin
      handled = frames_done;
      follow_frame("tmcc_hold");
    end
  end
  spi_expect(REG_TMCC_STATUS, 16'h0100 | 16'(TMCC_HOLD_FROM), "TMCC_STATUS before the output hold");
  read_tmcc_info(info_before);
  spi_read(REG_IRQ_STATUS, interrupts);
  if (interrupts[IRQ_TMCC])
    report_error($sformatf("IRQ_STATUS 0x%04h shows a TMCC update before B%0d", interrupts, TMCC_INFO_LAST));

  // Hold
  hold_ns = SYMBOL_NS * (2.8 + 1.1 * real'($urandom_range(0, 1000)) / 1000.0);
  output_reset_set();
  output_reset_clear(spi_last_edge_time + hold_ns);
  policy_paired_after_first = 1'b0;
  $display("[%t] output held for %0.2f symbols after B%0d", $realtime, hold_ns / SYMBOL_NS, TMCC_HOLD_FROM);

  // Frames after the hold up to B67. The symbols are lost in one gap, and
  // the TMCC bits are judged from the first symbol after it.
  first_frame  = frames_done;
  handled      = frames_done;
  gap_seen     = 1'b0;
  info_checked = 1'b0;
  while (!info_checked && $realtime < limit) begin
    #(1000.0);
    if (frames_done == handled)
      continue;
    handled = frames_done;
    if (last_symbol != symbol_before_last + 1) begin
      first_symbol_since_reset = last_symbol;
      gap_seen = 1'b1;
    end
    position = int'(tmcc_memory[last_symbol][15:8]);

    wait_until(last_frame_end + cycles_to_ns(1000.0));
    spi_read(REG_TMCC_STATUS, tmcc_status);
    read_tmcc_info(info);
    spi_read(REG_IRQ_STATUS, interrupts);
    $display("[%t]   symbol %0d at B%0d: TMCC_STATUS 0x%04h, TMCC_INFO 0x%012h, IRQ_STATUS 0x%04h", $realtime,
             last_symbol, position, tmcc_status, info, interrupts);
    if (tmcc_status[8:0] !== {1'b1, 8'(position)})
      report_error($sformatf("TMCC_STATUS 0x%04h after the output hold, with symbol %0d at B%0d the newest decoded",
                             tmcc_status, last_symbol, position));
    if (position < TMCC_INFO_LAST) begin
      if (interrupts[IRQ_TMCC] || info !== info_before)
        report_error($sformatf("TMCC_INFO 0x%012h and IRQ_STATUS 0x%04h changed by B%0d, before B%0d", info,
                               interrupts, position, TMCC_INFO_LAST));
    end
    else if (position == TMCC_INFO_LAST) begin
      if (!interrupts[IRQ_TMCC])
        report_error($sformatf("IRQ_STATUS 0x%04h lacks the TMCC update at B%0d", interrupts, TMCC_INFO_LAST));
      check_tmcc_info(info, first_frame);
      info_checked = 1'b1;
    end
    else begin
      report_error($sformatf("symbol %0d at B%0d sent, but none at B%0d", last_symbol, position, TMCC_INFO_LAST));
      info_checked = 1'b1;
    end
    follow_frame("tmcc_hold");
    if (!gap_seen)
      after_resync = 1'b1;
  end
  if (!gap_seen)
    report_error($sformatf("no symbol lost in the output hold of %0.2f symbols", hold_ns / SYMBOL_NS));
  if (!info_checked)
    report_error($sformatf("case %s ended before B%0d was sent after the output hold", case_name, TMCC_INFO_LAST));
endtask

// ============================================================================
// Resets alone in traffic
// ============================================================================
task automatic test_resets();
  logic [15:0] status;
  logic [15:0] data;
  real         limit;
  int          handled;
  int          step;
  real         quiet_end;
  bit          skips_allowed;
  int          frames_at_release;

  // Resets at random points of the transfer come first, so that the stream
  // below also shows that both branches still lock after them
  random_resets();

  load_case("workload");
  expected_modulation = case_modulation;
  adc_start(0, SOURCE_CASE);
  adc_start(1, SOURCE_CASE);
  #(20000.0);

  // Pad reset with a write in flight, then one with a read while it is held
  register_write(REG_CONTROL, CONTROL_RESET | 16'h0100);
  register_write(REG_IRQ_ENABLE, IRQ_MASK);
  pad_reset_on_adc_edge("pad reset with a write in flight", 1'b0, 1'b1);
  spi_expect(REG_IRQ_ENABLE, 16'h0000, "write cut by the pad reset", IRQ_MASK);
  register_write(REG_CONTROL, CONTROL_RESET | 16'h0100);
  pad_reset_on_adc_edge("pad reset with a read", 1'b1);
  check_front_ends("pad resets in traffic");

  // Soft resets alone before lock, with reads while they are held
  register_write(REG_SCRATCH, 16'h6E0D);
  register_write(REG_IRQ_ENABLE, 16'h0001 << IRQ_SYMBOL_OUT);
  for (int index = 0; index < 4; index++) begin
    spi_write(REG_RESET, SOFT_KINDS[index]);
    spi_expect(REG_RESET, SOFT_KINDS[index], "RESET while held", RESET_MASK);
    read_status(status);
    if (status[STATUS_OVERRUN_B:STATUS_OVERRUN_A] != 2'b00)
      report_error($sformatf("overrun during soft reset 0x%0h, STATUS 0x%04h", SOFT_KINDS[index], status));
    spi_write(REG_RESET, 16'h0000);
    check_registers($sformatf("soft reset 0x%0h", SOFT_KINDS[index]));
    soft_reset(SOFT_KINDS[index]);
    check_registers($sformatf("soft reset 0x%0h at minimum length", SOFT_KINDS[index]));
  end
  check_front_ends("soft resets before lock");

  // The stream locks, and each reset is applied in the middle of the output
  limit = $realtime + case_samples * ADC_PERIOD_NS;
  deadline_ns = limit + 2.0 * SYMBOL_NS;
  handled = 0;
  step = 0;
  quiet_end = 0.0;
  skips_allowed = 1'b0;
  frames_at_release = 0;
  while (step < 6 && $realtime < limit) begin
    #(1000.0);
    if (frames_done > handled) begin
      handled = frames_done;

      // After an output hold a symbol that could not be delivered may be
      // left out, and the TMCC bits are judged from the first symbol after
      // the gap, whose reference is lost
      if (skips_allowed && last_symbol != symbol_before_last + 1)
        first_symbol_since_reset = last_symbol;
      if (quiet_end == 0.0)
        follow_frame("resets");
      if (skips_allowed)
        after_resync = 1'b1;
      if (!seen_paired)
        continue;

      case (step)
        // Output interface, cut in the middle of the next frame, once in
        // each core cycle of an out_clk period
        0: begin
          while (frame_fill <= 400)
            #(200.0);
          output_resets_by_phase();
          $display("[%t] output interface reset", $realtime);
          step = 1;
        end

        // Output held until 75,000 cycles after the capture of the next
        // symbol ends, then for about four symbols. Every frame after a
        // hold must carry a transmitted symbol intact.
        1: begin
          hold_output(HOLD_RELEASE_CYCLES, 1'b1);
          skips_allowed     = 1'b1;
          frames_at_release = frames_done;
          step = 2;
        end
        2: if (frames_done >= frames_at_release + FRAMES_AFTER_HOLD) begin
          hold_output(LONG_HOLD_CYCLES, 1'b0);
          frames_at_release = frames_done;
          step = 3;
        end

        // Front end A, while the transform loads A's next window: the load
        // is abandoned and branch B goes on alone
        3: if (frames_done >= frames_at_release + FRAMES_AFTER_HOLD) begin
          skips_allowed = 1'b0;
          after_resync  = 1'b0;
          while (capture_end_time[0][last_symbol + 1] == 0.0)
            #(100.0);
          wait_until(capture_end_time[0][last_symbol + 1] + cycles_to_ns(LOAD_RESET_CYCLES) - SPI_WRITE_LAST_EDGE_NS);
          soft_reset(RESET_FRONT_A);
          read_status(status);
          if (status[STATUS_TIMING_LOCK_A] || status[STATUS_LOCK_A])
            report_error($sformatf("branch A still locked after its front-end reset, STATUS 0x%04h", status));
          if (!status[STATUS_TIMING_LOCK_B] || !status[STATUS_LOCK_B])
            report_error($sformatf("branch B lost lock in the front-end A reset, STATUS 0x%04h", status));
          // A's previous symbol has left the chip and its current one is
          // never transformed, so every frame that starts after the reset
          // carries branch B alone
          policy_paired_after_first = 1'b0;
          policy_lost_branch = 0;
          policy_lost_after  = $realtime + 0.1 * SYMBOL_NS;
          $display("[%t] front end A reset", $realtime);
          step = 4;
        end

        // Back end, read while held: output stops, front end B keeps timing
        4: if (frames_after_loss > 0) begin
          spi_write(REG_RESET, RESET_BACK);
          monitor_restart(1'b1);
          quiet_from  = spi_last_edge_time + cycles_to_ns(200.0);
          quiet_until = 1.0e30;
          read_status(status);
          if (status[STATUS_LOCK_B:STATUS_LOCK_A] != 2'b00 || status[STATUS_FRAME_SYNC])
            report_error($sformatf("back end reset held, STATUS 0x%04h", status));
          if (!status[STATUS_TIMING_LOCK_B])
            report_error($sformatf("front end B lost timing in the back-end reset, STATUS 0x%04h", status));
          spi_expect(REG_SYMBOLS, 16'h0000, "SYMBOLS while the back end is held");
          spi_write(REG_RESET, 16'h0000);

          // Bytes in flight drain within 0.35 symbols, and lock takes
          // several symbols, so the output must stay quiet meanwhile
          quiet_end   = $realtime + 0.5 * SYMBOL_NS;
          quiet_until = quiet_end;
          $display("[%t] back end reset", $realtime);
          step = 5;
        end

        default: ;
      endcase
    end
    if (step == 5 && $realtime > quiet_end) begin
      read_status(status);
      if (!status[STATUS_TIMING_LOCK_B])
        report_error($sformatf("timing lock B lost after the back-end reset, STATUS 0x%04h", status));
      pad_reset_on_adc_edge("pad reset after lock", 1'b1);
      read_status(status);
      if (status[STATUS_TIMING_LOCK_B:STATUS_TIMING_LOCK_A] != 2'b00)
        report_error($sformatf("timing lock kept through the pad reset, STATUS 0x%04h", status));
      step = 6;
    end
  end
  if (step < 6)
    report_error($sformatf("case %s ended at reset step %0d", case_name, step));
endtask

// ============================================================================
// Front-end reset with a symbol waiting for its partner
// ============================================================================
// The branch whose capture ends first (B with +lead_b_ns) is reset once its
// symbol is ready, while the other branch's symbol is still in the
// transform or the filter. The symbol must go out once, from the other
// branch alone, and the next symbol after it.
localparam real PENDING_RESET_CYCLES = 18000.0;

task automatic test_pending_reset(input string test);
  int  first;
  int  other;
  int  symbol;
  int  frames_before;
  int  handled;
  int  sent;
  real limit;

  first  = $test$plusargs("lead_b_ns=") ? 1 : 0;
  other  = 1 - first;
  symbol = last_symbol + 1;
  if (symbol + 1 >= case_symbols) begin
    report_error($sformatf("case %s has no symbol left for the front-end reset after symbol %0d", case_name, last_symbol));
    return;
  end
  while (capture_end_time[other][symbol] == 0.0)
    #(1000.0);
  wait_until(capture_end_time[other][symbol] + cycles_to_ns(PENDING_RESET_CYCLES) - SPI_WRITE_LAST_EDGE_NS);
  soft_reset(first == 0 ? RESET_FRONT_A : RESET_FRONT_B);
  $display("[%t] front end %s reset with symbol %0d pending", $realtime, first == 0 ? "A" : "B", symbol);
  policy_paired_after_first = 1'b0;
  policy_lost_branch        = first;
  policy_lost_after         = $realtime;

  frames_before = frames_done;
  handled       = frames_done;
  limit         = $realtime + 2.5 * SYMBOL_NS;
  if (deadline_ns < limit + 100000.0)
    deadline_ns = limit + 100000.0;
  while (frames_done < frames_before + 2 && $realtime < limit) begin
    #(1000.0);
    if (frames_done > handled) begin
      handled = frames_done;
      follow_frame(test);
    end
  end
  sent = 0;
  foreach (frame_symbol[index])
    if (index >= frames_before && frame_symbol[index] == symbol)
      sent++;
  if (sent != 1)
    report_error($sformatf("symbol %0d sent %0d times after front end %s was reset with it pending", symbol, sent,
                           first == 0 ? "A" : "B"));
  if (frames_done < frames_before + 2)
    report_error($sformatf("%0d frames after the front-end reset, 2 expected", frames_done - frames_before));

  // A case that follows in the same run keeps both branches
  policy_lost_branch = -1;
  policy_lost_after  = 1.0e30;
endtask

// ============================================================================
// Resets at random points of the ADC-to-core transfer
// ============================================================================
task automatic randomize_registers();
  register_write(REG_IRQ_ENABLE, 16'($urandom()));
  register_write(REG_SCRATCH, 16'($urandom()));
  register_write(REG_CONTROL, (CONTROL_RESET & ~16'h0F0C) | (16'($urandom_range(0, 2)) << 2) | (16'($urandom_range(0, 15)) << 8));
  $display("[%t] CONTROL 0x%04h, IRQ_ENABLE 0x%04h, SCRATCH 0x%04h", $realtime, shadow_control, shadow_irq_enable, shadow_scratch);
endtask

task automatic random_resets();
  real         edge_time;
  int          offset;
  logic [15:0] bits;
  logic [15:0] data;
  int          steps;

  if (!$value$plusargs("resets=%d", steps))
    steps = 30;
  deadline_ns = 20.0e6;
  adc_start(0, SOURCE_RANDOM);
  adc_start(1, SOURCE_RANDOM);
  randomize_registers();
  #($urandom_range(0, 20000));

  // Pad reset asserted in each core cycle of an ADC sample period, with a
  // read in flight as it falls, and every third time the soft resets set as
  // well. Its release, 2 us later, sweeps the period as well.
  for (offset = 0; offset < steps; offset++) begin
    if (offset % 3 == 0)
      spi_write(REG_RESET, RESET_MASK);
    edge_time = adc_a_fall_after(SPI_WRITE_LAST_EDGE_NS + 200.0) + cycles_to_ns(offset);
    fork
      begin
        wait_until(edge_time - 600.0);
        spi_read(REG_STATUS, data);
      end
      begin
        wait_until(edge_time);
        rst_n = 1'b0;
      end
    join
    wait_until(edge_time + PAD_RESET_NS);
    rst_n = 1'b1;
    registers_after_pad_reset();
    @(posedge clk);
    read_id_near_release($sformatf("first read after pad reset %0d", offset));
    check_registers($sformatf("pad reset %0d", offset));
    spi_expect(REG_RESET, 16'h0000, $sformatf("RESET after pad reset %0d", offset), RESET_MASK);
    check_front_ends($sformatf("pad reset %0d", offset));
    randomize_registers();
  end

  // Soft resets, alone and together, landing in each core cycle of an ADC
  // sample period
  for (offset = 0; offset < steps; offset++) begin
    bits = SOFT_KINDS[offset % 5];
    edge_time = adc_a_fall_after(SPI_WRITE_LAST_EDGE_NS + 200.0) + cycles_to_ns(offset);
    wait_until(edge_time - SPI_WRITE_LAST_EDGE_NS);
    soft_reset(bits);
    check_registers($sformatf("soft reset 0x%0h at offset %0d", bits, offset));
    check_front_ends($sformatf("soft reset 0x%0h at offset %0d", bits, offset));
  end
endtask

task automatic test_reset_random();
  logic [15:0] status;
  real         limit;

  random_resets();

  // Both branches still find symbol timing in a real stream
  load_case("workload");
  adc_start(0, SOURCE_CASE);
  adc_start(1, SOURCE_CASE);
  limit = $realtime + 7.0 * SYMBOL_NS;
  deadline_ns = limit + 100000.0;
  do begin
    #(50000.0);
    read_status(status);
  end while (status[STATUS_TIMING_LOCK_B:STATUS_TIMING_LOCK_A] != 2'b11 && $realtime < limit);
  if (status[STATUS_TIMING_LOCK_B:STATUS_TIMING_LOCK_A] != 2'b11)
    report_error($sformatf("no timing lock on both branches after the resets, STATUS 0x%04h", status));
  else
    $display("[%t] both branches timing-locked after the resets", $realtime);
endtask
