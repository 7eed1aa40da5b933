// ============================================================================
// channel_estimator.sv  Per-branch pilot history, time filter and lock
// ============================================================================
module channel_estimator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               pad_rst_n,
  input  logic               test_mode,
  input  logic               scan_en,

  input  logic               in_valid,
  output logic               in_ready,
  input  logic [9:0]         in_bin,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  input  logic               in_first,
  input  logic               in_last,
  input  logic signed [5:0]  in_window_move,
  input  logic [3:0]         in_lost_count,
  input  logic [1:0]         in_window_index,
  input  logic               in_window_stepped,

  input  logic               seg_tick,
  input  logic               timing_lock,
  output logic               idle,
  output logic signed [2:0]  integer_offset,
  output logic               integer_offset_pulse,
  output logic               rotation_valid,
  output logic signed [10:0] rotation_step,
  output logic [1:0]         rotation_window,
  output logic               lock,
  output logic               clock_alive,
  output logic [27:0]        noise_power,
  output logic [1:0]         doppler_class,
  output logic               symbol_ready,

  input  logic               read_start,
  output logic               stream_valid,
  input  logic               stream_ready,
  output logic [8:0]         stream_carrier,
  output logic signed [15:0] stream_y_re,
  output logic signed [15:0] stream_y_im,
  output logic               stream_pilot,
  output logic signed [15:0] stream_h_re,
  output logic signed [15:0] stream_h_im,
  output logic [1:0]         stream_symbol_phase,
  output logic [5:0]         stream_symbol_step,
  output logic               stream_step_unknown,

  input  logic               hist0_bist_enable,
  input  logic               hist0_bist_request,
  input  logic               hist0_bist_write,
  input  logic [8:0]         hist0_bist_address,
  input  logic [1:0]         hist0_bist_pattern,
  input  logic               hist0_bist_check,
  input  logic [1:0]         hist0_bist_expect,
  output logic               hist0_bist_fail,
  input  logic               hist1_bist_enable,
  input  logic               hist1_bist_request,
  input  logic               hist1_bist_write,
  input  logic [8:0]         hist1_bist_address,
  input  logic [1:0]         hist1_bist_pattern,
  input  logic               hist1_bist_check,
  input  logic [1:0]         hist1_bist_expect,
  output logic               hist1_bist_fail
);

  // ==========================================================================
  // Symbol sequence
  // ==========================================================================
  typedef enum logic [2:0] {
    SYMBOL_IDLE,
    SYMBOL_WRITEBACK,
    SYMBOL_EVALUATE,
    SYMBOL_DECIDE,
    SYMBOL_FILTER
  } symbol_state_t;

  symbol_state_t      state;
  logic               symbol_start;
  logic               symbol_close;
  logic               symbol_end;
  logic               bin_accept;
  logic               history_valid;
  logic               history_ready;
  logic               writeback_done;
  logic               search_done;
  logic               filter_start;
  logic               filter_done;
  logic               stream_busy;
  logic               stream_start;
  logic               pending;
  logic [15:0]        pending_count;
  logic signed [5:0]  symbol_move;
  logic [3:0]         symbol_lost;
  logic [1:0]         symbol_index;
  logic [4:0]         symbol_step;
  logic               pilots_current;
  logic               history_current;
  logic               store_pilots;
  logic               symbol_stores;
  logic               noise_restart;
  logic [3:0]         pilot_symbols;
  logic [3:0]         pilot_symbols_next;
  logic [1:0]         symbol_phase;
  logic [6:0]         symbols_since_sum;
  logic [5:0]         symbols_since;
  logic               step_unknown;
  logic [1:0]         detected_phase;
  logic               lock_before;
  logic               full_weights;
  logic               doppler_enable;
  logic               doppler_restart;
  logic               search_seen;
  logic               drift_seen;
  logic               drift_done;
  logic               drift_update;
  logic               drift_clear;
  logic signed [9:0]  drift_rate;
  logic               rotation_done;
  logic               rotation_seen;
  logic               offset_zero;

  // Bins outside a symbol are taken and dropped until one carries in_first,
  // so a stream that lost its place resynchronises on the next symbol.
  assign history_valid = in_valid && ((state == SYMBOL_WRITEBACK) || ((state == SYMBOL_IDLE) && in_first));
  assign in_ready      = history_ready;
  assign bin_accept    = in_valid && in_ready;
  assign symbol_start  = bin_accept && (state == SYMBOL_IDLE) && in_first;
  assign symbol_close  = (state == SYMBOL_WRITEBACK) && writeback_done && !stream_busy;

  assign pilot_symbols_next = (pilot_symbols == 4'd15) ? 4'd15 : pilot_symbols + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state              <= SYMBOL_IDLE;
      symbol_move        <= '0;
      symbol_lost        <= '0;
      symbol_index       <= '0;
      symbol_stores      <= 1'b0;
      store_pilots       <= 1'b0;
      pilot_symbols      <= '0;
      symbol_phase       <= '0;
      lock_before        <= 1'b0;
      full_weights       <= 1'b0;
      doppler_enable     <= 1'b0;
      doppler_restart    <= 1'b0;
      filter_start       <= 1'b0;
      symbol_end         <= 1'b0;
    end else begin
      filter_start <= 1'b0;
      symbol_end   <= symbol_close;
      case (state)
        SYMBOL_IDLE: begin
          if (symbol_start) begin
            state              <= SYMBOL_WRITEBACK;
            symbol_move        <= in_window_move;
            symbol_lost        <= in_lost_count;
            symbol_index       <= in_window_index;
            symbol_stores      <= store_pilots && !(in_window_stepped && (pilot_symbols == 4'd0));
            symbol_phase       <= symbol_phase + 2'd1 + in_lost_count[1:0];
          end
        end

        SYMBOL_WRITEBACK: begin
          if (symbol_close) begin
            lock_before <= lock;
            state       <= SYMBOL_EVALUATE;
          end
        end

        // symbol_end, one cycle after the close, starts the search and the
        // drift measurement
        SYMBOL_EVALUATE: begin
          if ((search_done || search_seen) && (drift_done || drift_seen)) begin
            state <= SYMBOL_DECIDE;
          end
        end

        // Pilots are stored from the symbol after lock, from the first one
        // whose window holds no step of the frequency word; outputs start once
        // every grid carrier holds one, and the full filter once it holds three.
        // After lost symbols the time filter's ages hold both back until the
        // missed pilots are stored again.
        SYMBOL_DECIDE: begin
          state <= SYMBOL_IDLE;
          if (!lock) begin
            store_pilots  <= 1'b0;
            pilot_symbols <= '0;
          end else if (!lock_before) begin
            store_pilots  <= 1'b1;
            pilot_symbols <= '0;
            symbol_phase  <= detected_phase;
          end else if (symbol_stores) begin
            pilot_symbols <= pilot_symbols_next;
            if ((pilot_symbols_next >= 4'd4) && pilots_current) begin
              full_weights    <= (pilot_symbols_next >= 4'd12) && history_current;
              doppler_enable  <= pilot_symbols_next >= 4'd5;
              doppler_restart <= pilot_symbols_next == 4'd5;
              filter_start    <= 1'b1;
              state           <= SYMBOL_FILTER;
            end
          end
        end

        SYMBOL_FILTER: begin
          if (filter_done) begin
            state <= SYMBOL_IDLE;
          end
        end

        default: state <= SYMBOL_IDLE;
      endcase
    end
  end

  // Noise restart
  // Held from the start to the end of the first symbol that stores pilots
  assign noise_restart = (pilot_symbols == 4'd0) && ((state == SYMBOL_IDLE) ? store_pilots : symbol_stores);

  // Drift rate
  // A symbol after lost symbols is left out, because its terms span more
  // than one symbol.
  assign drift_clear  = (state == SYMBOL_DECIDE) && !lock;
  assign drift_update = (state == SYMBOL_DECIDE) && lock && (symbol_lost == 4'd0);

  // Common rotation for the frequency loop
  // A rotation is passed on when the search has just decided d = 0 and no
  // symbol was lost before it, so that it spans one symbol of one carrier grid.
  // It carries the window index of its symbol, by which the correlator
  // tells whether the word held still over both windows.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotation_seen   <= 1'b0;
      rotation_valid  <= 1'b0;
      rotation_window <= '0;
    end else begin
      rotation_valid  <= (state == SYMBOL_DECIDE) && rotation_seen && offset_zero && (symbol_lost == 4'd0);
      rotation_window <= symbol_index;
      if (symbol_start) begin
        rotation_seen <= 1'b0;
      end else if (rotation_done) begin
        rotation_seen <= 1'b1;
      end
    end
  end

  // Broadcast symbols since the previous one, 16 standing for 13 or more
  assign symbol_step = (symbol_lost[3:2] == 2'b11) ? 5'd16 : 5'(symbol_lost) + 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_seen <= 1'b0;
      drift_seen  <= 1'b0;
    end else if (state != SYMBOL_EVALUATE) begin
      search_seen <= 1'b0;
      drift_seen  <= 1'b0;
    end else begin
      search_seen <= search_seen || search_done;
      drift_seen  <= drift_seen || drift_done;
    end
  end

  // ==========================================================================
  // Ready symbol and stream start
  // ==========================================================================
  // A ready symbol that is not asked for within 65,536 cycles is released, so
  // the transform can deliver the next one. read_start is honoured whenever
  // no stream runs.
  assign stream_start = read_start && !stream_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_ready        <= 1'b0;
      stream_symbol_phase <= '0;
      stream_symbol_step  <= '0;
      stream_step_unknown <= 1'b1;
      pending             <= 1'b0;
      pending_count       <= '0;
    end else begin
      symbol_ready <= 1'b0;
      if ((state == SYMBOL_FILTER) && filter_done) begin
        symbol_ready        <= 1'b1;
        stream_symbol_phase <= symbol_phase;
        stream_symbol_step  <= symbols_since;
        stream_step_unknown <= step_unknown;
        pending             <= 1'b1;
        pending_count       <= '0;
      end else if (stream_start || (pending_count == 16'hFFFF)) begin
        pending <= 1'b0;
      end else if (pending) begin
        pending_count <= pending_count + 16'd1;
      end
    end
  end

  // Broadcast symbols since the last streamed symbol
  // Symbols that are held back or released unsent count as well, so the
  // TMCC decoder can place the next streamed symbol in the frame. The step
  // is unknown after a loss past the transform's exact count, a step of 64
  // or more, or any time unlocked.
  assign symbols_since_sum = 7'(symbols_since) + 7'd1 + 7'(in_lost_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbols_since <= '0;
      step_unknown  <= 1'b1;
    end else begin
      if (symbol_start) begin
        symbols_since <= symbols_since_sum[5:0];
        if (symbols_since_sum[6] || (in_lost_count[3:2] == 2'b11))
          step_unknown <= 1'b1;
      end else if (stream_start) begin
        symbols_since <= '0;
        step_unknown  <= 1'b0;
      end
      if (!lock)
        step_unknown <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= (state == SYMBOL_IDLE) && !symbol_start && !pending && !stream_busy && !stream_start;
    end
  end

  // ==========================================================================
  // ADC clock watchdog
  // ==========================================================================
  logic [11:0] tick_gap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_gap    <= '0;
      clock_alive <= 1'b1;
    end else begin
      if (seg_tick) begin
        tick_gap <= '0;
      end else if (!tick_gap[11]) begin
        tick_gap <= tick_gap + 12'd1;
      end
      clock_alive <= !tick_gap[11];
    end
  end

  // ==========================================================================
  // Units
  // ==========================================================================
  logic               history_hist0_request;
  logic               history_hist0_write;
  logic [8:0]         history_hist0_address;
  logic [63:0]        history_hist0_write_data;
  logic               history_hist1_request;
  logic               history_hist1_writeback;
  logic               history_hist1_write;
  logic [8:0]         history_hist1_address;
  logic [63:0]        history_hist1_write_data;
  logic               filter_hist0_request;
  logic [8:0]         filter_hist0_address;
  logic               filter_hist1_request;
  logic               filter_hist1_write;
  logic [8:0]         filter_hist1_address;
  logic [63:0]        filter_hist1_write_data;
  logic               search_busy;
  logic               search_hist0_request;
  logic               search_hist0_write;
  logic [8:0]         search_hist0_address;
  logic [63:0]        search_hist0_write_data;
  logic               search_term_busy;
  logic               search_hist1_hold;
  logic               search_hist1_free;
  logic               search_hist1_request;
  logic               search_hist1_write;
  logic [8:0]         search_hist1_address;
  logic [63:0]        search_hist1_write_data;
  logic               stream_hist0_request;
  logic [8:0]         stream_hist0_address;
  logic               stream_hist1_request;
  logic [8:0]         stream_hist1_address;
  logic [63:0]        hist0_read_data;
  logic [63:0]        hist1_read_data;
  logic               job_load;
  logic               job_offset;
  logic [2:0]         job_index;
  logic [8:0]         job_carrier;
  logic signed [15:0] job_new_re;
  logic signed [15:0] job_new_im;
  logic signed [15:0] job_old_re;
  logic signed [15:0] job_old_im;
  logic               job_busy;
  logic [4:0]         peak_exponent;
  logic               phase_clear;
  logic               term_valid;
  logic [2:0]         term_index;
  logic signed [19:0] term_re;
  logic signed [19:0] term_im;
  logic signed [15:0] metrics_mult_a;
  logic signed [15:0] metrics_mult_b;
  logic signed [15:0] filter_mult_a;
  logic signed [15:0] filter_mult_b;
  logic signed [15:0] mult_a;
  logic signed [15:0] mult_b;
  logic               turn_start;
  logic signed [15:0] turn_re;
  logic signed [15:0] turn_im;
  logic signed [8:0]  turn_bin;
  logic signed [15:0] turn_moves;
  logic               turn_done;
  logic signed [15:0] turned_re;
  logic signed [15:0] turned_im;
  logic signed [31:0] product;

  chest_history u_history (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .in_valid          (history_valid),
    .in_ready          (history_ready),
    .in_bin            (in_bin),
    .in_re             (in_re),
    .in_im             (in_im),
    .in_last           (in_last),
    .accept_enable     ((state == SYMBOL_IDLE) || (state == SYMBOL_WRITEBACK)),
    .symbol_start      (symbol_start),
    .symbol_end        (symbol_end),
    .store_pilots      (symbol_stores),
    .symbol_phase      (symbol_phase),
    .phase_lost        (symbol_lost[1:0]),
    .phase_clear       (phase_clear),
    .writeback_done    (writeback_done),
    .detected_phase    (detected_phase),
    .peak_exponent     (peak_exponent),
    .hist0_request     (history_hist0_request),
    .hist0_write       (history_hist0_write),
    .hist0_address     (history_hist0_address),
    .hist0_write_data  (history_hist0_write_data),
    .hist0_read_data   (hist0_read_data),
    .hist1_request     (history_hist1_request),
    .hist1_write       (history_hist1_write),
    .hist1_address     (history_hist1_address),
    .hist1_write_data  (history_hist1_write_data),
    .hist1_read_middle (hist1_read_data[63:32]),
    .hist1_writeback   (history_hist1_writeback),
    .job_load          (job_load),
    .job_offset        (job_offset),
    .job_index         (job_index),
    .job_carrier       (job_carrier),
    .job_new_re        (job_new_re),
    .job_new_im        (job_new_im),
    .job_old_re        (job_old_re),
    .job_old_im        (job_old_im),
    .job_busy          (job_busy),
    .hist1_hold        (search_hist1_hold)
  );

  chest_metrics u_metrics (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .job_load      (job_load),
    .job_offset    (job_offset),
    .job_index     (job_index),
    .job_carrier   (job_carrier),
    .job_new_re    (job_new_re),
    .job_new_im    (job_new_im),
    .job_old_re    (job_old_re),
    .job_old_im    (job_old_im),
    .job_busy      (job_busy),
    .symbol_start  (symbol_start),
    .symbol_end    (symbol_end),
    .noise_restart (noise_restart),
    .peak_exponent (peak_exponent),
    .window_move   (symbol_move),
    .turn_start    (turn_start),
    .turn_re       (turn_re),
    .turn_im       (turn_im),
    .turn_bin      (turn_bin),
    .turn_moves    (turn_moves),
    .turn_done     (turn_done),
    .turned_re     (turned_re),
    .turned_im     (turned_im),
    .mult_a        (metrics_mult_a),
    .mult_b        (metrics_mult_b),
    .product       (product),
    .term_valid    (term_valid),
    .term_index    (term_index),
    .term_re       (term_re),
    .term_im       (term_im),
    .noise_power   (noise_power),
    .drift_done    (drift_done),
    .drift_update  (drift_update),
    .drift_clear   (drift_clear),
    .drift_rate    (drift_rate),
    .rotation_done (rotation_done),
    .rotation_step (rotation_step)
  );

  chest_offset_search u_search (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .symbol_start         (symbol_start),
    .term_valid           (term_valid),
    .term_index           (term_index),
    .term_re              (term_re),
    .term_im              (term_im),
    .evaluate             (symbol_end),
    .timing_lock          (timing_lock),
    .clock_alive          (clock_alive),
    .done                 (search_done),
    .integer_offset       (integer_offset),
    .integer_offset_pulse (integer_offset_pulse),
    .offset_zero          (offset_zero),
    .lock                 (lock),
    .busy                 (search_busy),
    .hist0_request        (search_hist0_request),
    .hist0_write          (search_hist0_write),
    .hist0_address        (search_hist0_address),
    .hist0_write_data     (search_hist0_write_data),
    .hist0_read_data      (hist0_read_data),
    .term_busy            (search_term_busy),
    .hist1_hold           (search_hist1_hold),
    .hist1_free           (search_hist1_free),
    .hist1_request        (search_hist1_request),
    .hist1_write          (search_hist1_write),
    .hist1_address        (search_hist1_address),
    .hist1_write_data     (search_hist1_write_data),
    .hist1_read_data      (hist1_read_data)
  );

  assign phase_clear = integer_offset_pulse;

  chest_time_filter u_filter (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .start             (filter_start),
    .done              (filter_done),
    .symbol_phase      (symbol_phase),
    .full_weights      (full_weights),
    .doppler_enable    (doppler_enable),
    .doppler_restart   (doppler_restart),
    .noise_power       (noise_power),
    .doppler_class     (doppler_class),
    .symbol_advance    (symbol_end),
    .symbol_step       (symbol_step),
    .window_move       (symbol_move),
    .pilot_store       (symbol_stores),
    .pilots_current    (pilots_current),
    .history_current   (history_current),
    .drift_rate        (drift_rate),
    .rotation_update   (rotation_done),
    .rotation_clear    (drift_clear),
    .rotation_step     (rotation_step),
    .turn_start        (turn_start),
    .turn_re           (turn_re),
    .turn_im           (turn_im),
    .turn_bin          (turn_bin),
    .turn_moves        (turn_moves),
    .turn_done         (turn_done),
    .turned_re         (turned_re),
    .turned_im         (turned_im),
    .hist0_request     (filter_hist0_request),
    .hist0_address     (filter_hist0_address),
    .hist0_read_newest (hist0_read_data[31:0]),
    .hist1_request     (filter_hist1_request),
    .hist1_write       (filter_hist1_write),
    .hist1_address     (filter_hist1_address),
    .hist1_write_data  (filter_hist1_write_data),
    .hist1_read_data   (hist1_read_data),
    .mult_a            (filter_mult_a),
    .mult_b            (filter_mult_b),
    .product           (product)
  );

  // The stream stalls while a write-back or an offset scan is in flight,
  // which have the history ports first. A carrier read before its write-back streams the older
  // symbol, and the new symbol is evaluated once the stream has ended.
  chest_stream u_stream (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .start              (stream_start),
    .enable             (!((state == SYMBOL_WRITEBACK) && !writeback_done) && !search_busy),
    .busy               (stream_busy),
    .hist0_request      (stream_hist0_request),
    .hist0_address      (stream_hist0_address),
    .hist0_read_current (hist0_read_data[63:32]),
    .hist1_request      (stream_hist1_request),
    .hist1_address      (stream_hist1_address),
    .hist1_read_data    (hist1_read_data),
    .stream_valid       (stream_valid),
    .stream_ready       (stream_ready),
    .stream_carrier     (stream_carrier),
    .stream_y_re        (stream_y_re),
    .stream_y_im        (stream_y_im),
    .stream_pilot       (stream_pilot),
    .stream_h_re        (stream_h_re),
    .stream_h_im        (stream_h_im)
  );

  // ==========================================================================
  // Shared multiplier
  // ==========================================================================
  // The metrics' terms use the filter's rotator after a window move
  assign mult_a = ((state == SYMBOL_FILTER) || turn_start) ? filter_mult_a : metrics_mult_a;
  assign mult_b = ((state == SYMBOL_FILTER) || turn_start) ? filter_mult_b : metrics_mult_b;

  chest_multiplier u_multiplier (
    .clk       (clk),
    .rst_n     (rst_n),
    .operand_a (mult_a),
    .operand_b (mult_b),
    .product   (product)
  );

  // ==========================================================================
  // History memories
  // ==========================================================================
  logic        hist0_request;
  logic        hist0_write;
  logic [8:0]  hist0_address;
  logic [63:0] hist0_write_data;
  logic        hist1_request;
  logic        hist1_write;
  logic [8:0]  hist1_address;
  logic [63:0] hist1_write_data;

  // Write data is selected by the writer's state alone, because only one
  // unit can write in a given phase of the symbol. This keeps the request
  // decisions off the 64-bit data multiplexers.
  always_comb begin
    hist0_request    = history_hist0_request || filter_hist0_request || search_hist0_request || stream_hist0_request;
    hist0_write      = (history_hist0_request && history_hist0_write) || (search_hist0_request && search_hist0_write);
    hist0_write_data = search_busy ? search_hist0_write_data : history_hist0_write_data;
    if (history_hist0_request) begin
      hist0_address = history_hist0_address;
    end else if (filter_hist0_request) begin
      hist0_address = filter_hist0_address;
    end else if (search_hist0_request) begin
      hist0_address = search_hist0_address;
    end else begin
      hist0_address = stream_hist0_address;
    end
  end

  // The offset search adds its terms to history 1 ahead of the write-back's
  // pilot reads, which wait a cycle, so a term is done before the next one.
  // The hold already keeps those reads off the port, so only a write-back
  // write or another client can take it.
  assign search_hist1_free = !history_hist1_writeback && !filter_hist1_request && !stream_hist1_request;

  always_comb begin
    hist1_request = history_hist1_request || filter_hist1_request || search_hist1_request || stream_hist1_request;
    hist1_write   = (history_hist1_request && history_hist1_write) || (filter_hist1_request && filter_hist1_write)
                 || (search_hist1_request && search_hist1_write);
    if (history_hist1_writeback) begin
      hist1_write_data = history_hist1_write_data;
    end else if (search_term_busy) begin
      hist1_write_data = search_hist1_write_data;
    end else begin
      hist1_write_data = filter_hist1_write_data;
    end
    if (history_hist1_request) begin
      hist1_address = history_hist1_address;
    end else if (filter_hist1_request) begin
      hist1_address = filter_hist1_address;
    end else if (search_hist1_request) begin
      hist1_address = search_hist1_address;
    end else begin
      hist1_address = stream_hist1_address;
    end
  end

  // One client a port
  always @(posedge clk) begin
    if (history_hist0_request) begin
      assert (!filter_hist0_request && !search_hist0_request && !stream_hist0_request);
    end
    if (search_hist0_request) begin
      assert (!filter_hist0_request && !stream_hist0_request);
    end
    if (history_hist1_request) begin
      assert (!filter_hist1_request && !stream_hist1_request);
    end
    if (filter_hist0_request) begin
      assert (!stream_hist0_request);
    end
    if (filter_hist1_request) begin
      assert (!stream_hist1_request);
    end
    if (search_hist1_request) begin
      assert (!history_hist1_request && !filter_hist1_request && !stream_hist1_request);
    end
    if (search_hist0_request && search_hist0_write) begin
      assert (!history_hist0_request);
    end
    if (history_hist0_request && history_hist0_write) begin
      assert (!search_busy);
    end
    if (filter_hist1_request && filter_hist1_write) begin
      assert (!search_term_busy);
    end
  end

  sram_512x64 u_hist0_ram (
    .clk          (clk),
    .rst_n        (rst_n),
    .pad_rst_n    (pad_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .request      (hist0_request),
    .write        (hist0_write),
    .address      (hist0_address),
    .write_data   (hist0_write_data),
    .read_data    (hist0_read_data),
    .bist_enable  (hist0_bist_enable),
    .bist_request (hist0_bist_request),
    .bist_write   (hist0_bist_write),
    .bist_address (hist0_bist_address),
    .bist_pattern (hist0_bist_pattern),
    .bist_check   (hist0_bist_check),
    .bist_expect  (hist0_bist_expect),
    .bist_fail    (hist0_bist_fail)
  );

  sram_512x64 u_hist1_ram (
    .clk          (clk),
    .rst_n        (rst_n),
    .pad_rst_n    (pad_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .request      (hist1_request),
    .write        (hist1_write),
    .address      (hist1_address),
    .write_data   (hist1_write_data),
    .read_data    (hist1_read_data),
    .bist_enable  (hist1_bist_enable),
    .bist_request (hist1_bist_request),
    .bist_write   (hist1_bist_write),
    .bist_address (hist1_bist_address),
    .bist_pattern (hist1_bist_pattern),
    .bist_check   (hist1_bist_check),
    .bist_expect  (hist1_bist_expect),
    .bist_fail    (hist1_bist_fail)
  );

endmodule
