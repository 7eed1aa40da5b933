// ============================================================================
// chest_metrics.sv  Null-bin power, offset terms and drift on one multiplier
// ============================================================================
module chest_metrics (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               job_load,
  input  logic               job_offset,
  input  logic [2:0]         job_index,
  input  logic [8:0]         job_carrier,
  input  logic signed [15:0] job_new_re,
  input  logic signed [15:0] job_new_im,
  input  logic signed [15:0] job_old_re,
  input  logic signed [15:0] job_old_im,
  output logic               job_busy,

  input  logic               symbol_start,
  input  logic               symbol_end,
  input  logic               noise_restart,
  input  logic [4:0]         peak_exponent,
  input  logic signed [5:0]  window_move,

  output logic               turn_start,
  output logic signed [15:0] turn_re,
  output logic signed [15:0] turn_im,
  output logic signed [8:0]  turn_bin,
  output logic signed [15:0] turn_moves,
  input  logic               turn_done,
  input  logic signed [15:0] turned_re,
  input  logic signed [15:0] turned_im,

  output logic signed [15:0] mult_a,
  output logic signed [15:0] mult_b,
  input  logic signed [31:0] product,

  output logic               term_valid,
  output logic [2:0]         term_index,
  output logic signed [19:0] term_re,
  output logic signed [19:0] term_im,
  output logic [27:0]        noise_power,

  output logic               drift_done,
  input  logic               drift_update,
  input  logic               drift_clear,
  output logic signed [9:0]  drift_rate,
  output logic               rotation_done,
  output logic signed [10:0] rotation_step
);

  // ==========================================================================
  // Job sequence
  // ==========================================================================
  // Products land three steps after their operands.
  // Noise job:  steps 0..1 issue re*re and im*im, steps 3..4 add them up.
  // Offset job: P = Ynew conj(Yold) in steps 0..7 (normalised to 12 bits),
  //             P^2 in steps 8..13, one term out at step 14.
  // After a window move of w samples P carries the ramp exp(j 2 pi b w /
  // 1024) across the bins, which would scatter the 13 terms of one offset.
  // The job then holds at step 8 while the time filter's rotator turns P
  // back by that ramp, so the search and the common rotation see the same
  // terms as without a move.
  localparam logic [3:0] NOISE_LAST  = 4'd4;
  localparam logic [3:0] OFFSET_LAST = 4'd14;

  logic               offset_job;
  logic               turning;
  logic [3:0]         step;
  logic signed [15:0] new_re;
  logic signed [15:0] new_im;
  logic signed [15:0] old_re;
  logic signed [15:0] old_im;
  logic signed [31:0] held;
  logic signed [32:0] wide;
  logic signed [12:0] reduced_re;
  logic signed [12:0] reduced_im;
  logic signed [11:0] reduced;
  logic signed [23:0] square_re;
  logic [4:0]         reduce_shift;
  logic [12:0]        job_slots;
  logic [12:0]        term_slots;
  logic signed [35:0] add_a;
  logic signed [35:0] add_b;
  logic               add_subtract;
  logic signed [35:0] add_result;

  logic       job_busy_next;
  logic [3:0] step_next;
  logic       offset_job_next;

  always_comb begin
    job_busy_next   = job_busy;
    step_next       = step;
    offset_job_next = job_load ? job_offset : offset_job;
    if (job_load) begin
      job_busy_next = 1'b1;
      step_next     = '0;
    end else if (job_busy) begin
      step_next = step + 4'd1;
      if (turning && (step == 4'd8))
        step_next = step;
      if (step == (offset_job ? OFFSET_LAST : NOISE_LAST))
        job_busy_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_busy <= 1'b0;
      step     <= '0;
    end else begin
      job_busy <= job_busy_next;
      step     <= step_next;
    end
  end

  // Job operands
  logic job_clk;

  clock_gate u_job_gate (
    .clk         (clk),
    .enable      (job_load),
    .test_enable (scan_en),
    .gated_clk   (job_clk)
  );

  always_ff @(posedge job_clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_job   <= 1'b0;
      term_index   <= '0;
      term_slots   <= '0;
      new_re       <= '0;
      new_im       <= '0;
      old_re       <= '0;
      old_im       <= '0;
      turn_bin     <= '0;
    end else begin
      offset_job   <= job_offset;
      term_index   <= job_index;
      term_slots   <= job_slots;
      new_re       <= job_new_re;
      new_im       <= job_new_im;
      old_re       <= job_old_re;
      old_im       <= job_old_im;
      turn_bin     <= signed'(job_carrier - 9'd216);
    end
  end

  // Turn of P after a window move
  // The rotator gives x exp(+j 2 pi b m / 65536) for m in 1/64 sample, so
  // m = -64 w takes the move out. Its inputs hold until it is done.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      turning <= 1'b0;
    else if (job_load)
      turning <= job_offset && (window_move != 6'sd0);
    else if (turn_done)
      turning <= 1'b0;
  end

  assign turn_start = turning && (step == 4'd8);
  assign turn_re    = 16'(reduced_re);
  assign turn_im    = 16'(reduced_im);
  assign turn_moves = -(16'(window_move) <<< 6);

  // Operands
  logic signed [15:0] drift_mult_a;
  logic signed [15:0] drift_mult_b;

  always_comb begin
    mult_a = drift_mult_a;
    mult_b = drift_mult_b;
    if (job_busy) begin
      mult_a = '0;
      mult_b = '0;
      if (!offset_job) begin
        case (step)
          4'd0:    begin mult_a = new_re; mult_b = new_re; end
          4'd1:    begin mult_a = new_im; mult_b = new_im; end
          default: ;
        endcase
      end else begin
        case (step)
          4'd0:    begin mult_a = new_re;            mult_b = old_re;            end
          4'd1:    begin mult_a = new_im;            mult_b = old_im;            end
          4'd2:    begin mult_a = new_im;            mult_b = old_re;            end
          4'd3:    begin mult_a = new_re;            mult_b = old_im;            end
          4'd8:    begin mult_a = 16'(reduced_re);   mult_b = 16'(reduced_re);   end
          4'd9:    begin mult_a = 16'(reduced_im);   mult_b = 16'(reduced_im);   end
          4'd10:   begin mult_a = 16'(reduced_re);   mult_b = 16'(reduced_im);   end
          default: ;
        endcase
      end
    end
  end

  // Block scaling of P
  // The shift follows the previous symbol's largest component (bit length e),
  // which bounds |P| by 2^(2e+1); P is cut to 12 bits and saturated.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reduce_shift <= '0;
    end else if (symbol_start) begin
      reduce_shift <= (peak_exponent > 5'd5) ? 5'({peak_exponent, 1'b0} - 6'd11) : 5'd0;
    end
  end

  // The shift takes its largest steps first and keeps after each step only
  // the bits that can still reach the result. The result saturates exactly
  // when the value leaves the signed range of shift + 12 bits, which is
  // tested on the value itself.
  function automatic logic signed [11:0] reduce(input logic signed [32:0] value, input logic [4:0] shift);
    logic signed [32:0] shifted;
    logic        [32:0] outside;
    shifted = value;
    if (shift[4])
      shifted = shifted >>> 16;
    if (shift[3])
      shifted = shifted >>> 8;
    shifted = 33'(signed'(shifted[18:0]));
    if (shift[2])
      shifted = shifted >>> 4;
    shifted = 33'(signed'(shifted[14:0]));
    if (shift[1])
      shifted = shifted >>> 2;
    shifted = 33'(signed'(shifted[12:0]));
    if (shift[0])
      shifted = shifted >>> 1;
    outside = (value ^ {33{value[32]}}) & (~33'd0 << (6'(shift) + 6'd11));
    if (outside == 33'd0)
      return shifted[11:0];
    else if (value[32])
      return -12'sd2048;
    else
      return 12'sd2047;
  endfunction

  // Results
  // The term of step 14 is Re(P^2) / 256 and Im(P^2) / 256. P is ac + bd at
  // step 4 and bc - ad at step 6.
  assign reduced = reduce(wide, reduce_shift);
  assign term_re = 20'(square_re >>> 8);
  assign term_im = 20'(held >>> 7);

  logic offset_busy;
  logic held_load;
  logic wide_load;
  logic reduced_re_load;
  logic reduced_im_load;
  logic square_load;
  logic held_clk;
  logic wide_clk;
  logic reduced_re_clk;
  logic reduced_im_clk;
  logic square_clk;

  assign offset_busy     = job_busy && offset_job;
  assign held_load       = offset_busy && ((step == 4'd3) || (step == 4'd5) || (step == 4'd11) || (step == 4'd13));
  assign wide_load       = offset_busy && ((step == 4'd4) || (step == 4'd6));
  assign reduced_re_load = offset_busy && ((step == 4'd5) || (turning && turn_done));
  assign reduced_im_load = offset_busy && ((step == 4'd7) || (turning && turn_done));
  assign square_load     = offset_busy && (step == 4'd12);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      term_valid <= 1'b0;
    else
      term_valid <= offset_busy && (step == 4'd13);
  end

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (held_load),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  clock_gate u_wide_gate (
    .clk         (clk),
    .enable      (wide_load),
    .test_enable (scan_en),
    .gated_clk   (wide_clk)
  );

  clock_gate u_reduced_re_gate (
    .clk         (clk),
    .enable      (reduced_re_load),
    .test_enable (scan_en),
    .gated_clk   (reduced_re_clk)
  );

  clock_gate u_reduced_im_gate (
    .clk         (clk),
    .enable      (reduced_im_load),
    .test_enable (scan_en),
    .gated_clk   (reduced_im_clk)
  );

  clock_gate u_square_gate (
    .clk         (clk),
    .enable      (square_load),
    .test_enable (scan_en),
    .gated_clk   (square_clk)
  );

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n)
      held <= '0;
    else
      held <= product;
  end

  always_ff @(posedge wide_clk or negedge rst_n) begin
    if (!rst_n)
      wide <= '0;
    else
      wide <= add_result[32:0];
  end

  always_ff @(posedge reduced_re_clk or negedge rst_n) begin
    if (!rst_n)
      reduced_re <= '0;
    else if (turn_done)
      reduced_re <= turned_re[12:0];
    else
      reduced_re <= 13'(reduced);
  end

  always_ff @(posedge reduced_im_clk or negedge rst_n) begin
    if (!rst_n)
      reduced_im <= '0;
    else if (turn_done)
      reduced_im <= turned_im[12:0];
    else
      reduced_im <= 13'(reduced);
  end

  always_ff @(posedge square_clk or negedge rst_n) begin
    if (!rst_n)
      square_re <= '0;
    else
      square_re <= add_result[23:0];
  end

  // ==========================================================================
  // Noise power
  // ==========================================================================
  // Mean over the 64 null bins (each square divided by 64 as it is added),
  // smoothed by a quarter per symbol, given divided by 16. The sum of 128
  // squares of 16-bit values divided by 64 is at most 2^31, so no width
  // saturates.
  //
  // The smoothing s + floor((m - s) / 4) equals floor((3s + m) / 4), so the
  // sum starts each symbol from 3s: 2s is loaded at the symbol start and the
  // shared adder adds s in the next cycle, which is ahead of any job's first
  // sum. The sum then holds up to 2^33.
  //
  // The first symbol that stores pilots after lock loads its own mean
  // instead, because windows placed before the first move after timing lock
  // can take in samples of the next symbol, which no null bin of a later
  // symbol holds.
  logic [33:0]        noise_sum;
  logic [31:0]        noise_smooth;
  logic               noise_valid;
  logic               noise_seed;
  logic               noise_smoothed;

  assign noise_power    = noise_smooth[31:4];
  assign noise_smoothed = noise_valid && !noise_restart;

  logic noise_load;
  logic noise_clk;
  logic smooth_clk;

  assign noise_load = symbol_start || noise_seed
                      || (job_busy && !offset_job && ((step == 4'd3) || (step == 4'd4)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      noise_seed <= 1'b0;
    else
      noise_seed <= symbol_start && noise_smoothed;
  end

  clock_gate u_noise_gate (
    .clk         (clk),
    .enable      (noise_load),
    .test_enable (scan_en),
    .gated_clk   (noise_clk)
  );

  clock_gate u_smooth_gate (
    .clk         (clk),
    .enable      (symbol_end),
    .test_enable (scan_en),
    .gated_clk   (smooth_clk)
  );

  always_ff @(posedge noise_clk or negedge rst_n) begin
    if (!rst_n)
      noise_sum <= '0;
    else
      noise_sum <= symbol_start ? {1'b0, noise_smooth & {32{noise_smoothed}}, 1'b0} : add_result[33:0];
  end

  always_ff @(posedge smooth_clk or negedge rst_n) begin
    if (!rst_n) begin
      noise_valid  <= 1'b0;
      noise_smooth <= '0;
    end else begin
      noise_valid  <= 1'b1;
      noise_smooth <= noise_smoothed ? noise_sum[33:2] : noise_sum[31:0];
    end
  end

  // ==========================================================================
  // Sampling drift and common rotation
  // ==========================================================================
  // A drift of r samples a symbol turns Y(k) conj(Yold(k)) by 2 pi b r / 1024
  // at bin b, so the squared d = 0 terms of two known carriers s apart differ
  // by 4 pi s r / 1024. Each term is kept scaled to 10 bits by its own
  // exponent. After the symbol, the seven pairs six places apart in carrier
  // order give p = t(k') conj(t(k)), alpha = sum(s Im p) / sum(s^2 Re p) and
  // r = alpha x 1024 / (4 pi), in 1/256 sample. The spacings of 199 to 249
  // keep the pair angle within 1.6 rad up to the half sample a symbol that
  // the window moves can follow.
  //
  // A second pass measures the rotation c that the whole band takes from one
  // symbol to the next. Four pairs whose bins add up to within 8 of zero give
  // q = t(k) t(k'), whose angle 4c holds no drift or window move to first
  // order. c is a quarter of the angle of the sum, in 1/16384 turn, for sums
  // with a positive real part (c up to 1/16 turn).
  logic signed [9:0]  slot_re [13];
  logic signed [9:0]  slot_im [13];
  logic [12:0]        slot_valid;
  logic [19:0]        term_absolute_re;
  logic [19:0]        term_absolute_im;
  logic [19:0]        term_peak;
  logic [4:0]         term_length;
  logic [4:0]         term_shift;

  // Drift slot of the job's carrier
  always_comb begin
    job_slots = '0;
    case (job_carrier)
      9'd10:   job_slots[0] = 1'b1;
      9'd28:   job_slots[1] = 1'b1;
      9'd70:   job_slots[2] = 1'b1;
      9'd133:  job_slots[3] = 1'b1;
      9'd161:  job_slots[4] = 1'b1;
      9'd191:  job_slots[5] = 1'b1;
      9'd233:  job_slots[6] = 1'b1;
      9'd277:  job_slots[7] = 1'b1;
      9'd316:  job_slots[8] = 1'b1;
      9'd335:  job_slots[9] = 1'b1;
      9'd410:  job_slots[10] = 1'b1;
      9'd425:  job_slots[11] = 1'b1;
      default: job_slots[12] = 1'b1;
    endcase
  end

  assign term_absolute_re = term_re ^ {20{term_re[19]}};
  assign term_absolute_im = term_im ^ {20{term_im[19]}};
  assign term_peak        = term_absolute_re | term_absolute_im;
  assign term_shift       = (term_length > 5'd9) ? term_length - 5'd9 : 5'd0;

  always_comb begin
    term_length = 5'd0;
    for (int i = 0; i < 20; i++) begin
      if (term_peak[i]) begin
        term_length = 5'(i + 1);
      end
    end
  end

  logic               slot_write;
  logic               slot_load;
  logic signed [9:0]  slot_value_re;
  logic signed [9:0]  slot_value_im;
  logic [12:0]        slot_clk;

  assign slot_load     = term_valid && (term_index == 3'd3);
  assign slot_write    = slot_load && !symbol_start;
  assign slot_value_re = 10'(term_re >>> term_shift);
  assign slot_value_im = 10'(term_im >>> term_shift);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else if (symbol_start) begin
      slot_valid <= '0;
    end else if (slot_write) begin
      slot_valid <= slot_valid | term_slots;
    end
  end

  // One gated clock per slot
  // The gates leave out symbol_start, which comes from the input handshake.
  // A term that meets a symbol start loads its slot, which stays invalid.
  for (genvar j = 0; j < 13; j++) begin : g_slot
    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_load && term_slots[j]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[j])
    );

    always_ff @(posedge slot_clk[j] or negedge rst_n) begin
      if (!rst_n) begin
        slot_re[j] <= '0;
        slot_im[j] <= '0;
      end else begin
        slot_re[j] <= slot_value_re;
        slot_im[j] <= slot_value_im;
      end
    end
  end

  // Carrier spacing of pair j (slots j and j+6) and a quarter of its square
  function automatic logic [7:0] spacing(input logic [2:0] pair);
    case (pair)
      3'd0:    return 8'd223;
      3'd1:    return 8'd249;
      3'd2:    return 8'd246;
      3'd3:    return 8'd202;
      3'd4:    return 8'd249;
      3'd5:    return 8'd234;
      default: return 8'd199;
    endcase
  endfunction

  function automatic logic [13:0] spacing_square(input logic [2:0] pair);
    case (pair)
      3'd0:    return 14'd12432;
      3'd1:    return 14'd15500;
      3'd2:    return 14'd15129;
      3'd3:    return 14'd10201;
      3'd4:    return 14'd15500;
      3'd5:    return 14'd13689;
      default: return 14'd9900;
    endcase
  endfunction

  // Sequence
  // The drift pass takes pairs 0 to 6, with slots j and j+6. The common
  // pass takes pairs 0, 1, 4 and 5, with slots j and 11-j (carriers 10 and
  // 425, 28 and 410, 161 and 277, 191 and 233), and 11-j is j+6 with bits 0
  // and 2 of j inverted. Per pair, steps 0..3 issue the four products of p,
  // steps 7 and 8 issue s Im p and s^2/4 Re p, and steps 10 and 11 add them
  // up. A 13-step serial
  // divider then forms alpha in Q15 from the quarter-scale denominator, and
  // one more product scales it by 1024 x 256 / (4 pi) = 20861. The common
  // pass takes q in place of p and 1 in place of s and s^2/4. Its quotient x
  // is abs(Im)/Re in Q13, or Re/abs(Im) after a swap when abs(Im) >= Re, and
  // two more products give atan(x) = x (1.055 - 0.2665 x) within 0.0034 rad,
  // scaled by 16384 / (8 pi): c = x (2751 - 695 x) / 2^15. A swapped quotient
  // gives 1024 - c.
  typedef enum logic [2:0] {
    DRIFT_IDLE,
    DRIFT_PAIR,
    DRIFT_DIVIDE,
    DRIFT_SCALE,
    DRIFT_FINISH
  } drift_state_t;

  drift_state_t       drift_state;
  drift_state_t       drift_state_next;
  logic [3:0]         drift_step_next;
  logic               rate_limited;
  logic [9:0]         rate_magnitude;
  logic               common_pass;
  logic               pass_end;
  logic               pass_last;
  logic [3:0]         upper_slot;
  logic [3:0]         lower_slot;
  logic signed [15:0] pair_weight;
  logic signed [15:0] pair_weight_square;
  logic [2:0]         pair;
  logic [3:0]         drift_step;
  logic               pair_ok;
  logic signed [9:0]  upper_re;
  logic signed [9:0]  upper_im;
  logic signed [9:0]  lower_re;
  logic signed [9:0]  lower_im;
  logic [7:0]         pair_spacing;
  logic signed [31:0] drift_held;
  logic signed [31:0] pair_re;
  logic signed [31:0] pair_im;
  logic signed [27:0] numerator;
  logic [27:0]        numerator_magnitude;
  logic signed [33:0] denominator;
  logic [33:0]        remainder;
  logic [34:0]        remainder_shifted;
  logic [14:0]        quotient;
  logic               negative_rate;
  logic signed [9:0]  measured_rate;
  logic               measured_valid;
  logic signed [31:0] rounded_rate;
  logic               divide_pass;
  logic               divide_overflow;
  logic               swapped;
  logic               swap_now;
  logic               pass_start;
  logic [3:0]         scale_land;
  logic [3:0]         scale_last;
  logic [11:0]        atan_gain;
  logic [10:0]        rotation_complement;

  assign upper_slot          = 4'(pair ^ {common_pass, 1'b0, common_pass}) + 4'd6;
  assign lower_slot          = 4'(pair);
  assign pair_ok             = slot_valid[upper_slot] && slot_valid[lower_slot];
  assign upper_re            = slot_re[upper_slot];
  assign upper_im            = slot_im[upper_slot];
  assign lower_re            = slot_re[lower_slot];
  assign lower_im            = slot_im[lower_slot];
  assign pass_last           = (pair == (common_pass ? 3'd5 : 3'd6));
  assign pair_weight         = common_pass ? 16'sd1 : 16'(pair_spacing);
  assign pair_weight_square  = common_pass ? 16'sd1 : 16'(spacing_square(pair));
  assign swap_now            = (drift_state == DRIFT_DIVIDE) && (drift_step == 4'd1) && divide_overflow
                               && common_pass && !swapped;
  assign scale_land          = common_pass ? 4'd7 : 4'd3;
  assign scale_last          = common_pass ? 4'd9 : 4'd4;
  assign pass_end            = ((drift_state == DRIFT_DIVIDE) && (drift_step == 4'd0) && (denominator <= 34'sd0))
                               || ((drift_state == DRIFT_DIVIDE) && (drift_step == 4'd1) && divide_overflow && !swap_now)
                               || ((drift_state == DRIFT_SCALE) && (drift_step == scale_last));
  assign pair_spacing        = spacing(pair);
  assign remainder_shifted   = {remainder, 1'b0};
  assign rounded_rate        = signed'(add_result[31:0]) >>> 15;
  assign divide_pass         = !add_result[35];

  // A quotient out of range is found by the adder's sign in the first divide
  // step and ends the pass one step later, so that the next state and the
  // adder's operand selects never wait for the carry chain.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      divide_overflow <= 1'b0;
    else
      divide_overflow <= (drift_state == DRIFT_DIVIDE) && (drift_step == 4'd0) && divide_pass;
  end

  // The magnitude is registered, because the division starts at least one
  // cycle after the last numerator update.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      numerator_magnitude <= '0;
    else
      numerator_magnitude <= numerator[27] ? 28'(-numerator) : 28'(numerator);
  end

  // Shared adder
  // The metric jobs run during the write-back and the drift measurement
  // after it, so one adder serves every wide sum of both. Its operand
  // selects are decoded from the next job and drift steps and held in
  // one-hot registers, which keeps the decode off the carry chain.
  localparam int A_HELD        = 0;
  localparam int A_NOISE       = 1;
  localparam int A_DRIFT_HELD  = 2;
  localparam int A_NUMERATOR   = 3;
  localparam int A_DENOMINATOR = 4;
  localparam int A_MAGNITUDE   = 5;
  localparam int A_REMAINDER   = 6;
  localparam int A_PRODUCT     = 7;
  localparam int A_SOURCES     = 8;

  localparam int B_PRODUCT     = 0;
  localparam int B_PRODUCT_64  = 1;
  localparam int B_DENOMINATOR = 2;
  localparam int B_ROUNDING    = 3;
  localparam int B_SMOOTH      = 4;
  localparam int B_SOURCES     = 5;

  logic [A_SOURCES-1:0] select_a;
  logic [B_SOURCES-1:0] select_b;
  logic                 subtract_next;
  logic [A_SOURCES-1:0] select_a_q;
  logic [B_SOURCES-1:0] select_b_q;
  logic [35:0]          source_a [A_SOURCES];
  logic [35:0]          source_b [B_SOURCES];

  assign add_result = add_a + (add_b ^ {36{add_subtract}}) + 36'(add_subtract);

  always_comb begin
    select_a      = '0;
    select_b      = '0;
    subtract_next = 1'b0;
    select_a[A_HELD]    = 1'b1;
    select_b[B_PRODUCT] = 1'b1;
    if (symbol_start && noise_smoothed) begin
      select_a            = '0;
      select_b            = '0;
      select_a[A_NOISE]   = 1'b1;
      select_b[B_SMOOTH]  = 1'b1;
    end else if (job_busy_next) begin
      if (!offset_job_next) begin
        select_a            = '0;
        select_b            = '0;
        select_a[A_NOISE]   = 1'b1;
        select_b[B_PRODUCT_64] = 1'b1;
      end else begin
        subtract_next = (step_next == 4'd6) || (step_next == 4'd12);
      end
    end else begin
      case (drift_state_next)
        DRIFT_PAIR: begin
          subtract_next = (drift_step_next == (common_pass ? 4'd4 : 4'd6));
          select_a      = '0;
          if (drift_step_next == 4'd10)
            select_a[A_NUMERATOR] = 1'b1;
          else if (drift_step_next == 4'd11)
            select_a[A_DENOMINATOR] = 1'b1;
          else
            select_a[A_DRIFT_HELD] = 1'b1;
        end
        DRIFT_DIVIDE: begin
          select_a      = '0;
          select_b      = '0;
          subtract_next = 1'b1;
          select_b[B_DENOMINATOR] = 1'b1;
          if (drift_step_next == 4'd0)
            select_a[A_MAGNITUDE] = 1'b1;
          else
            select_a[A_REMAINDER] = 1'b1;
        end
        DRIFT_SCALE: begin
          select_a = '0;
          select_b = '0;
          select_a[A_PRODUCT]  = 1'b1;
          select_b[B_ROUNDING] = 1'b1;
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_a_q   <= '0;
      select_b_q   <= '0;
      add_subtract <= 1'b0;
    end else begin
      select_a_q   <= select_a;
      select_b_q   <= select_b;
      add_subtract <= subtract_next;
    end
  end

  assign source_a[A_HELD]        = 36'(held);
  assign source_a[A_NOISE]       = 36'(noise_sum);
  assign source_a[A_DRIFT_HELD]  = 36'(drift_held);
  assign source_a[A_NUMERATOR]   = 36'(numerator);
  assign source_a[A_DENOMINATOR] = 36'(denominator);
  assign source_a[A_MAGNITUDE]   = 36'(numerator_magnitude);
  assign source_a[A_REMAINDER]   = 36'(remainder_shifted);
  assign source_a[A_PRODUCT]     = 36'(product);

  assign source_b[B_PRODUCT]     = 36'(product);
  assign source_b[B_PRODUCT_64]  = 36'(unsigned'(product) >> 6);
  assign source_b[B_DENOMINATOR] = 36'(denominator);
  assign source_b[B_ROUNDING]    = 36'sd16384;
  assign source_b[B_SMOOTH]      = 36'(noise_smooth);

  always_comb begin
    add_a = '0;
    add_b = '0;
    for (int i = 0; i < A_SOURCES; i++)
      add_a = add_a | (source_a[i] & {36{select_a_q[i]}});
    for (int i = 0; i < B_SOURCES; i++)
      add_b = add_b | (source_b[i] & {36{select_b_q[i]}});
  end

  always_comb begin
    drift_mult_a = '0;
    drift_mult_b = '0;
    if ((drift_state == DRIFT_PAIR) && pair_ok) begin
      case (drift_step)
        4'd0:    begin drift_mult_a = 16'(upper_re);              drift_mult_b = 16'(lower_re);      end
        4'd1:    begin drift_mult_a = 16'(upper_im);              drift_mult_b = 16'(lower_im);      end
        4'd2:    begin drift_mult_a = 16'(upper_im);              drift_mult_b = 16'(lower_re);      end
        4'd3:    begin drift_mult_a = 16'(upper_re);              drift_mult_b = 16'(lower_im);      end
        4'd7:    begin drift_mult_a = pair_weight;                drift_mult_b = 16'(pair_im >>> 5); end
        4'd8:    begin drift_mult_a = pair_weight_square;         drift_mult_b = 16'(pair_re >>> 5); end
        default: ;
      endcase
    end else if ((drift_state == DRIFT_SCALE) && (drift_step == 4'd0)) begin
      drift_mult_a = 16'(quotient);
      drift_mult_b = common_pass ? 16'sd695 : 16'sd20861;
    end else if ((drift_state == DRIFT_SCALE) && (drift_step == 4'd4) && common_pass) begin
      drift_mult_a = 16'(quotient);
      drift_mult_b = 16'(atan_gain);
    end
  end

  // Next drift state and step
  always_comb begin
    drift_state_next = drift_state;
    drift_step_next  = drift_step + 4'd1;
    case (drift_state)
      DRIFT_IDLE: begin
        drift_step_next = drift_step;
        if (symbol_end) begin
          drift_state_next = DRIFT_PAIR;
          drift_step_next  = '0;
        end
      end

      DRIFT_PAIR: begin
        if (((drift_step == 4'd0) && !pair_ok) || (drift_step == 4'd11)) begin
          drift_step_next = '0;
          if (pass_last)
            drift_state_next = DRIFT_DIVIDE;
        end
      end

      // |numerator| below the quarter-scale denominator, which holds for
      // any drift under 20 samples a symbol, keeps the quotient in range.
      // The common pass swaps its sums instead and divides again after a
      // cycle at step 14, in which the magnitude is registered.
      DRIFT_DIVIDE: begin
        if (pass_end) begin
          drift_state_next = common_pass ? DRIFT_FINISH : DRIFT_PAIR;
          drift_step_next  = '0;
        end else if (swap_now) begin
          drift_step_next = 4'd14;
        end else if (drift_step == 4'd14) begin
          drift_step_next = '0;
        end else if (drift_step == 4'd13) begin
          drift_state_next = DRIFT_SCALE;
          drift_step_next  = '0;
        end
      end

      DRIFT_SCALE: begin
        if (pass_end) begin
          drift_state_next = common_pass ? DRIFT_FINISH : DRIFT_PAIR;
          drift_step_next  = '0;
        end
      end

      default: begin
        drift_step_next  = drift_step;
        drift_state_next = DRIFT_IDLE;
      end
    endcase
  end

  // Scaled rate
  // The product lands at scale step 3. Its rounded value and the limit flag
  // are registered there, and the signed rate is formed at step 4.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drift_state    <= DRIFT_IDLE;
      drift_step     <= '0;
      pair           <= '0;
      negative_rate  <= 1'b0;
      swapped        <= 1'b0;
      atan_gain      <= '0;
      rate_limited   <= 1'b0;
      rate_magnitude <= '0;
      measured_rate  <= '0;
      measured_valid <= 1'b0;
      common_pass    <= 1'b0;
      drift_done     <= 1'b0;
    end else begin
      drift_state <= drift_state_next;
      drift_step  <= drift_step_next;
      drift_done  <= (drift_state == DRIFT_FINISH);

      if ((drift_state == DRIFT_IDLE) && symbol_end) begin
        pair           <= '0;
        measured_valid <= 1'b0;
        common_pass    <= 1'b0;
      end

      if ((drift_state == DRIFT_PAIR) && (((drift_step == 4'd0) && !pair_ok) || (drift_step == 4'd11))) begin
        pair <= pair + ((common_pass && (pair == 3'd1)) ? 3'd3 : 3'd1);
      end

      if (pass_end && !common_pass) begin
        pair        <= '0;
        common_pass <= 1'b1;
      end

      if (pass_start) begin
        swapped <= 1'b0;
      end else if (swap_now) begin
        swapped <= 1'b1;
      end

      if ((drift_state == DRIFT_DIVIDE) && (drift_step == 4'd0) && !swapped) begin
        negative_rate <= numerator[27];
      end

      if ((drift_state == DRIFT_SCALE) && (drift_step == 4'd3)) begin
        atan_gain <= 12'd2751 - 12'(product >>> 13);
      end

      if ((drift_state == DRIFT_SCALE) && (drift_step == scale_land)) begin
        rate_limited   <= rounded_rate > 32'sd511;
        rate_magnitude <= rounded_rate[9:0];
      end

      // The complement of a swapped quotient is taken a step after the
      // rounding, to keep it off the adder's carry chain.
      if ((drift_state == DRIFT_SCALE) && (drift_step == 4'd8) && swapped) begin
        rate_magnitude <= (rotation_complement > 11'd1023) ? 10'd1023 : rotation_complement[9:0];
      end

      if ((drift_state == DRIFT_SCALE) && (drift_step == 4'd4) && !common_pass) begin
        measured_valid <= 1'b1;
        if (rate_limited) begin
          measured_rate <= negative_rate ? -10'sd511 : 10'sd511;
        end else begin
          measured_rate <= negative_rate ? -10'(rate_magnitude) : 10'(rate_magnitude);
        end
      end
    end
  end

  // The common rotation is valid for one cycle at the end of its pass. A pass
  // without a measurement gives none, which stands for no rotation.
  assign rotation_complement = 11'd1024 - 11'(rate_magnitude);
  assign rotation_done       = (drift_state == DRIFT_SCALE) && (drift_step == 4'd9) && common_pass;
  assign rotation_step = negative_rate ? -11'(rate_magnitude) : 11'(rate_magnitude);

  // Drift registers on gated clocks
  // Every gate enable is a register output, set in the cycle before its
  // load. The drift pass steps one at a time from step 1 to step 11, so a
  // load at step k is flagged at step k - 1. The sums are cleared in the
  // first cycle of each pass, flagged as the pass starts. No enable then
  // depends on the adder's sign or on the next-state decode.
  logic drift_pair;
  logic sums_clear_q;
  logic drift_held_load;
  logic pair_re_load;
  logic pair_im_load;
  logic numerator_step_q;
  logic denominator_step_q;
  logic numerator_load;
  logic denominator_load;
  logic divide_load;
  logic drift_held_clk;
  logic pair_re_clk;
  logic pair_im_clk;
  logic numerator_clk;
  logic denominator_clk;
  logic divide_clk;

  assign drift_pair = (drift_state == DRIFT_PAIR);
  assign pass_start = ((drift_state == DRIFT_IDLE) && symbol_end) || (pass_end && !common_pass);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sums_clear_q       <= 1'b0;
      drift_held_load    <= 1'b0;
      pair_re_load       <= 1'b0;
      pair_im_load       <= 1'b0;
      numerator_step_q   <= 1'b0;
      denominator_step_q <= 1'b0;
    end else begin
      sums_clear_q       <= pass_start;
      drift_held_load    <= drift_pair && ((drift_step == 4'd2) || (drift_step == 4'd4));
      pair_re_load       <= drift_pair && (drift_step == 4'd3);
      pair_im_load       <= drift_pair && (drift_step == 4'd5);
      numerator_step_q   <= drift_pair && (drift_step == 4'd9);
      denominator_step_q <= drift_pair && (drift_step == 4'd10);
    end
  end

  assign numerator_load   = sums_clear_q || numerator_step_q || swap_now;
  assign denominator_load = sums_clear_q || denominator_step_q || swap_now;
  assign divide_load      = (drift_state == DRIFT_DIVIDE);

  clock_gate u_drift_held_gate (
    .clk         (clk),
    .enable      (drift_held_load),
    .test_enable (scan_en),
    .gated_clk   (drift_held_clk)
  );

  clock_gate u_pair_re_gate (
    .clk         (clk),
    .enable      (pair_re_load),
    .test_enable (scan_en),
    .gated_clk   (pair_re_clk)
  );

  clock_gate u_pair_im_gate (
    .clk         (clk),
    .enable      (pair_im_load),
    .test_enable (scan_en),
    .gated_clk   (pair_im_clk)
  );

  clock_gate u_numerator_gate (
    .clk         (clk),
    .enable      (numerator_load),
    .test_enable (scan_en),
    .gated_clk   (numerator_clk)
  );

  clock_gate u_denominator_gate (
    .clk         (clk),
    .enable      (denominator_load),
    .test_enable (scan_en),
    .gated_clk   (denominator_clk)
  );

  clock_gate u_divide_gate (
    .clk         (clk),
    .enable      (divide_load),
    .test_enable (scan_en),
    .gated_clk   (divide_clk)
  );

  always_ff @(posedge drift_held_clk or negedge rst_n) begin
    if (!rst_n)
      drift_held <= '0;
    else
      drift_held <= product;
  end

  always_ff @(posedge pair_re_clk or negedge rst_n) begin
    if (!rst_n)
      pair_re <= '0;
    else
      pair_re <= add_result[31:0];
  end

  always_ff @(posedge pair_im_clk or negedge rst_n) begin
    if (!rst_n)
      pair_im <= '0;
    else
      pair_im <= add_result[31:0];
  end

  always_ff @(posedge numerator_clk or negedge rst_n) begin
    if (!rst_n)
      numerator <= '0;
    else
      numerator <= sums_clear_q ? 28'sd0 : swap_now ? 28'(denominator) : add_result[27:0];
  end

  always_ff @(posedge denominator_clk or negedge rst_n) begin
    if (!rst_n)
      denominator <= '0;
    else
      denominator <= sums_clear_q ? 34'sd0 : swap_now ? 34'(numerator_magnitude) : add_result[33:0];
  end

  // Restoring division, one quotient bit a step
  always_ff @(posedge divide_clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
      quotient  <= '0;
    end else if (drift_step == 4'd0) begin
      remainder <= 34'(numerator_magnitude);
      quotient  <= '0;
    end else if (divide_pass) begin
      remainder <= add_result[33:0];
      quotient  <= {quotient[13:0], 1'b1};
    end else begin
      remainder <= 34'(remainder_shifted);
      quotient  <= {quotient[13:0], 1'b0};
    end
  end

  // Drift rate
  // The first measurement after lock is loaded, then the gain steps 1/2, 1/4
  // and stays at 1/8. The rate carries four bits below its 1/256 unit.
  logic signed [13:0] rate_smooth;
  logic signed [13:0] measured_scaled;
  logic signed [14:0] rate_error;
  logic [1:0]         rate_count;

  assign measured_scaled = {measured_rate, 4'd0};
  assign rate_error      = 15'(measured_scaled) - 15'(rate_smooth);
  assign drift_rate      = rate_smooth[13:4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_smooth <= '0;
      rate_count  <= '0;
    end else if (drift_clear) begin
      rate_smooth <= '0;
      rate_count  <= '0;
    end else if (drift_update && measured_valid) begin
      case (rate_count)
        2'd0:    rate_smooth <= {measured_rate, 4'd0};
        2'd1:    rate_smooth <= 14'(15'(rate_smooth) + (rate_error >>> 1));
        2'd2:    rate_smooth <= 14'(15'(rate_smooth) + (rate_error >>> 2));
        default: rate_smooth <= 14'(15'(rate_smooth) + (rate_error >>> 3));
      endcase
      if (rate_count != 2'd3) begin
        rate_count <= rate_count + 2'd1;
      end
    end
  end

endmodule
