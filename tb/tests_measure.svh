// ============================================================================
// tests_measure.svh  Acquisition times and equalizer error, clean cases
// ============================================================================

localparam real MEASURE_SYMBOL_NS     = ADC_SYMBOL * ADC_PERIOD_NS;
localparam int  MEASURE_LIMIT_SYMBOLS = 32;

localparam int  EVENT_TIMING_LOCK = 0;
localparam int  EVENT_LOCK        = 1;

function automatic string event_name(int event_index);
  return event_index == EVENT_TIMING_LOCK ? "timing_lock" : "lock";
endfunction

// ============================================================================
// Measurement state
// ============================================================================
string measure_kind            = "";
bit    measure_watching [2]    = '{1'b0, 1'b0};
real   measure_origin   [2]    = '{0.0, 0.0};
real   measure_event    [2][2];
bit    measure_want_frame      = 1'b0;
bit    measure_want_paired     = 1'b0;
real   measure_first_frame     = -1.0;
real   measure_first_paired    = -1.0;
int    measure_frames_after    = 0;
int    measure_frame_index     = 0;
int    measure_frames_seen     = 0;
real   measure_header_latest   = 0.0;
real   measure_header_previous = 0.0;
real   measure_poll_ns         = MEASURE_SYMBOL_NS / 32.0;
real   measure_lock_time [2]   = '{-1.0, -1.0};
logic [15:0] measure_frequency [2] = '{16'h0000, 16'h0000};
logic [15:0] measure_doppler       = 16'h0000;

function automatic real measure_symbols(int branch, real when);
  return (when - measure_origin[branch]) / MEASURE_SYMBOL_NS;
endfunction

function automatic void measure_note(int branch, int event_index, real when);
  if (!measure_watching[branch] || measure_event[branch][event_index] >= 0.0)
    return;
  measure_event[branch][event_index] = when;
  $display("MEASURE event kind=%s branch=%s event=%s symbols=%0.4f", measure_kind, branch == 0 ? "A" : "B",
           event_name(event_index), measure_symbols(branch, when));
endfunction

// A paired frame is timed from the start of the branch that started last
function automatic real measure_frame_symbols(real when);
  int latest;
  latest = measure_watching[0] ? 0 : 1;
  if (measure_watching[1] && measure_origin[1] > measure_origin[latest])
    latest = 1;
  return measure_symbols(latest, when);
endfunction

// The first frame is timed from the start of the branch that it carries.
// The header does not name the branch of an unpaired frame while both are
// locked, so such a frame and a paired one are timed from the earlier start.
function automatic real measure_first_frame_symbols(string carries, real when);
  int earliest;
  if (carries == "A" || carries == "B")
    return measure_symbols(carries == "B" ? 1 : 0, when);
  earliest = measure_watching[0] ? 0 : 1;
  if (measure_watching[1] && measure_origin[1] < measure_origin[earliest])
    earliest = 1;
  return measure_symbols(earliest, when);
endfunction

function automatic real measure_since_lock(int branch, real when);
  return measure_lock_time[branch] < 0.0 ? -1.0 : (when - measure_lock_time[branch]) / MEASURE_SYMBOL_NS;
endfunction

function automatic bit measure_found_all();
  for (int branch = 0; branch < 2; branch++)
    for (int event_index = 0; event_index < 2; event_index++)
      if (measure_watching[branch] && measure_event[branch][event_index] < 0.0)
        return 1'b0;
  return !(measure_want_frame && measure_first_frame < 0.0) && !(measure_want_paired && measure_first_paired < 0.0);
endfunction

// ============================================================================
// Equalized value from the soft bytes
// ============================================================================
// The first soft byte of an axis is sat(64 y), sat(32 y) or sat(16 y) with
// y on the odd-integer grid of the constellation. The magnitude bits are 0
// on the outer points, as ARIB STD-B31 labels them.
function automatic int measure_sent_level(logic [7:0] sent, int axis, int modulation);
  int magnitude;
  case (modulation)
    0:       magnitude = 1;
    1:       magnitude = sent[axis + 2] ? 1 : 3;
    default: magnitude = sent[axis + 2] ? (sent[axis + 4] ? 3 : 1) : (sent[axis + 4] ? 5 : 7);
  endcase
  return sent[axis] ? -magnitude : magnitude;
