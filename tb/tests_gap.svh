// ============================================================================
// tests_gap.svh  ADC clock gaps while both branches are locked
// ============================================================================

// The gaps are played on the noise-free adc_gap case after a pad reset, with
// CONTROL at its reset value and both ADC clocks from power-up, in step with a
// broadcast whose sample 0 comes at power-up. The broadcast goes on while a
// clock is stopped, so the samples of the gap are lost and the restarted
// clock takes the sample that the broadcast has reached.
//
// Lock from the new samples needs a peak on a whole symbol of them and two
// offset decisions, each on the windows of two symbols placed by that peak,
// so it comes three symbols after the restart at the earliest. A lock within
// two symbols rests on timing from before the gap.
localparam int  GAPS             = 2;
localparam int  GAP_FIRST_LOCK   = 2;
localparam int  GAP_LOCK_LIMIT   = 14;
localparam int  GAP_PAIRED_LIMIT = 18;
localparam int  GAP_FRAMES       = 2;
localparam real GAP_ALIVE_CYCLES = 2304.0;
localparam real GAP_AFTER_FRAMES = -1.0;

localparam int  GAP_WAITING      = 0;
localparam int  GAP_STOPPED      = 1;
localparam int  GAP_RESTARTED    = 2;

string gap_names         [GAPS]    = '{"both_clocks", "clock_a"};
bit    gap_stopped       [GAPS][2] = '{'{1'b1, 1'b1}, '{1'b1, 1'b0}};
real   gap_stop_cycle    [GAPS]    = '{3338818.0, GAP_AFTER_FRAMES};
real   gap_length_cycles [GAPS]    = '{429375.0, 353500.0};

real   gap_restart_time  = -1.0;
real   gap_origin [2]    = '{-1.0, -1.0};

