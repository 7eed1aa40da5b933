// ============================================================================
// gi_correlator.sv  Guard-interval correlator, symbol timing and frequency offset
// ============================================================================
module gi_correlator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               pad_rst_n,
  input  logic               test_mode,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic [9:0]         in_i,
  input  logic [9:0]         in_q,
  input  logic [10:0]        write_index,
  input  logic               frequency_step,
  input  logic               rotation_valid,
  input  logic signed [10:0] rotation_step,
  input  logic        [1:0]  rotation_window,
  input  logic               bist_enable,
  input  logic               bist_request,
  input  logic               bist_write,
  input  logic [7:0]         bist_address,
  input  logic [1:0]         bist_pattern,
  input  logic               bist_check,
  input  logic [1:0]         bist_expect,
  output logic               bist_fail,
  output logic signed [19:0] frac_word,
  output logic               timing_lock,
  output logic               window_ready,
  output logic [10:0]        window_start,
  output logic signed [5:0]  window_move,
  output logic        [1:0]  window_index,
  output logic               window_stepped
);

  localparam int SYMBOL      = 1056;
  localparam int SEARCH_HALF = 8;
  localparam int BACKOFF     = 8;

  // The window ends BACKOFF samples before the predicted peak and is
  // announced at position -2, once the capture buffer holds the word of its
  // last sample. Timing holds the predicted peak a few samples after the
  // first path's peak, so the backoff keeps the window clear of the next
  // symbol.
  localparam int WINDOW_LEAD   = 1024 - 1 + BACKOFF - 2;
  localparam int WINDOW_OPEN   = SYMBOL - 2 - WINDOW_LEAD - 2;
  localparam int CAPTURE_DEPTH = 1536;

  // --------------------------------------------------------------------------
  // Quantized sample arithmetic
  // --------------------------------------------------------------------------
  // A rail is coded {sign, large}: 00 = +1, 01 = +3, 10 = -1, 11 = -3.
  function automatic logic [1:0] quantize(input logic signed [9:0] value);
    quantize = {value[9], (value >= 10'sd64) || (value <= -10'sd64)};
  endfunction

  // product of two rail codes, one of +-1, +-3, +-9
  function automatic logic signed [4:0] product(input logic [1:0] a, input logic [1:0] b);
    logic signed [4:0] magnitude;
    case ({a[0], b[0]})
      2'b00:   magnitude = 5'sd1;
      2'b11:   magnitude = 5'sd9;
      default: magnitude = 5'sd3;
    endcase
    product = (a[1] ^ b[1]) ? -magnitude : magnitude;
  endfunction

  // a * conj(b), nibbles {q, i}
  function automatic logic signed [11:0] multiply_conjugate(input logic [3:0] a, input logic [3:0] b);
    logic signed [5:0] real_part;
    logic signed [5:0] imaginary_part;
    real_part           = 6'(product(a[1:0], b[1:0])) + 6'(product(a[3:2], b[3:2]));
    imaginary_part      = 6'(product(a[3:2], b[1:0])) - 6'(product(a[1:0], b[3:2]));
    multiply_conjugate  = {real_part, imaginary_part};
  endfunction

  function automatic logic [4:0] energy_of(input logic large_i, input logic large_q);
    energy_of = (large_i ? 5'd9 : 5'd1) + (large_q ? 5'd9 : 5'd1);
  endfunction

  // --------------------------------------------------------------------------
  // Sample sequence
  // --------------------------------------------------------------------------
  logic        busy;
  logic [3:0]  step;
  logic [3:0]  sample_nibble;
  logic [10:0] sample_address;
  logic [10:0] sample_count;
  logic [10:0] fill_count;
  logic        last_step;

  assign last_step = step == 4'd11;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      busy           <= 1'b0;
      step           <= '0;
      sample_nibble  <= '0;
      sample_address <= '0;
      sample_count   <= '0;
      fill_count     <= '0;
    end else if (!busy) begin
      if (in_valid) begin
        busy           <= 1'b1;
        step           <= '0;
        sample_nibble  <= {quantize(in_q), quantize(in_i)};
        sample_address <= write_index;
      end
    end else if (last_step) begin
      busy         <= 1'b0;
      sample_count <= sample_count + 11'd1;
      if (fill_count != 11'd2047)
        fill_count <= fill_count + 11'd1;
    end else begin
      step <= step + 4'd1;
    end

  // input spacing check
  always_ff @(posedge clk)
    assert ((in_valid && busy) !== 1'b1);

  // Sample gap
  // Samples come 118 to 122 cycles apart, and each lost ADC sample adds 30.
  // Position counts only the samples that arrive, so after a gap it no
  // longer points at the peak, and timing is acquired again from the
  // samples that follow.
  localparam int GAP_CYCLES = 136;

  logic [7:0] idle_cycles;
  logic       sample_gap;

  assign sample_gap = idle_cycles == 8'(GAP_CYCLES);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      idle_cycles <= '0;
    else if (in_valid)
      idle_cycles <= '0;
    else if (!sample_gap)
      idle_cycles <= idle_cycles + 8'd1;

  // --------------------------------------------------------------------------
  // Delay line
  // --------------------------------------------------------------------------
  // Three reads a sample, at n-1024, n-32 and n-1056, all in the same nibble
  // of their words; a word is written once its eighth sample is in. A word
  // not yet written is never read, so no unknown value leaves the macro.
  logic        ram_request;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [7:0]  word;
  logic        word_complete;
  logic [31:0] ram_read_data;
  logic [27:0] assembled;
  logic [3:0]  read_nibble;
  logic [3:0]  delayed_1024;
  logic [3:0]  delayed_32;
  logic [3:0]  delayed_1056;

  assign word          = sample_count[10:3];
  assign word_complete = sample_count[2:0] == 3'd7;

  always_comb begin
    ram_request = 1'b0;
    ram_write   = 1'b0;
    ram_address = word;
    if (busy) begin
      case (step)
        4'd0: begin
          ram_request = fill_count >= 11'd1024;
          ram_address = word - 8'd128;
        end
        4'd1: begin
          ram_request = fill_count >= 11'd32;
          ram_address = word - 8'd4;
        end
        4'd2: begin
          ram_request = fill_count >= 11'd1056;
          ram_address = word - 8'd132;
        end
        4'd3: begin
          ram_request = word_complete;
          ram_write   = 1'b1;
        end
        default: ;
      endcase
    end
  end

  sram_256x32 u_delay_ram (
    .clk          (clk),
    .rst_n        (rst_n),
    .pad_rst_n    (pad_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .request      (ram_request),
    .write        (ram_write),
    .address      (ram_address),
    .write_data   ({sample_nibble, assembled}),
    .read_data    (ram_read_data),
    .bist_enable  (bist_enable),
    .bist_request (bist_request),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail)
  );

  assign read_nibble = ram_read_data[4*sample_count[2:0] +: 4];

  logic assemble_clk;

  clock_gate u_assemble_gate (
    .clk         (clk),
    .enable      (busy && step == 4'd3),
    .test_enable (scan_en),
    .gated_clk   (assemble_clk)
  );

  always_ff @(posedge assemble_clk or negedge rst_n)
    if (!rst_n)
      assembled <= '0;
    else
      assembled <= {sample_nibble, assembled[27:4]};

  // read nibbles of steps 3, 4 and 5, all in place at step 6
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      delayed_1024 <= '0;
      delayed_32   <= '0;
      delayed_1056 <= '0;
    end else begin
      delayed_1056 <= read_nibble;
      delayed_32   <= delayed_1056;
      delayed_1024 <= delayed_32;
    end

  // --------------------------------------------------------------------------
  // Running sums
  // --------------------------------------------------------------------------
  // Terms that reach back before the first stored sample count as zero, so
  // the sums start exact after reset without initializing the delay line.
  logic signed [11:0] term_add;
  logic signed [11:0] term_remove;
  logic [4:0]         energy_add;
  logic [4:0]         energy_remove;
  logic signed [10:0] correlation_re;
  logic signed [10:0] correlation_im;
  logic [9:0]         energy;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      term_add       <= '0;
      term_remove    <= '0;
      energy_add     <= '0;
      energy_remove  <= '0;
    end else begin
      term_add      <= (fill_count >= 11'd1024) ? multiply_conjugate(sample_nibble, delayed_1024) : 12'd0;
      term_remove   <= (fill_count >= 11'd1056) ? multiply_conjugate(delayed_32, delayed_1056) : 12'd0;
      energy_add    <= energy_of(sample_nibble[0], sample_nibble[2]);
      energy_remove <= (fill_count >= 11'd32) ? energy_of(delayed_32[0], delayed_32[2]) : 5'd0;
    end

  logic sum_clk;

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (busy && step == 4'd7),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n)
    if (!rst_n) begin
      correlation_re <= '0;
      correlation_im <= '0;
      energy         <= '0;
    end else begin
      correlation_re <= correlation_re + 11'($signed(term_add[11:6])) - 11'($signed(term_remove[11:6]));
      correlation_im <= correlation_im + 11'($signed(term_add[5:0])) - 11'($signed(term_remove[5:0]));
      energy         <= energy + 10'(energy_add) - 10'(energy_remove);
    end

  // --------------------------------------------------------------------------
  // Magnitude and threshold
  // --------------------------------------------------------------------------
  logic [9:0]  magnitude_re;
  logic [9:0]  magnitude_im;
  logic [10:0] metric;
  logic [19:0] mean_sum;
  logic [9:0]  mean;
  logic        above;

  assign mean = mean_sum[19:10];

  // A peak counts when |c| reaches half the energy of the latest 32 samples
  // and twice the running mean of |c|. The second test rejects a constant
  // input, whose correlation is flat and full everywhere.
  assign above = (fill_count == 11'd2047) && ({metric, 1'b0} >= 12'(energy)) && (metric >= {mean, 1'b0});

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      magnitude_re <= '0;
      magnitude_im <= '0;
      metric       <= '0;
      mean_sum     <= '0;
    end else begin
      magnitude_re <= 10'(correlation_re[10] ? -correlation_re : correlation_re);
      magnitude_im <= 10'(correlation_im[10] ? -correlation_im : correlation_im);
      if (magnitude_re > magnitude_im)
        metric <= 11'(magnitude_re) + 11'(magnitude_im[9:1]);
      else
        metric <= 11'(magnitude_im) + 11'(magnitude_re[9:1]);
      if (busy && step == 4'd10)
        mean_sum <= mean_sum + 20'(metric) - 20'(mean);
    end

  // --------------------------------------------------------------------------
  // Peak search
  // --------------------------------------------------------------------------
  // Position counts samples modulo one symbol. While acquiring it is free
  // running; once locked it is 0 at the predicted peak, the last sample of
  // the guard copy, and the search covers positions -8 to +8.
  logic [10:0]        position;
  logic               locked;
  logic               armed;
  logic [10:0]        best_position;
  logic [10:0]        best_metric;
  logic               best_above;
  logic               best_strong;
  logic signed [10:0] best_re;
  logic signed [10:0] best_im;
  logic [10:0]        previous_position;
  logic               previous_above;
  logic               previous_strong;
  logic [1:0]         misses;
  logic signed [1:0]  last_sign;
  logic signed [5:0]  pending_move;
  logic               search_start;
  logic               decide;
  logic               take;
  logic signed [11:0] distance;
  logic               strong_peak;
  logic               near;
  logic               wide;
  logic               close;
  logic signed [1:0]  offset_sign;
  logic signed [5:0]  move;
  logic               angle_start;
  logic [2:0]         gear;
  logic [1:0]         stale;
  logic [1:0]         skip_angles;
  logic               rotation_take;
  logic [1:0]         rotation_left;
  logic [1:0]         window_count;
  logic [3:0]         word_held;
  logic               word_change;
  logic               correction_valid;

  assign search_start = locked ? (position == 11'(SYMBOL - SEARCH_HALF)) : (position == 11'd0);
  assign decide       = armed && (position == 11'(DECIDE_POSITION));
  assign take         = search_start || ((armed || !locked) && (metric > best_metric));

  // Acquisition
  // Two valid peaks in a row give lock when they lie within ACQUIRE_NEAR
  // samples of each other, modulo one symbol, or within ACQUIRE_WIDE when
  // both are also strong (16M >= 11E). The wide test catches peaks that
  // scatter over an echo's plateau. The data can also give false peaks that
  // recur near one place for a few symbols, and those barely pass 2M >= E,
  // so the wide test admits strong peaks alone.
  localparam int ACQUIRE_NEAR = 4;
  localparam int ACQUIRE_WIDE = 8;

  assign strong_peak = {metric, 4'b0000} >= 15'(energy) * 15'd11;
  assign distance    = $signed({1'b0, best_position}) - $signed({1'b0, previous_position});
  assign near        = (distance >= -12'(ACQUIRE_NEAR) && distance <= 12'(ACQUIRE_NEAR)) ||
                       distance >= 12'(SYMBOL - ACQUIRE_NEAR) || distance <= -12'(SYMBOL - ACQUIRE_NEAR);
  assign wide        = (distance >= -12'(ACQUIRE_WIDE) && distance <= 12'(ACQUIRE_WIDE)) ||
                       distance >= 12'(SYMBOL - ACQUIRE_WIDE) || distance <= -12'(SYMBOL - ACQUIRE_WIDE);
  assign close       = previous_above && best_above && (near || (wide && previous_strong && best_strong));

  // --------------------------------------------------------------------------
  // Leading-edge profile
  // --------------------------------------------------------------------------
  // An echo turns the peak into a plateau on which single peaks scatter, so
  // the window is placed from the leading edge of the metric instead. The
  // profile holds the metric at positions -36 to +8, smoothed over symbols
  // as p <- p - p/4 + M/2. The edge is the first position that reaches three
  // quarters of the way from the smallest value to the largest, about five
  // samples before the first path's peak with an echo and seven without.
  localparam int PROFILE_EARLY   = 36;
  localparam int PROFILE_LENGTH  = PROFILE_EARLY + SEARCH_HALF + 1;
  localparam int EDGE_LEAD       = 7;
  localparam int DECIDE_POSITION = SEARCH_HALF + 1;
  localparam int SETTLE_LATE     = 9;

  logic [11:0]       profile [PROFILE_LENGTH];
  logic [11:0]       profile_sum;
  logic [11:0]       profile_max;
  logic [11:0]       profile_min;
  logic [5:0]        profile_index;
  logic              profiling;
  logic              profile_fresh;
  logic [1:0]        profile_count;
  logic              accumulate;
  logic              profile_last;
  logic              edge_pass;
  logic              edge_found;
  logic [5:0]        edge_index;
  logic              edge_reached;
  logic              started;
  logic              settled;
  logic signed [6:0] edge_offset;
  logic signed [5:0] settle_move;
  logic              step_move;

  assign accumulate   = busy && (step == 4'd10) && locked &&
                        (profiling || (position == 11'(SYMBOL - PROFILE_EARLY)));
  assign profile_last = profile_index == 6'(PROFILE_LENGTH - 1);
  assign profile_sum  = (profile_fresh ? 12'd0 : profile[0] - {2'b00, profile[0][11:2]}) + {2'b00, metric[10:1]};
  assign edge_reached = {profile[0], 2'b00} >= 14'(profile_min) + 14'(profile_max) + {1'b0, profile_max, 1'b0};

  logic profile_clk;

  clock_gate u_profile_gate (
    .clk         (clk),
    .enable      (accumulate || edge_pass),
    .test_enable (scan_en),
    .gated_clk   (profile_clk)
  );

  // The profile turns once a sample while it is summed and once more, a
  // cycle an entry, to find the edge, so entry 0 is position -36 whenever a
  // symbol starts.
  always_ff @(posedge profile_clk or negedge rst_n)
    if (!rst_n) begin
      for (int index = 0; index < PROFILE_LENGTH; index++)
        profile[index] <= '0;
    end else begin
      for (int index = 0; index < PROFILE_LENGTH - 1; index++)
        profile[index] <= profile[index + 1];
      profile[PROFILE_LENGTH - 1] <= accumulate ? profile_sum : profile[0];
    end

  // Sum, extremes and edge pass
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      profile_index <= '0;
      profiling     <= 1'b0;
      profile_max   <= '0;
      profile_min   <= '0;
      edge_pass     <= 1'b0;
      edge_found    <= 1'b0;
      edge_index    <= '0;
    end else if (accumulate) begin
      profiling     <= !profile_last;
      profile_index <= profile_last ? 6'd0 : profile_index + 6'd1;
      edge_pass     <= profile_last;
      edge_found    <= 1'b0;
      if ((profile_index == 6'd0) || (profile_sum > profile_max))
        profile_max <= profile_sum;
      if ((profile_index == 6'd0) || (profile_sum < profile_min))
        profile_min <= profile_sum;
    end else if (edge_pass) begin
      profile_index <= profile_last ? 6'd0 : profile_index + 6'd1;
      edge_pass     <= !profile_last;
      if (!edge_found && edge_reached) begin
        edge_found <= 1'b1;
        edge_index <= profile_index;
      end
    end else if (!locked) begin
      profiling     <= 1'b0;
      profile_index <= '0;
    end

  // Window moves
  // The first move after lock comes from the profile of three symbols and
  // lands in one step, with the window of the fourth symbol after lock. The
  // estimator stores its first pilots from that symbol at the earliest, so
  // every frame is sent from a window placed by the edge. Later moves are of
  // one sample, after two decisions of the same sign on a profile of at
  // least two symbols, and each move starts the profile afresh.
  assign edge_offset = 7'(edge_index) - 7'(PROFILE_EARLY - EDGE_LEAD);
  assign settle_move = (edge_offset > $signed(7'(SETTLE_LATE))) ? 6'(SETTLE_LATE) : 6'(edge_offset);
  assign offset_sign = (edge_offset == 7'sd0) ? 2'sd0 : edge_offset[6] ? -2'sd1 : 2'sd1;
  assign step_move   = settled && best_above && (profile_count >= 2'd2) &&
                       (offset_sign != 2'sd0) && (offset_sign == last_sign);
  assign move        = !settled ? ((profile_count == 2'd3) ? settle_move : 6'sd0) :
                       step_move ? 6'(offset_sign) : 6'sd0;

  // Common rotation after lock
  // A rotation is measured between two windows and tagged with the index of
  // the later one. It is added only while the word has not changed since the
  // start of the earlier window, so that it holds no step of the word, such
  // as the lock's correction, an integer correction or a rotation taken
  // before, and nothing applied since it was measured.
  assign word_change   = correction_valid || frequency_step;
  assign rotation_take = rotation_valid && locked && (rotation_left != 2'd0) &&
                         word_held[rotation_window - 2'd1];

  logic best_clk;

  clock_gate u_best_gate (
    .clk         (clk),
    .enable      (busy && step == 4'd10 && take),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  always_ff @(posedge best_clk or negedge rst_n)
    if (!rst_n) begin
      best_position <= '0;
      best_metric   <= '0;
      best_above    <= 1'b0;
      best_strong   <= 1'b0;
      best_re       <= '0;
      best_im       <= '0;
    end else begin
      best_position <= position;
      best_metric   <= metric;
      best_above    <= above;
      best_strong   <= strong_peak;
      best_re       <= correlation_re;
      best_im       <= correlation_im;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      position          <= '0;
      locked            <= 1'b0;
      armed             <= 1'b0;
      previous_position <= '0;
      previous_above    <= 1'b0;
      previous_strong   <= 1'b0;
      misses            <= '0;
      last_sign         <= '0;
      pending_move      <= '0;
      angle_start       <= 1'b0;
      gear              <= '0;
      stale             <= '0;
      skip_angles       <= '0;
      started           <= 1'b0;
      settled           <= 1'b0;
      profile_fresh     <= 1'b0;
      profile_count     <= '0;
      rotation_left     <= '0;
      window_count      <= '0;
      word_held         <= '0;
      window_ready      <= 1'b0;
      window_index      <= '0;
      window_stepped    <= 1'b0;
      window_start      <= '0;
      window_move       <= '0;
    end else begin
      angle_start  <= 1'b0;
      window_ready <= 1'b0;

      // An integer offset correction steps the NCO within a symbol, so the
      // next peak correlates samples on both sides of the step and its angle
      // is off by the phase the step adds. That angle is skipped, and one more
      // when the step falls in the peak search, where either peak can span it.
      // While a rotation is still to come, three angles are skipped, so that
      // the word holds still until the estimator has measured two clean
      // windows after the step.
      if (frequency_step || (rotation_take && rotation_left != 2'd1)) begin
        skip_angles <= 2'd3;
      end else if (rotation_take) begin
        skip_angles <= armed ? 2'd2 : 2'd1;
      end

      // Two common rotations are taken at gain 1 after lock and after each
      // integer correction.
      if (frequency_step) begin
        rotation_left <= 2'd2;
      end
      if (rotation_take) begin
        rotation_left <= rotation_left - 2'd1;
        gear          <= 3'd4;
      end

      // word held since each window's first sample
      if (busy && step == 4'd10 && locked && position == 11'(WINDOW_OPEN))
        word_held[window_count] <= 1'b1;
      if (word_change)
        word_held <= '0;

      // profile symbols since lock or the last move
      if (accumulate && profile_last) begin
        profile_fresh <= 1'b0;
        profile_count <= (profile_count == 2'd3) ? 2'd3 : profile_count + 2'd1;
      end

      // window of the coming symbol, ready two samples after its last one
      if (accumulate && !profiling)
        started <= 1'b1;
      if (busy && step == 4'd10 && locked && started) begin
        if (position == 11'(SYMBOL - SEARCH_HALF))
          armed <= 1'b1;
        if (position == 11'(SYMBOL - 2)) begin
          window_ready <= 1'b1;
          window_start <= (sample_address >= 11'(WINDOW_LEAD)) ?
                          sample_address - 11'(WINDOW_LEAD) :
                          sample_address + 11'(CAPTURE_DEPTH - WINDOW_LEAD);
          window_move    <= pending_move;
          window_index   <= window_count;
          window_stepped <= !word_held[window_count];
          window_count   <= window_count + 2'd1;
          pending_move   <= '0;
        end
      end

      if (busy && last_step) begin
        if (!locked) begin
          if (position == 11'(SYMBOL - 1)) begin
            previous_position <= best_position;
            previous_above    <= best_above;
            previous_strong   <= best_strong;
            position          <= '0;
            if (close) begin
              locked       <= 1'b1;
              position     <= (best_position == 11'd0) ? 11'd0 : 11'(SYMBOL) - best_position;
              armed        <= 1'b0;
              misses       <= '0;
              last_sign    <= '0;
              pending_move <= '0;
              angle_start  <= 1'b1;
              gear         <= '0;
              stale        <= 2'd3;
              started       <= 1'b0;
              settled       <= 1'b0;
              profile_fresh <= 1'b1;
              profile_count <= '0;
              rotation_left <= 2'd2;
            end
          end else begin
            position <= position + 11'd1;
          end
        end else if (decide) begin
          armed        <= 1'b0;
          position     <= 11'(DECIDE_POSITION + 1) - 11'(move);
          pending_move <= move;
          if (profile_count == 2'd3)
            settled <= 1'b1;
          if (move != 6'sd0) begin
            profile_fresh <= 1'b1;
            profile_count <= '0;
          end
          if (best_above) begin
            misses    <= '0;
            last_sign <= (settled && (profile_count >= 2'd2) && (move == 6'sd0)) ? offset_sign : 2'sd0;
            if (stale != 2'd0) begin
              stale <= stale - 2'd1;
            end
            // The first peak after lock correlates against samples derotated
            // before the lock correction, so its angle is not used. The next
            // two are left out as well, so that the word holds still until
            // the estimator's first rotation from two clean windows.
            if ((stale == 2'd0) && (skip_angles == 2'd0)) begin
              angle_start <= 1'b1;
              gear        <= ((gear == 3'd4) || rotation_take) ? 3'd4 : gear + 3'd1;
            end
            if ((skip_angles != 2'd0) && !frequency_step && !rotation_take) begin
              skip_angles <= skip_angles - 2'd1;
            end
          end else begin
            misses    <= misses + 2'd1;
            last_sign <= '0;
            if (misses == 2'd3) begin
              locked         <= 1'b0;
              previous_above <= 1'b0;
            end
          end
        end else begin
          position <= (position == 11'(SYMBOL - 1)) ? 11'd0 : position + 11'd1;
        end
      end

      // acquisition again after a sample gap
      if (sample_gap) begin
        locked         <= 1'b0;
        previous_above <= 1'b0;
        position       <= '0;
      end
    end

  assign timing_lock = locked;

  // --------------------------------------------------------------------------
  // Frequency estimate
  // --------------------------------------------------------------------------
  // Vectoring CORDIC over the correlation at the peak. The angle is in units
  // of 2^-16 turn and one carrier spacing is 1,024 LSB of the frequency word,
  // so the full correction is the angle divided by 64.
  localparam int ANGLE_STEPS = 12;

  function automatic logic [15:0] arctangent(input logic [3:0] index);
    case (index)
      4'd0:    arctangent = 16'd8192;
      4'd1:    arctangent = 16'd4836;
      4'd2:    arctangent = 16'd2555;
      4'd3:    arctangent = 16'd1297;
      4'd4:    arctangent = 16'd651;
      4'd5:    arctangent = 16'd326;
      4'd6:    arctangent = 16'd163;
      4'd7:    arctangent = 16'd81;
      4'd8:    arctangent = 16'd41;
      4'd9:    arctangent = 16'd20;
      4'd10:   arctangent = 16'd10;
      default: arctangent = 16'd5;
    endcase
  endfunction

  logic               angle_busy;
  logic               angle_add;
  logic [3:0]         angle_step;
  logic [2:0]         angle_gear;
  logic signed [13:0] vector_x;
  logic signed [13:0] vector_y;
  logic [15:0]        vector_z;
  logic signed [13:0] shifted_x;
  logic signed [13:0] shifted_y;
  logic               rotate_up;
  logic signed [13:0] load_x;
  logic signed [13:0] load_y;
  logic               angle_done;

  assign load_x = {{2{best_re[10]}}, best_re, 1'b0};
  assign load_y = {{2{best_im[10]}}, best_im, 1'b0};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      angle_busy     <= 1'b0;
      angle_add      <= 1'b0;
      angle_step     <= '0;
      angle_gear     <= '0;
      angle_done     <= 1'b0;
    end else begin
      angle_done <= 1'b0;
      if (!angle_busy) begin
        if (angle_start) begin
          angle_busy     <= 1'b1;
          angle_add      <= 1'b0;
          angle_step     <= '0;
          angle_gear     <= gear;
        end
      end else if (!angle_add) begin
        angle_add <= 1'b1;
      end else begin
        angle_add <= 1'b0;
        if (angle_step == 4'(ANGLE_STEPS - 1)) begin
          angle_busy <= 1'b0;
          angle_done <= 1'b1;
        end else begin
          angle_step <= angle_step + 4'd1;
        end
      end
    end

  // Vector on a gated clock
  logic vector_clk;

  clock_gate u_vector_gate (
    .clk         (clk),
    .enable      (angle_busy ? angle_add : angle_start),
    .test_enable (scan_en),
    .gated_clk   (vector_clk)
  );

  always_ff @(posedge vector_clk or negedge rst_n)
    if (!rst_n) begin
      vector_x <= '0;
      vector_y <= '0;
      vector_z <= '0;
    end else if (!angle_busy) begin
      vector_x <= best_re[10] ? -load_x : load_x;
      vector_y <= best_re[10] ? -load_y : load_y;
      vector_z <= best_re[10] ? 16'h8000 : 16'h0000;
    end else if (rotate_up) begin
      vector_x <= vector_x - shifted_x;
      vector_y <= vector_y + shifted_y;
      vector_z <= vector_z - arctangent(angle_step);
    end else begin
      vector_x <= vector_x + shifted_x;
      vector_y <= vector_y - shifted_y;
      vector_z <= vector_z + arctangent(angle_step);
    end

  // shifted terms, loaded every cycle and used in the add cycle
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      shifted_x <= '0;
      shifted_y <= '0;
      rotate_up <= 1'b0;
    end else begin
      shifted_x <= vector_y >>> angle_step;
      shifted_y <= vector_x >>> angle_step;
      rotate_up <= vector_y[13];
    end

  // Loop gain 1 on the lock symbol, then 1/2, 1/4, 1/8 and 1/16 from the
  // fifth update on. A single symbol's angle scatters by about 20 Hz with
  // two-bit samples, so the gain is lowered once the offset has been pulled in.
  // A common rotation taken from the estimator sets the gain to 1/16.
  logic signed [16:0] rounded_angle;
  logic signed [9:0]  correction;
  logic signed [20:0] frac_sum;

  assign rounded_angle = 17'($signed(vector_z)) + (17'sd32 <<< angle_gear);

  // Common rotation to frequency word
  // A rotation of c in 1/16384 turn a symbol is c x 1024 x 1024 / (1056 x
  // 16384) = c / 16.5 LSB, taken as c / 16. It waits a cycle when an angle
  // correction is applied at the same time.
  logic               rotation_pending;
  logic signed [9:0]  rotation_correction;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rotation_pending    <= 1'b0;
      rotation_correction <= '0;
    end else if (rotation_take) begin
      rotation_pending    <= 1'b1;
      rotation_correction <= 10'((12'(rotation_step) + 12'sd8) >>> 4);
    end else if (!angle_done) begin
      rotation_pending <= 1'b0;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      correction       <= '0;
      correction_valid <= 1'b0;
    end else begin
      correction       <= angle_done ? 10'(rounded_angle >>> (5'd6 + 5'(angle_gear))) : rotation_correction;
      correction_valid <= angle_done || rotation_pending;
    end

  // frequency word, clamped to +-32 carriers
  assign frac_sum = 21'(frac_word) + 21'(correction);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      frac_word <= '0;
    else if (correction_valid) begin
      if (!frac_sum[20] && frac_sum[19:15] != 5'b00000)
        frac_word <= 20'sd32767;
      else if (frac_sum[20] && frac_sum[19:15] != 5'b11111)
        frac_word <= -20'sd32768;
      else
        frac_word <= frac_sum[19:0];
    end

endmodule