endfunction

function automatic int measure_nearest_level(real value, int modulation);
  int level;
  int highest;
  highest = (2 << modulation) - 1;
  level   = 2 * int'($floor(value / 2.0)) + 1;
  if (level > highest)
    level = highest;
  if (level < -highest)
    level = -highest;
  return level;
endfunction

// Beside the rms error, each frame gives the gain error, the common phase
// and the phase slope across the carriers that fit y / x best, and the rms
// error left after that fit.
function automatic void measure_take_frame(real header_time);
  int         per_carrier;
  real        scale;
  logic [7:0] sent;
  int         carrier_of [DATA_CARRIERS];
  real        received [DATA_CARRIERS][2];
  int         point [DATA_CARRIERS][2];
  real        error;
  real        squares;
  real        peak;
  int         wrong;
  real        energy;
  real        ratio_re;
  real        ratio_im;
  real        position;
  real        sum_gain;
  real        sum_x;
  real        sum_xx;
  real        sum_phase;
  real        sum_xphase;
  real        gain;
  real        phase;
  real        slope;
  real        model_re;
  real        model_im;
  real        residual;
  bit         paired;
  bit         lock_a;
  bit         lock_b;
  string      carries;

  paired = last_flags[5];
  lock_a = last_flags[7];
  lock_b = last_flags[6];
  if (paired)
    carries = "AB";
  else if (lock_a && !lock_b)
    carries = "A";
  else if (lock_b && !lock_a)
    carries = "B";
  else
    carries = "either";

  // Error against the transmitted point
  per_carrier = bytes_per_carrier(case_modulation);
  scale       = real'(64 >> case_modulation);
  squares     = 0.0;
  peak        = 0.0;
  wrong       = 0;
  for (int carrier = 0; carrier < DATA_CARRIERS; carrier++) begin
    sent = tx_memory[last_symbol * DATA_CARRIERS + carrier];
    for (int axis = 0; axis < 2; axis++) begin
      received[carrier][axis] = real'(soft_byte(carrier, axis, per_carrier)) / scale;
      point[carrier][axis]    = measure_sent_level(sent, axis, case_modulation);
      if (measure_nearest_level(received[carrier][axis], case_modulation) != point[carrier][axis])
        wrong++;
      error    = received[carrier][axis] - real'(point[carrier][axis]);
      squares += error * error;
      if (error > peak)
        peak = error;
      if (-error > peak)
        peak = -error;
    end
  end

  // Gain, phase and slope of y / x against carrier k - 216
  data_carriers(last_symbol, carrier_of);
  sum_gain   = 0.0;
  sum_x      = 0.0;
  sum_xx     = 0.0;
  sum_phase  = 0.0;
  sum_xphase = 0.0;
  for (int carrier = 0; carrier < DATA_CARRIERS; carrier++) begin
    energy     = real'(point[carrier][0] * point[carrier][0] + point[carrier][1] * point[carrier][1]);
    ratio_re   = (received[carrier][0] * point[carrier][0] + received[carrier][1] * point[carrier][1]) / energy;
    ratio_im   = (received[carrier][1] * point[carrier][0] - received[carrier][0] * point[carrier][1]) / energy;
    position   = real'(carrier_of[carrier] - 216);
    sum_gain   += ratio_re - 1.0;
    sum_x      += position;
    sum_xx     += position * position;
    sum_phase  += ratio_im;
    sum_xphase += position * ratio_im;
  end
  gain  = sum_gain / DATA_CARRIERS;
  slope = (DATA_CARRIERS * sum_xphase - sum_x * sum_phase) / (DATA_CARRIERS * sum_xx - sum_x * sum_x);
  phase = (sum_phase - slope * sum_x) / DATA_CARRIERS;

  residual = 0.0;
  for (int carrier = 0; carrier < DATA_CARRIERS; carrier++) begin
    position  = real'(carrier_of[carrier] - 216);
    ratio_re  = 1.0 + gain;
    ratio_im  = phase + slope * position;
    model_re  = ratio_re * point[carrier][0] - ratio_im * point[carrier][1];
    model_im  = ratio_re * point[carrier][1] + ratio_im * point[carrier][0];
    residual += (received[carrier][0] - model_re) * (received[carrier][0] - model_re)
                + (received[carrier][1] - model_im) * (received[carrier][1] - model_im);
  end

  // First frame and first paired frame of the start
  if (measure_first_frame < 0.0 && measure_want_frame) begin
    measure_first_frame = header_time;
    $display("MEASURE event kind=%s branch=%s event=frame symbols=%0.4f", measure_kind, carries,
             measure_first_frame_symbols(carries, header_time));
  end
  if (measure_first_paired < 0.0 && measure_want_paired && paired) begin
    measure_first_paired = header_time;
    $display("MEASURE event kind=%s branch=AB event=paired symbols=%0.4f", measure_kind,
             measure_frame_symbols(header_time));
  end
  if (measure_found_all())
    measure_frames_after++;

  $display("MEASURE frame kind=%s index=%0d symbol=%0d carries=%s modulation=%0d rms=%0.5f peak=%0.5f wrong=%0d gain=%0.5f phase=%0.3f slope=%0.5f residual=%0.5f freq_a=%0d freq_b=%0d class_a=%0d class_b=%0d after_a=%0.2f after_b=%0.2f",
           measure_kind, measure_frame_index, last_symbol, carries, case_modulation,
           $sqrt(squares / DATA_CARRIERS), peak, wrong, gain, phase * 180.0 / 3.14159265358979, slope * 180.0 / 3.14159265358979,
           $sqrt(residual / DATA_CARRIERS), $signed(measure_frequency[0]), $signed(measure_frequency[1]),
           measure_doppler[1:0], measure_doppler[5:4], measure_since_lock(0, header_time), measure_since_lock(1, header_time));
  measure_frame_index++;
