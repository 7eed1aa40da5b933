// ============================================================================
// chest_time_filter.sv  Pilot time filter, pilot rotation and Doppler class
// ============================================================================
module chest_time_filter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               start,
  output logic               done,
  input  logic [1:0]         symbol_phase,
  input  logic               full_weights,
  input  logic               doppler_enable,
  input  logic               doppler_restart,
  input  logic [27:0]        noise_power,
  output logic [1:0]         doppler_class,

  input  logic               symbol_advance,
  input  logic [4:0]         symbol_step,
  input  logic signed [5:0]  window_move,
  input  logic               pilot_store,
  output logic               pilots_current,
  output logic               history_current,
  input  logic signed [9:0]  drift_rate,
  input  logic               rotation_update,
  input  logic               rotation_clear,
  input  logic signed [10:0] rotation_step,

  input  logic               turn_start,
  input  logic signed [15:0] turn_re,
  input  logic signed [15:0] turn_im,
  input  logic signed [8:0]  turn_bin,
  input  logic signed [15:0] turn_moves,
  output logic               turn_done,
  output logic signed [15:0] turned_re,
  output logic signed [15:0] turned_im,

  output logic               hist0_request,
  output logic [8:0]         hist0_address,
  input  logic [31:0]        hist0_read_newest,
  output logic               hist1_request,
  output logic               hist1_write,
  output logic [8:0]         hist1_address,
  output logic [63:0]        hist1_write_data,
  input  logic [63:0]        hist1_read_data,

  output logic signed [15:0] mult_a,
  output logic signed [15:0] mult_b,
  input  logic signed [31:0] product
);

  // ==========================================================================
  // Pilot ages, window positions and common phase
  // ==========================================================================
  // Pilots are kept by class, the four scattered-pilot classes and the
  // continual pilot, newest first. Each has its age in broadcast symbols,
  // held at 15 once older, the window position, modulo 32, of the symbol
  // that stored it, and the sum of the common rotations measured up to that
  // symbol.
  //
  // The common rotation of a symbol is measured after the symbol has
  // advanced, so a pilot's rotation is taken at the next advance, while it
  // is still of age 0. The running sum counts in 1/16384 turn and the pilots
  // keep it to 1/1024 turn, the rotator's step, so that a difference is
  // within one step whatever the age and no rounding error builds up.
  //
  // The classes stand in a ring of five records that turns by one class a
  // step, and only the record at the head is read or updated. The ring turns
  // five steps after each advance to age and store, and during a pass it
  // turns to the carrier's class while the carrier is read.
  logic [4:0]  position;
  logic [3:0]  ring_ages      [5][3];
  logic [4:0]  ring_positions [5][3];
  logic [9:0]  ring_rotations [5][3];
  logic [3:0]  tail_ages      [3];
  logic [4:0]  tail_positions [3];
  logic [9:0]  tail_rotations [3];
  logic [2:0]  head_class;
  logic [2:0]  update_count;
  logic        updating;
  logic        ring_step;
  logic        head_store;
  logic [4:0]  head_step;
  logic [9:0]  head_rotation;
  logic [4:0]  class_current;
  logic [4:0]  class_history;
  logic [13:0] rotation_newest;
  logic        position_clk;
  logic        ring_clk;
  logic        rotation_clk;

  // The five update steps run in the cycles after the advance, while the
  // estimator is still evaluating the symbol, so its phase, step and store
  // flag hold.
  assign updating   = (update_count != 3'd0);
  assign head_store = updating && pilot_store && ((head_class == 3'd4) || (3'(symbol_phase) == head_class));
  assign head_step  = updating ? symbol_step : 5'd0;

  assign head_rotation = (updating && (ring_ages[0][0] == 4'd0)) ? rotation_newest[13:4] : ring_rotations[0][0];

  always_comb begin
    logic [4:0] sum;
    logic [3:0] aged [3];
    for (int slot = 0; slot < 3; slot++) begin
      sum        = 5'(ring_ages[0][slot]) + head_step;
      aged[slot] = sum[4] ? 4'd15 : sum[3:0];
    end
    if (head_store) begin
      tail_ages[0]      = '0;
      tail_ages[1]      = aged[0];
      tail_ages[2]      = aged[1];
      tail_positions[0] = position;
      tail_positions[1] = ring_positions[0][0];
      tail_positions[2] = ring_positions[0][1];
      tail_rotations[0] = rotation_newest[13:4];
      tail_rotations[1] = head_rotation;
      tail_rotations[2] = ring_rotations[0][1];
    end else begin
      tail_ages         = aged;
      tail_positions    = ring_positions[0];
      tail_rotations[0] = head_rotation;
      tail_rotations[1] = ring_rotations[0][1];
      tail_rotations[2] = ring_rotations[0][2];
    end
  end

  // A symbol is filtered only with every class's newest pilot from the last
  // four broadcast symbols, and with the full weights only with all three
  // from the last twelve, the ages that the weights are chosen for.
  always_comb begin
    for (int c = 0; c < 5; c++) begin
      class_current[c] = ring_ages[c][0] <= 4'd3;
      class_history[c] = ring_ages[c][2] <= 4'd11;
    end
  end

  assign pilots_current  = &class_current;
  assign history_current = &class_history;

  clock_gate u_position_gate (
    .clk         (clk),
    .enable      (symbol_advance),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
    end else begin
      position <= position + 5'(window_move);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      update_count <= '0;
    else if (symbol_advance)
      update_count <= 3'd5;
    else if (updating)
      update_count <= update_count - 3'd1;
  end

  // Class ring
  clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (ring_step),
    .test_enable (scan_en),
    .gated_clk   (ring_clk)
  );

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_class <= '0;
      for (int c = 0; c < 5; c++) begin
        for (int slot = 0; slot < 3; slot++) begin
          ring_ages[c][slot]      <= 4'd15;
          ring_positions[c][slot] <= '0;
          ring_rotations[c][slot] <= '0;
        end
      end
    end else begin
      head_class <= (head_class == 3'd4) ? 3'd0 : head_class + 3'd1;
      for (int c = 0; c < 4; c++) begin
        ring_ages[c]      <= ring_ages[c+1];
        ring_positions[c] <= ring_positions[c+1];
        ring_rotations[c] <= ring_rotations[c+1];
      end
      ring_ages[4]      <= tail_ages;
      ring_positions[4] <= tail_positions;
      ring_rotations[4] <= tail_rotations;
    end
  end

  // The sum restarts while the branch is unlocked, so that two branches fed
  // the same samples from their own reset hold the same sum whatever their
  // history held before.
  clock_gate u_rotation_gate (
    .clk         (clk),
    .enable      (rotation_update || rotation_clear),
    .test_enable (scan_en),
    .gated_clk   (rotation_clk)
  );

  always_ff @(posedge rotation_clk or negedge rst_n) begin
    if (!rst_n)
      rotation_newest <= '0;
    else if (rotation_clear)
      rotation_newest <= '0;
    else
      rotation_newest <= rotation_newest + 14'(rotation_step);
  end

  // ==========================================================================
  // Pass over the pilot grid
  // ==========================================================================
  typedef enum logic [3:0] {
    FILTER_IDLE,
    FILTER_READ,
    FILTER_WAIT,
    FILTER_LOAD,
    FILTER_SHIFT,
    FILTER_MOVE,
    FILTER_ROTATE,
    FILTER_ROTATE_WAIT,
    FILTER_DOPPLER,
    FILTER_SUM,
    FILTER_WRITE,
    FILTER_FINISH,
    FILTER_CLASS
  } filter_state_t;

  filter_state_t      state;
  logic [7:0]         grid_index;
  logic [8:0]         carrier;
  logic [1:0]         wait_count;
  logic signed [15:0] pilot_re    [3];
  logic signed [15:0] pilot_im    [3];
  logic signed [15:0] pilot_move;
  logic [9:0]         pilot_turn;
  logic               pilot_rotate;
  logic [3:0]         pilot_age;
  logic [1:0]         pilot_index;
  logic [2:0]         doppler_step;
  logic [1:0]         weight_class;
  logic signed [19:0] partial_re;
  logic signed [19:0] partial_im;
  logic [3:0]         weight;
  logic signed [15:0] filtered_re;
  logic signed [15:0] filtered_im;
  logic [31:0]        estimate_even;
  logic signed [8:0]  bin;
  logic               continual;

  assign continual   = (grid_index == 8'd144);
  assign filtered_re = 16'(partial_re >>> 3);
  assign filtered_im = 16'(partial_im >>> 3);
  assign bin       = signed'(carrier - 9'd216);

  // Pilots of the carrier's class
  logic [2:0] want_class;
  logic       seek_state;
  logic [3:0] age_newest;
  logic [4:0] pilot_position;
  logic [9:0] pilot_rotation;

  assign want_class = continual ? 3'd4 : {1'b0, grid_index[1:0]};
  assign seek_state = (state == FILTER_READ) || (state == FILTER_WAIT) || (state == FILTER_LOAD);
  assign ring_step  = updating || (seek_state && (head_class != want_class));
  assign age_newest = ring_ages[0][0];

  always_comb begin
    case (pilot_index)
      2'd0: begin
        pilot_age      = ring_ages[0][0];
        pilot_position = ring_positions[0][0];
        pilot_rotation = ring_rotations[0][0];
      end
      2'd1: begin
        pilot_age      = ring_ages[0][1];
        pilot_position = ring_positions[0][1];
        pilot_rotation = ring_rotations[0][1];
      end
      default: begin
        pilot_age      = ring_ages[0][2];
        pilot_position = ring_positions[0][2];
        pilot_rotation = ring_rotations[0][2];
      end
    endcase
  end

  // Net shift of a pilot in 1/64 sample, the window moves since it was
  // stored plus the drift over its age. The drift term is summed over two
  // cycles, the low age bits with the moves in FILTER_SHIFT and the high
  // ones in FILTER_MOVE, to keep four additions out of one cycle.
  logic [4:0]         shift_moves;
  logic signed [15:0] shift_drift;
  logic [1:0]         shift_age_high;
  logic signed [15:0] drift_low;
  logic signed [15:0] drift_total;
  logic signed [15:0] rate_wide;

  assign rate_wide   = 16'(drift_rate);
  assign drift_low   = 16'sd2 + (pilot_age[0] ? rate_wide : 16'sd0) + (pilot_age[1] ? (rate_wide <<< 1) : 16'sd0);
  assign drift_total = shift_drift + (shift_age_high[0] ? (rate_wide <<< 2) : 16'sd0)
                     + (shift_age_high[1] ? (rate_wide <<< 3) : 16'sd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_moves    <= '0;
      shift_drift    <= '0;
      shift_age_high <= '0;
    end else if (state == FILTER_SHIFT) begin
      shift_moves    <= position - pilot_position;
      shift_drift    <= drift_low;
      shift_age_high <= pilot_age[3:2];
    end
  end

  // Rotator
  // While the filter is idle the offset terms of the estimator's metrics
  // borrow the rotator, with its multiplier, during the write-back.
  logic               term_turn;
  logic               rotate_start;
  logic               rotate_done;
  logic signed [15:0] rotated_re;
  logic signed [15:0] rotated_im;
  logic signed [15:0] rotate_mult_a;
  logic signed [15:0] rotate_mult_b;

  assign pilot_rotate = (pilot_move != 16'sd0) || (pilot_turn != 10'd0);
  assign rotate_start = ((state == FILTER_ROTATE) && pilot_rotate) || (term_turn && turn_start);
  assign term_turn    = (state == FILTER_IDLE);
  assign turn_done    = rotate_done;
  assign turned_re    = rotated_re;
  assign turned_im    = rotated_im;

  chest_rotator u_rotator (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .start   (rotate_start),
    .in_re   (term_turn ? turn_re : pilot_re[pilot_index]),
    .in_im   (term_turn ? turn_im : pilot_im[pilot_index]),
    .bin     (term_turn ? turn_bin : bin),
    .moves   (term_turn ? turn_moves : pilot_move),
    .turn    (term_turn ? 10'd0 : pilot_turn),
    .done    (rotate_done),
    .out_re  (rotated_re),
    .out_im  (rotated_im),
    .mult_a  (rotate_mult_a),
    .mult_b  (rotate_mult_b),
    .product (product)
  );

  // Doppler operands
  // The difference newest - middle is first held in the partial sums, then
  // halved so that it fits 16 bits.
  logic signed [19:0] difference_re;
  logic signed [19:0] difference_im;

  assign difference_re = 20'(pilot_re[0]) - 20'(pilot_re[1]);
  assign difference_im = 20'(pilot_im[0]) - 20'(pilot_im[1]);

  // Class limits: noise level times 333 times 17, 19 and 28
  always_comb begin
    mult_a = rotate_mult_a;
    mult_b = rotate_mult_b;
    if (state == FILTER_DOPPLER) begin
      case (doppler_step)
        3'd1:    begin mult_a = 16'(partial_re >>> 1); mult_b = 16'(partial_re >>> 1); end
        3'd2:    begin mult_a = 16'(partial_im >>> 1); mult_b = 16'(partial_im >>> 1); end
        default: begin mult_a = '0;                    mult_b = '0;                    end
      endcase
    end else if (state == FILTER_CLASS) begin
      mult_a = 16'(level_mantissa);
      case (doppler_step)
        3'd0:    mult_b = 16'sd5661;
        3'd1:    mult_b = 16'sd6327;
        3'd2:    mult_b = 16'sd9324;
        default: mult_b = '0;
      endcase
    end
  end

  // Filter weights (a, b, c) for newest, middle and oldest, in eighths
  function automatic logic signed [19:0] weighted(input logic signed [15:0] value, input logic [3:0] factor);
    case (factor)
      4'd1:    return 20'(value);
      4'd2:    return 20'(value) <<< 1;
      4'd3:    return (20'(value) <<< 1) + 20'(value);
      4'd4:    return 20'(value) <<< 2;
      4'd6:    return (20'(value) <<< 2) + (20'(value) <<< 1);
      4'd8:    return 20'(value) <<< 3;
      default: return 20'sd0;
    endcase
  endfunction

  logic [3:0] weight_newest;
  logic [3:0] weight_middle;
  logic [3:0] weight_oldest;

  always_comb begin
    case (weight_class)
      2'd0:    begin weight_newest = 4'd3; weight_middle = 4'd3; weight_oldest = 4'd2; end
      2'd1:    begin weight_newest = 4'd4; weight_middle = 4'd3; weight_oldest = 4'd1; end
      2'd2:    begin weight_newest = 4'd6; weight_middle = 4'd2; weight_oldest = 4'd0; end
      default: begin weight_newest = 4'd8; weight_middle = 4'd0; weight_oldest = 4'd0; end
    endcase
  end

  always_comb begin
    case (pilot_index)
      2'd0:    weight = weight_newest;
      2'd1:    weight = weight_middle;
      default: weight = weight_oldest;
    endcase
  end

  // Doppler sum
  logic [26:0] doppler_change;
  logic [26:0] smooth_change;
  logic        refreshed;
  logic        doppler_exit;

  assign refreshed    = (age_newest == 4'd0);
  assign doppler_exit = !(doppler_enable && refreshed) || (doppler_step == 3'd5);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= FILTER_IDLE;
      grid_index    <= '0;
      carrier       <= '0;
      wait_count    <= '0;
      pilot_index   <= '0;
      doppler_step  <= '0;
      weight_class  <= 2'd3;
      done          <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        FILTER_IDLE: begin
          if (start) begin
            state          <= FILTER_READ;
            grid_index     <= '0;
            carrier        <= '0;
            weight_class   <= full_weights ? doppler_class : 2'd3;
          end
        end

        FILTER_READ: begin
          wait_count <= '0;
          state      <= FILTER_WAIT;
        end

        FILTER_WAIT: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd1) begin
            state <= FILTER_LOAD;
          end
        end

        // Read data valid three cycles after FILTER_READ
        FILTER_LOAD: begin
          pilot_index <= '0;
          state       <= FILTER_SHIFT;
        end

        // One pilot at a time, newest first
        FILTER_SHIFT: begin
          state <= FILTER_MOVE;
        end

        FILTER_MOVE: begin
          state <= FILTER_ROTATE;
        end

        // Only pilots that have moved or turned are rotated
        FILTER_ROTATE: begin
          if (pilot_rotate) begin
            state <= FILTER_ROTATE_WAIT;
          end else if (pilot_index == 2'd2) begin
            doppler_step <= '0;
            state        <= FILTER_DOPPLER;
          end else begin
            pilot_index <= pilot_index + 2'd1;
            state       <= FILTER_SHIFT;
          end
        end

        FILTER_ROTATE_WAIT: begin
          if (rotate_done) begin
            state <= FILTER_ROTATE;
          end
        end

        // |newest - middle|^2 on refreshed pilots, in units of 1/1024
        FILTER_DOPPLER: begin
          doppler_step <= doppler_step + 3'd1;
          pilot_index  <= '0;
          if (doppler_exit) begin
            state <= FILTER_SUM;
          end
        end

        // Weighted sum, one pilot a cycle. The weights add up to 8, so the
        // eighth needs no saturation.
        FILTER_SUM: begin
          pilot_index <= pilot_index + 2'd1;
          if (pilot_index == 2'd2) begin
            state <= FILTER_WRITE;
          end
        end

        // Two estimates a word, even grid index in the upper half
        FILTER_WRITE: begin
          if (continual) begin
            state <= FILTER_FINISH;
          end else begin
            grid_index <= grid_index + 8'd1;
            carrier    <= carrier + 9'd3;
            state      <= FILTER_READ;
          end
        end

        FILTER_FINISH: begin
          doppler_step <= '0;
          state        <= FILTER_CLASS;
        end

        FILTER_CLASS: begin
          doppler_step <= doppler_step + 3'd1;
          if (doppler_step == 3'd5) begin
            done  <= 1'b1;
            state <= FILTER_IDLE;
          end
        end

        default: state <= FILTER_IDLE;
      endcase
    end
  end

  // ==========================================================================
  // Data registers on gated clocks
  // ==========================================================================
  logic       partial_load;
  logic       estimate_load;
  logic       change_load;
  logic       move_load;
  logic [2:0] pilot_load;
  logic       partial_clk;
  logic       estimate_clk;
  logic       change_clk;
  logic       move_clk;
  logic [2:0] pilot_clk;

  assign partial_load  = ((state == FILTER_DOPPLER) && ((doppler_step == 3'd0) || doppler_exit))
                         || (state == FILTER_SUM);
  assign estimate_load = (state == FILTER_WRITE) && !grid_index[0];
  assign change_load   = ((state == FILTER_IDLE) && start)
                         || ((state == FILTER_DOPPLER) && ((doppler_step == 3'd4) || (doppler_step == 3'd5)));
  assign move_load     = (state == FILTER_MOVE) || ((state == FILTER_ROTATE_WAIT) && rotate_done);

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      pilot_load[i] = (state == FILTER_LOAD)
                      || ((state == FILTER_ROTATE_WAIT) && rotate_done && (pilot_index == 2'(i)));
    end
  end

  // Pilots, one gated clock each
  for (genvar i = 0; i < 3; i++) begin : g_pilot
    logic signed [15:0] loaded_re;
    logic signed [15:0] loaded_im;

    if (i == 0) begin : g_newest
      assign loaded_re = hist0_read_newest[31:16];
      assign loaded_im = hist0_read_newest[15:0];
    end else begin : g_older
      assign loaded_re = hist1_read_data[95-32*i -: 16];
      assign loaded_im = hist1_read_data[79-32*i -: 16];
    end

    clock_gate u_pilot_gate (
      .clk         (clk),
      .enable      (pilot_load[i]),
      .test_enable (scan_en),
      .gated_clk   (pilot_clk[i])
    );

    always_ff @(posedge pilot_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        pilot_re[i] <= '0;
        pilot_im[i] <= '0;
      end else if (state == FILTER_LOAD) begin
        pilot_re[i] <= loaded_re;
        pilot_im[i] <= loaded_im;
      end else begin
        pilot_re[i] <= rotated_re;
        pilot_im[i] <= rotated_im;
      end
    end
  end

  clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (partial_load),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  clock_gate u_estimate_gate (
    .clk         (clk),
    .enable      (estimate_load),
    .test_enable (scan_en),
    .gated_clk   (estimate_clk)
  );

  clock_gate u_change_gate (
    .clk         (clk),
    .enable      (change_load),
    .test_enable (scan_en),
    .gated_clk   (change_clk)
  );

  clock_gate u_move_gate (
    .clk         (clk),
    .enable      (move_load),
    .test_enable (scan_en),
    .gated_clk   (move_clk)
  );

  // The difference newest - middle is loaded at Doppler step 0, and the sum
  // starts from 4, the rounding of the eighth taken at the write.
  always_ff @(posedge partial_clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_re <= '0;
      partial_im <= '0;
    end else if (state == FILTER_SUM) begin
      partial_re <= partial_re + weighted(pilot_re[pilot_index], weight);
      partial_im <= partial_im + weighted(pilot_im[pilot_index], weight);
    end else if (doppler_exit) begin
      partial_re <= 20'sd4;
      partial_im <= 20'sd4;
    end else begin
      partial_re <= difference_re;
      partial_im <= difference_im;
    end
  end

  always_ff @(posedge estimate_clk or negedge rst_n) begin
    if (!rst_n)
      estimate_even <= '0;
    else
      estimate_even <= {filtered_re, filtered_im};
  end

  always_ff @(posedge change_clk or negedge rst_n) begin
    if (!rst_n)
      doppler_change <= '0;
    else if (state == FILTER_IDLE)
      doppler_change <= '0;
    else
      doppler_change <= doppler_change + 27'(product[31:8]);
  end

  // Shift and common phase of the pilot in hand, cleared once it is rotated
  always_ff @(posedge move_clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_move <= '0;
      pilot_turn <= '0;
    end else if (state == FILTER_MOVE) begin
      pilot_move <= (16'(signed'(shift_moves)) <<< 6) + (drift_total >>> 2);
      pilot_turn <= (pilot_age == 4'd0) ? 10'd0 : rotation_newest[13:4] - pilot_rotation;
    end else begin
      pilot_move <= '0;
      pilot_turn <= '0;
    end
  end

  // ==========================================================================
  // Doppler class
  // ==========================================================================
  // The class compares the pilot change, smoothed by an eighth per symbol,
  // with the change that noise alone gives, 37 refreshed pilots of noise 9/16 sigma^2 each way, so
  // q = change / (37 * 9/16 * sigma^2). The best of the four weight sets
  // changes at q = 2.12, 2.37 and 3.5 whatever the SNR, hence limits of
  // 17/8, 19/8 and 28/8. In change units (1/1024) the noise term is
  // sigma^2 * 333 / 2^14, with sigma^2 = 32 * noise_level.
  //
  // noise_level is cut to 15 bits for the multiplier by a right shift of 0,
  // 4, 8 or 12, and the change is shifted by as much before the compare.
  logic [26:0]        noise_level;
  logic [3:0]         level_shift;
  logic [14:0]        level_mantissa;
  logic signed [27:0] change_step;
  logic               below_low;
  logic               below_middle;
  logic               below_limit;

  assign noise_level    = noise_power[27:1];
  assign level_shift    = (noise_level[26:23] != 4'd0) ? 4'd12 :
                          (noise_level[22:19] != 4'd0) ? 4'd8  :
                          (noise_level[18:15] != 4'd0) ? 4'd4  : 4'd0;
  assign level_mantissa = 15'(noise_level >> level_shift);
  assign change_step    = signed'(28'(doppler_change) - 28'(smooth_change)) >>> 3;
  assign below_limit    = (smooth_change >> level_shift) < 27'(product[30:12]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smooth_change <= '0;
      below_low     <= 1'b0;
      below_middle  <= 1'b0;
      doppler_class <= 2'd0;
    end else if ((state == FILTER_FINISH) && doppler_enable) begin
      if (doppler_restart) begin
        smooth_change <= doppler_change;
      end else begin
        smooth_change <= 27'(28'(smooth_change) + change_step);
      end
    end else if ((state == FILTER_CLASS) && doppler_enable) begin
      case (doppler_step)
        3'd3:    below_low    <= below_limit;
        3'd4:    below_middle <= below_limit;
        3'd5: begin
          if (below_low) begin
            doppler_class <= 2'd0;
          end else if (below_middle) begin
            doppler_class <= 2'd1;
          end else if (below_limit) begin
            doppler_class <= 2'd2;
          end else begin
            doppler_class <= 2'd3;
          end
        end
        default: ;
      endcase
    end
  end

  // ==========================================================================
  // History ports
  // ==========================================================================
  assign hist0_request    = (state == FILTER_READ);
  assign hist0_address    = carrier;
  assign hist1_request    = (state == FILTER_READ) || ((state == FILTER_WRITE) && (grid_index[0] || continual));
  assign hist1_write      = (state == FILTER_WRITE);
  assign hist1_address    = (state == FILTER_WRITE) ? 9'(9'd433 + 9'(grid_index[7:1])) : carrier;
  assign hist1_write_data = continual ? {filtered_re, filtered_im, 32'd0} : {estimate_even, filtered_re, filtered_im};

endmodule