// ============================================================================
// Clocks
// ============================================================================
// A clock stops after a falling edge, so that no I waits for its Q across
// the gap.
task automatic gap_stop_clock(input int branch);
  wait (adc_clock_pin[branch] === 1'b0);
  adc_enable[branch] = 1'b0;
endtask

task automatic gap_restart_clock(input int branch, input real power_up);
  adc_start(branch, SOURCE_CASE, int'(($realtime - power_up) / ADC_PERIOD_NS));
  wait (adc_clock_pin[branch] === 1'b1);
  gap_origin[branch] = $realtime;
endtask

task automatic gap_clocks(input real power_up, input real stop_time, input bit stopped [2], input real length_cycles);
  string clocks;
  int    first;
  int    stop_index;
  clocks = stopped[0] && stopped[1] ? "A and B" : (stopped[0] ? "A" : "B");
  first  = stopped[0] ? 0 : 1;
  wait_until(stop_time);
  fork
    if (stopped[0])
      gap_stop_clock(0);
    if (stopped[1])
      gap_stop_clock(1);
  join
  stop_index = adc_index[first];
  $display("[%t] ADC clock %s stopped, %0.0f cycles after power-up", $realtime, clocks, (stop_time - power_up) / period_ns);

  wait_until(stop_time + cycles_to_ns(length_cycles));
  fork
    if (stopped[0])
      gap_restart_clock(0, power_up);
    if (stopped[1])
      gap_restart_clock(1, power_up);
  join
  gap_restart_time = $realtime;
  $display("[%t] ADC clock %s started again, %0.2f segment samples lost", $realtime, clocks,
           real'(adc_index[first] - stop_index) / 4.0);
endtask

function automatic string gap_time(real when, real origin);
  if (when < 0.0)
    return "none";
  return $sformatf("%0.2f", (when - origin) / MEASURE_SYMBOL_NS);
endfunction

// ============================================================================
// Test
// ============================================================================
// Both ADC clocks stop at a fixed cycle after power-up, and once the branches
// have locked again and sent the frames wanted, the clock of branch A stops
// alone. Lock after each restart is held to the limits of a clean start,
// counted from the restarted clock's first edge.
task automatic test_adc_gaps();
  string       name;
  string       branch_name;
  bit          stopped [2];
  int          gap;
  int          phase;
  real         power_up;
  real         stop_time;
  real         end_time;
  real         next;
  real         wake;
  real         fetched;
  real         later_origin;
  real         lock_time [2];
  real         first_paired;
  logic [15:0] status;
  logic [15:0] status_before;
  logic [15:0] offset;
  int          handled;
  int          paired_after;
  bit          alive_checked;
  bit          offset_reported;
  bit          keeps_lock [2];
  bit          gap_done;

  adc_stop_low(0);
  adc_stop_low(1);
  load_case("adc_gap");
  expected_modulation = case_modulation;
  if (case_modulation != int'(CONTROL_RESET[3:2]) || case_csi_shift != int'(CONTROL_RESET[11:8]))
    report_fatal("case adc_gap does not fit CONTROL at its reset value");

  // Expectations of a clean case
  adc_ppm           = '{0.0, 0.0};
  adc_data_delay_ns = '{ADC_DATA_DELAY_NS, ADC_DATA_DELAY_NS};
  expected_offset   = '{0, 0};
  expected_freq     = '{16'h0000, 16'h0000};
  freq_expected     = '{1'b1, 1'b1};
  freq_tolerance    = 16;
  noise_limit       = 0;
  hard_percent      = 100;
  stop_b            = 1'b0;
  b_stopped         = 1'b0;
  policy_paired_after_first = 1'b1;
  policy_no_lock_b          = 1'b0;
  policy_against_branch_a   = 1'b0;
  policy_lost_branch        = -1;
  policy_lost_after         = 1.0e30;
  policy_twice              = 1'b0;
  policy_mirror             = 1'b0;
  policy_every_sign         = 1'b0;

  // Power-up and pad reset
  power_up = $realtime;
  adc_start(0, SOURCE_CASE, 0);
  adc_start(1, SOURCE_CASE, 0);
  restart_stream();
  register_write(REG_IRQ_ENABLE, 16'h0001 << IRQ_SYMBOL_OUT);

  end_time        = power_up + (case_samples - ADC_SYMBOL) * ADC_PERIOD_NS;
  deadline_ns     = end_time + 200000.0;
  gap             = 0;
  phase           = GAP_WAITING;
  stop_time       = power_up + cycles_to_ns(gap_stop_cycle[0]);
  name            = gap_names[0];
  stopped         = gap_stopped[0];
  lock_time       = '{-1.0, -1.0};
  first_paired    = -1.0;
  later_origin    = 0.0;
  paired_after    = 0;
  alive_checked   = 1'b0;
  keeps_lock      = '{1'b0, 1'b0};
  handled         = 0;
  status_before   = '0;
  offset_reported = 1'b0;
  gap_restart_time = -1.0;
  fork
    gap_clocks(power_up, stop_time, stopped, gap_length_cycles[0]);
  join_none

  next = $realtime;
  while (!finished && gap < GAPS && $realtime < end_time) begin
    // Frames
    if (frames_done > handled) begin
      handled = frames_done;
      if (phase == GAP_STOPPED && stopped[0] && stopped[1] && frame_start_time > stop_time + 1.25 * MEASURE_SYMBOL_NS)
        report_error($sformatf("%s: frame %0d sent while both ADC clocks are stopped", name, frames_done - 1));
      follow_frame("adc_gap");
      if (phase == GAP_RESTARTED && last_flags[5]) begin
        paired_after++;
        if (first_paired < 0.0) begin
          first_paired = frame_start_time;
          if (first_paired > later_origin + GAP_PAIRED_LIMIT * MEASURE_SYMBOL_NS) begin
            report_error($sformatf("%s: first paired frame %s symbols after the ADC clocks started again, beyond %0d",
                                   name, gap_time(first_paired, later_origin), GAP_PAIRED_LIMIT));
            break;
          end
        end
      end
    end

    // Status and integer offset
    read_status(status);
    fetched = spi_fetch_time;
    spi_read(REG_OFFSET, offset);
    for (int branch = 0; branch < 2; branch++)
      if (!offset_reported && offset[4 * branch +: 3] != 3'd0 && offset[4 * branch +: 3] != 3'(expected_offset[branch])) begin
        report_error($sformatf("%s: OFFSET 0x%04h, branch %s corrected by %0d carriers, case offset %0d", name, offset,
                               branch == 0 ? "A" : "B", $signed(offset[4 * branch +: 3]), expected_offset[branch]));
        offset_reported = 1'b1;
      end

    // Stop, with both branches locked and paired
    if (phase == GAP_WAITING && fetched >= stop_time) begin
      phase = GAP_STOPPED;
      if (status_before[STATUS_LOCK_B:STATUS_LOCK_A] != 2'b11 || !seen_paired)
        report_error($sformatf("%s: STATUS 0x%04h before the stop, not both locked with paired frames", name,
                               status_before));
      policy_paired_after_first = 1'b0;
      if (!(stopped[0] && stopped[1])) begin
        policy_lost_branch = stopped[0] ? 0 : 1;
        policy_lost_after  = stop_time + 1.25 * MEASURE_SYMBOL_NS;
      end
      for (int branch = 0; branch < 2; branch++)
        if (stopped[branch])
          keeps_lock[branch] = 1'b0;
    end
    if (phase == GAP_WAITING)
      status_before = status;

    // Clock alive and lock of a stopped branch fall, and a lock taken again
    // holds
    if (phase == GAP_STOPPED && !alive_checked && fetched >= stop_time + cycles_to_ns(GAP_ALIVE_CYCLES)) begin
      for (int branch = 0; branch < 2; branch++)
        if (stopped[branch] && (status[STATUS_ALIVE_A + branch] || status[STATUS_LOCK_A + branch]))
          report_error($sformatf("%s: STATUS 0x%04h %0.0f cycles after ADC clock %s stopped, clock alive or lock still set",
                                 name, status, (fetched - stop_time) / period_ns, branch == 0 ? "A" : "B"));
      alive_checked = 1'b1;
    end
    for (int branch = 0; branch < 2; branch++)
      if (keeps_lock[branch] && !status[STATUS_LOCK_A + branch]) begin
        report_error($sformatf("%s: STATUS 0x%04h, branch %s lost its lock", name, status, branch == 0 ? "A" : "B"));
        keeps_lock[branch] = 1'b0;
      end

    // Restart
    if (phase == GAP_STOPPED && gap_restart_time >= 0.0) begin
      phase = GAP_RESTARTED;
      if (!alive_checked)
        report_error($sformatf("%s: STATUS not read between the stop and the restart", name));
      for (int branch = 0; branch < 2; branch++)
        if (stopped[branch] && gap_origin[branch] > later_origin)
          later_origin = gap_origin[branch];
      seen_paired               = 1'b0;
      policy_paired_after_first = 1'b1;
      policy_lost_branch        = -1;
      policy_lost_after         = 1.0e30;
      if (stopped[0] && stopped[1]) begin
        after_resync             = 1'b1;
        first_symbol_since_reset = -1;
      end
    end

    // Lock and pairing again within the limits
    if (phase == GAP_RESTARTED) begin
      gap_done = 1'b0;
      for (int branch = 0; branch < 2; branch++) begin
        if (!stopped[branch] || lock_time[branch] >= 0.0)
          continue;
        branch_name = branch == 0 ? "A" : "B";
        if (status[STATUS_LOCK_A + branch]) begin
          lock_time[branch]  = fetched;
          keeps_lock[branch] = 1'b1;
          if (fetched < gap_origin[branch] + GAP_FIRST_LOCK * MEASURE_SYMBOL_NS)
            report_error($sformatf("%s: branch %s locked %s symbols after its ADC clock started again, before its timing can rest on the new samples",
                                   name, branch_name, gap_time(fetched, gap_origin[branch])));
          else if (fetched > gap_origin[branch] + GAP_LOCK_LIMIT * MEASURE_SYMBOL_NS)
            report_error($sformatf("%s: branch %s locked %s symbols after its ADC clock started again, beyond %0d", name,
                                   branch_name, gap_time(fetched, gap_origin[branch]), GAP_LOCK_LIMIT));
        end
        else if (fetched > gap_origin[branch] + GAP_LOCK_LIMIT * MEASURE_SYMBOL_NS) begin
          report_error($sformatf("%s: branch %s not locked %0d symbols after its ADC clock started again", name,
                                 branch_name, GAP_LOCK_LIMIT));
          gap_done = 1'b1;
        end
      end
      if (first_paired < 0.0 && $realtime > later_origin + GAP_PAIRED_LIMIT * MEASURE_SYMBOL_NS) begin
        report_error($sformatf("%s: no paired frame %0d symbols after the ADC clocks started again", name,
                               GAP_PAIRED_LIMIT));
        gap_done = 1'b1;
      end
      if (gap_done)
        break;

      // Next gap, from the frame just checked
      if (paired_after >= GAP_FRAMES && (!stopped[0] || lock_time[0] >= 0.0) && (!stopped[1] || lock_time[1] >= 0.0)) begin
        $display("[%t] %s: lock A %s B %s (limit %0d), first paired frame %s (limit %0d) symbols after the restart",
                 $realtime, name, stopped[0] ? gap_time(lock_time[0], gap_origin[0]) : "kept",
                 stopped[1] ? gap_time(lock_time[1], gap_origin[1]) : "kept", GAP_LOCK_LIMIT,
                 gap_time(first_paired, later_origin), GAP_PAIRED_LIMIT);
        gap++;
        if (gap < GAPS) begin
          phase            = GAP_WAITING;
          name             = gap_names[gap];
          stopped          = gap_stopped[gap];
          stop_time        = gap_stop_cycle[gap] == GAP_AFTER_FRAMES ? $realtime
                                                                     : power_up + cycles_to_ns(gap_stop_cycle[gap]);
          lock_time        = '{-1.0, -1.0};
          first_paired     = -1.0;
          later_origin     = 0.0;
          paired_after     = 0;
          alive_checked    = 1'b0;
          status_before    = status;
          gap_restart_time = -1.0;
          gap_origin       = '{-1.0, -1.0};
          fork
            gap_clocks(power_up, stop_time, stopped, gap_length_cycles[gap]);
          join_none
        end
      end
    end

    // Next read, and one just after the stop for clock alive
    if (next < $realtime)
      next = $realtime;
    next += MEASURE_SYMBOL_NS / 16.0;
    wake  = next;
    if (phase != GAP_RESTARTED && !alive_checked && stop_time + cycles_to_ns(GAP_ALIVE_CYCLES) > $realtime
        && stop_time + cycles_to_ns(GAP_ALIVE_CYCLES) < wake)
      wake = stop_time + cycles_to_ns(GAP_ALIVE_CYCLES);
    wait_until(wake);
    next = wake;
  end

  if (gap < GAPS && !finished && $realtime >= end_time)
    report_error($sformatf("%s: case adc_gap ended before %0d paired frames after the restart (%0d frames in all)", name,
                           GAP_FRAMES, frames_done));
endtask