endfunction

// The monitor keeps the start of the frame under way, which the next header
// may replace one out_clk edge before this process sees the finished frame.
task automatic measure_watch_frames();
  forever begin
    @(posedge out_clk);
    if (frame_start_time != measure_header_latest) begin
      measure_header_previous = measure_header_latest;
      measure_header_latest   = frame_start_time;
    end
    if (frames_done != measure_frames_seen) begin
      measure_frames_seen = frames_done;
      if (measure_kind != "")
        measure_take_frame(measure_header_latest <= last_frame_end ? measure_header_latest : measure_header_previous);
    end
  end
endtask

// ============================================================================
// One acquisition
// ============================================================================
// STATUS is read every 1/32 symbol, with the NCO words and the Doppler
// classes for the frame lines.
// An event is timed at the read's fetch, so it is late by at most one poll
// interval. The events must come within limit symbols of the start, and the
// frames wanted after them within as many symbols and two more.
task automatic measure_acquire(input string kind, input int first_sample, input bit watch_a, input bit watch_b,
                               input bit want_frame, input bit want_paired, input int frames_wanted,
                               input int limit_symbols);
  logic [15:0] status;
  logic [15:0] seen;
  real         fetched;
  real         next;
  real         limit;
  bit          bit_now;
  bit          acquired;

  measure_kind        = kind;
  measure_watching    = '{watch_a, watch_b};
  measure_want_frame   = want_frame;
  measure_want_paired  = want_paired;
  measure_first_frame  = -1.0;
  measure_first_paired = -1.0;
  measure_frames_after = 0;
  measure_frame_index  = 0;
  for (int branch = 0; branch < 2; branch++)
    for (int event_index = 0; event_index < 2; event_index++)
      measure_event[branch][event_index] = -1.0;
  limit       = $realtime + limit_symbols * MEASURE_SYMBOL_NS;
  deadline_ns = limit + (frames_wanted + 4) * MEASURE_SYMBOL_NS;
  $display("MEASURE start kind=%s first_sample=%0d limit=%0d data_a=%0.1f data_b=%0.1f", kind, first_sample,
           limit_symbols, adc_data_delay_ns[0], adc_data_delay_ns[1]);

  seen     = '0;
  acquired = 1'b0;
  next     = $realtime;
  while ($realtime < limit && !(acquired && measure_frames_after >= frames_wanted)) begin
    read_status(status);
    fetched = spi_fetch_time;
    spi_read(REG_FREQ_A, measure_frequency[0]);
    spi_read(REG_FREQ_B, measure_frequency[1]);
    spi_read(REG_DOPPLER, measure_doppler);
    for (int branch = 0; branch < 2; branch++) begin
      if (status[STATUS_TIMING_LOCK_A + branch])
        measure_note(branch, EVENT_TIMING_LOCK, fetched);
      if (status[STATUS_LOCK_A + branch])
        measure_note(branch, EVENT_LOCK, fetched);
      if (!status[STATUS_LOCK_A + branch])
        measure_lock_time[branch] = -1.0;
      else if (measure_lock_time[branch] < 0.0)
        measure_lock_time[branch] = fetched;
    end

    // Locks lost after they were seen
    for (int index = STATUS_TIMING_LOCK_A; index <= STATUS_LOCK_B; index++) begin
      bit_now = status[index];
      if (seen[index] && !bit_now)
        $display("MEASURE lost kind=%s branch=%s event=%s symbols=%0.4f", kind, index % 2 == 0 ? "A" : "B",
                 event_name(index / 2), measure_symbols(index % 2, fetched));
      seen[index] = bit_now;
    end

    if (!acquired && measure_found_all()) begin
      acquired    = 1'b1;
      limit       = $realtime + (frames_wanted + 2) * MEASURE_SYMBOL_NS;
      deadline_ns = limit + 2.0 * MEASURE_SYMBOL_NS;
    end

    next += measure_poll_ns;
    wait_until(next);
  end

  // Events missed within the limit
  for (int branch = 0; branch < 2; branch++)
    for (int event_index = 0; event_index < 2; event_index++)
      if (measure_watching[branch] && measure_event[branch][event_index] < 0.0)
        $display("MEASURE miss kind=%s branch=%s event=%s limit=%0d", kind, branch == 0 ? "A" : "B",
                 event_name(event_index), limit_symbols);
  if (want_frame && measure_first_frame < 0.0)
    $display("MEASURE miss kind=%s branch=any event=frame limit=%0d", kind, limit_symbols);
  if (want_paired && measure_first_paired < 0.0)
    $display("MEASURE miss kind=%s branch=AB event=paired limit=%0d", kind, limit_symbols);
  if (measure_frames_after < frames_wanted)
    $display("MEASURE miss kind=%s branch=any event=frames limit=%0d", kind, frames_wanted + 2);
  measure_kind = "";
endtask

task automatic measure_set_modulation();
  register_write(REG_CONTROL, (CONTROL_RESET & ~16'h000C) | 16'(case_modulation << 2));
endtask

// ============================================================================
// Test
// ============================================================================
// ADC data comes 0 to 55 ns after each clock edge, drawn for every start
task automatic measure_draw_data_delays();
  for (int branch = 0; branch < 2; branch++)
    adc_data_delay_ns[branch] = real'($urandom_range(0, 550)) / 10.0;
endtask

// The later branch's clock starts in step with the other branch's samples,
// as a broadcast gives them, and its times count from its first edge.
task automatic measure_start_late(input int branch, input real start_time);
  wait_until(start_time);
  adc_start(branch, SOURCE_CASE, adc_index[1 - branch]);
  wait (adc_clock_pin[branch] === 1'b1);
  measure_origin[branch] = $realtime;
  $display("MEASURE clock kind=%s branch=%s symbols=%0.4f", measure_kind, branch == 0 ? "A" : "B",
           ($realtime - measure_origin[1 - branch]) / MEASURE_SYMBOL_NS);
endtask

// First the pad reset is released with both branches playing the case from a
// random sample. Then one ADC clock rests through a second pad reset and
// starts 0.2 to 2 symbols after its release. Then both ADC clocks rest
// through a third pad reset, branch A's clock starts alone, and branch B's
// clock starts once A has sent frames, with B's samples in step with A's.
task automatic test_measure();
  string name;
  int    first_index;
  int    late;
  real   release_time;
  int    frames_wanted [4];

  if (!$value$plusargs("case=%s", name))
    report_fatal("+case=NAME missing");
  if (!$value$plusargs("reset_frames=%d", frames_wanted[0]))
    frames_wanted[0] = 12;
  if (!$value$plusargs("late_frames=%d", frames_wanted[1]))
    frames_wanted[1] = 8;
  if (!$value$plusargs("alone_frames=%d", frames_wanted[2]))
    frames_wanted[2] = 4;
  if (!$value$plusargs("beside_frames=%d", frames_wanted[3]))
    frames_wanted[3] = 6;
  load_case(name);
  expected_modulation = case_modulation;
  $display("MEASURE case name=%s modulation=%0d seed=%0d symbols=%0d", name, case_modulation, seed, case_symbols);
  fork
    measure_watch_frames();
  join_none

  // Pad reset release
  measure_draw_data_delays();
  first_index = $urandom_range(0, ADC_SYMBOL - 1);
  adc_start(0, SOURCE_CASE, first_index);
  adc_start(1, SOURCE_CASE, first_index);
  #($urandom_range(1000, 20000));
  release_time = $realtime + PAD_RESET_NS;
  pad_reset();
  measure_origin = '{release_time, release_time};
  measure_set_modulation();
  measure_acquire("reset", first_index, 1'b1, 1'b1, 1'b1, 1'b1, frames_wanted[0], MEASURE_LIMIT_SYMBOLS);

  // One ADC clock from before the release, the other from after it
  late = $urandom_range(0, 1);
  adc_stop_low(late);
  measure_draw_data_delays();
  first_index = $urandom_range(0, ADC_SYMBOL - 1);
  adc_start(1 - late, SOURCE_CASE, first_index);
  #($urandom_range(1000, 20000));
  release_time = $realtime + PAD_RESET_NS;
  pad_reset();
  measure_origin = '{release_time, release_time};
  measure_set_modulation();
  fork
    measure_start_late(late, release_time + real'($urandom_range(200, 2000)) / 1000.0 * MEASURE_SYMBOL_NS);
  join_none
  measure_acquire("late", first_index, 1'b1, 1'b1, 1'b1, 1'b1, frames_wanted[1], MEASURE_LIMIT_SYMBOLS);

  // ADC clock of branch A alone
  adc_stop_low(0);
  adc_stop_low(1);
  pad_reset();
  measure_set_modulation();
  measure_draw_data_delays();
  #($urandom_range(10000, 100000));
  first_index = $urandom_range(0, ADC_SYMBOL - 1);
  adc_start(0, SOURCE_CASE, first_index);
  wait (adc_clock_pin[0] === 1'b1);
  measure_origin[0] = $realtime;
  measure_acquire("clock_alone", first_index, 1'b1, 1'b0, 1'b1, 1'b0, frames_wanted[2], MEASURE_LIMIT_SYMBOLS);

  // ADC clock of branch B beside a locked branch A, with what is left of the
  // case as its limit
  #($urandom_range(1000, 500000));
  first_index = adc_index[0];
  adc_start(1, SOURCE_CASE, first_index);
  wait (adc_clock_pin[1] === 1'b1);
  measure_origin[1] = $realtime;
  measure_acquire("clock_beside", first_index, 1'b0, 1'b1, 1'b0, 1'b1, frames_wanted[3],
                  (case_samples - first_index) / ADC_SYMBOL - frames_wanted[3] - 3);

  $display("MEASURE done");
endtask

// ============================================================================
// Clean starts
// ============================================================================
// Each start is a pad reset into a clean case with CONTROL at its reset
// value. An ADC clock either runs from power-up, taken as the assertion of
// the pad reset, or starts the given number of symbols after the release.
// Every clock plays the case in step with a broadcast whose sample 0 comes
// at power-up. Lock and the first paired frame are held to the
// specification's limits, and timing lock is only printed, because the
// specification lets it run late after false peaks.
localparam int  CLEAN_STARTS       = 6;
localparam int  CLEAN_LOCK_LIMIT   = 14;
localparam int  CLEAN_PAIRED_LIMIT = 18;
localparam real FROM_POWER_UP      = -1.0;

string clean_cases       [CLEAN_STARTS]    = '{"clean_start_1", "clean_start_2", "clean_start_3", "clean_start_4",
                                               "clean_start_5", "clean_start_6"};
real   clean_clock_start [CLEAN_STARTS][2] = '{'{FROM_POWER_UP, 1.60},
                                               '{FROM_POWER_UP, FROM_POWER_UP},
                                               '{0.49,          FROM_POWER_UP},
                                               '{FROM_POWER_UP, 1.12},
                                               '{FROM_POWER_UP, 1.72},
                                               '{FROM_POWER_UP, 0.77}};

// The origin of a late branch is the first rising edge of its clock
task automatic start_late_clocks(input real power_up, input real release_time, input real clock_start [2]);
  int first;
  int branch;
  first = (clock_start[1] >= 0.0 && (clock_start[0] < 0.0 || clock_start[1] < clock_start[0])) ? 1 : 0;
  for (int order = 0; order < 2; order++) begin
    branch = order == 0 ? first : 1 - first;
    if (clock_start[branch] < 0.0)
      continue;
    wait_until(release_time + clock_start[branch] * MEASURE_SYMBOL_NS);
    adc_start(branch, SOURCE_CASE, int'(($realtime - power_up) / ADC_PERIOD_NS));
    wait (adc_clock_pin[branch] === 1'b1);
    measure_origin[branch] = $realtime;
  end
endtask

function automatic string clean_time(real when, int branch);
  if (when < 0.0)
    return "none";
  return $sformatf("%0.2f", branch < 0 ? measure_frame_symbols(when) : measure_symbols(branch, when));
endfunction

task automatic clean_start(input string name, input real clock_start [2]);
  real   power_up;
  real   release_time;
  int    limit;
  string branch_name;

  adc_stop_low(0);
  adc_stop_low(1);
  deadline_ns = $realtime + 1.0e6;
  load_case(name);
  expected_modulation = case_modulation;

  // Power-up and pad reset
  power_up     = $realtime;
  release_time = power_up + PAD_RESET_NS;
  for (int branch = 0; branch < 2; branch++)
    if (clock_start[branch] < 0.0)
      adc_start(branch, SOURCE_CASE, 0);
  restart_stream();
  measure_origin = '{release_time, release_time};
  fork
    start_late_clocks(power_up, release_time, clock_start);
  join_none

  // Events until the case runs out, a symbol before its last sample
  limit = int'($floor((power_up + case_samples * ADC_PERIOD_NS - $realtime) / MEASURE_SYMBOL_NS)) - 1;
  measure_poll_ns = MEASURE_SYMBOL_NS / 16.0;
  measure_acquire(name, 0, 1'b1, 1'b1, 1'b0, 1'b1, 0, limit);

  $display("[%t] %s: timing lock A %s B %s, lock A %s B %s (limit %0d), first paired frame %s (limit %0d) symbols",
           $realtime, name, clean_time(measure_event[0][EVENT_TIMING_LOCK], 0),
           clean_time(measure_event[1][EVENT_TIMING_LOCK], 1), clean_time(measure_event[0][EVENT_LOCK], 0),
           clean_time(measure_event[1][EVENT_LOCK], 1), CLEAN_LOCK_LIMIT, clean_time(measure_first_paired, -1),
           CLEAN_PAIRED_LIMIT);

  // Limits
  for (int branch = 0; branch < 2; branch++) begin
    branch_name = branch == 0 ? "A" : "B";
    if (measure_event[branch][EVENT_LOCK] < 0.0)
      report_error($sformatf("%s: branch %s not locked within %0d symbols of the release", name, branch_name, limit));
    else if (measure_symbols(branch, measure_event[branch][EVENT_LOCK]) > CLEAN_LOCK_LIMIT)
      report_error($sformatf("%s: branch %s locked at %s symbols, beyond %0d", name, branch_name,
                             clean_time(measure_event[branch][EVENT_LOCK], branch), CLEAN_LOCK_LIMIT));
  end
  if (measure_first_paired < 0.0)
    report_error($sformatf("%s: no paired frame within %0d symbols of the release", name, limit));
  else if (measure_frame_symbols(measure_first_paired) > CLEAN_PAIRED_LIMIT)
    report_error($sformatf("%s: first paired frame at %s symbols, beyond %0d", name,
                           clean_time(measure_first_paired, -1), CLEAN_PAIRED_LIMIT));
endtask

task automatic test_clean_starts();
  fork
    measure_watch_frames();
  join_none
  for (int index = 0; index < CLEAN_STARTS; index++) begin
    if (finished)
      return;
    clean_start(clean_cases[index], clean_clock_start[index]);
  end
endtask
