// ============================================================================
// chest_offset_search.sv  Integer frequency-offset decision and lock flag
// ============================================================================
module chest_offset_search (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               symbol_start,
  input  logic               term_valid,
  input  logic [2:0]         term_index,
  input  logic signed [19:0] term_re,
  input  logic signed [19:0] term_im,

  input  logic               evaluate,
  input  logic               timing_lock,
  input  logic               clock_alive,
  output logic               done,
  output logic signed [2:0]  integer_offset,
  output logic               integer_offset_pulse,
  output logic               offset_zero,
  output logic               lock,

  output logic               busy,
  output logic               hist0_request,
  output logic               hist0_write,
  output logic [8:0]         hist0_address,
  output logic [63:0]        hist0_write_data,
  input  logic [63:0]        hist0_read_data,

  output logic               term_busy,
  output logic               hist1_hold,
  input  logic               hist1_free,
  output logic               hist1_request,
  output logic               hist1_write,
  output logic [8:0]         hist1_address,
  output logic [63:0]        hist1_write_data,
  input  logic [63:0]        hist1_read_data
);

  // ==========================================================================
  // Sums per offset, index d + 3
  // ==========================================================================
  // The sums stay in the history macros, each with a flag that reads a
  // cleared row as 0. M(d) (sum_re, sum_im) and the sum of its term
  // magnitudes B(d) of the symbol take one row of history 1 at a carrier off
  // the pilot grid (1, 2, 4, 5, 7, 8, 10), whose row that macro never uses.
  // The leaky sums A(d) and B over symbols take one row of history 0 above
  // the carriers.
  localparam logic [8:0] LEAKY_ROW = 9'd440;

  logic [6:0]         sum_valid;
  logic [6:0]         row_valid;
  logic [63:0]        sum_row;
  logic signed [19:0] stored_re;
  logic signed [19:0] stored_im;
  logic [23:0]        stored_spread;
  logic [23:0]        stored_metric;
  logic [25:0]        stored_bound;
  logic [63:0]        term_row;

  // ==========================================================================
  // Shared adder
  // ==========================================================================
  // Every sum, difference and comparison of the unit runs on one adder, one
  // operation a cycle. A comparison x > y is the borrow of y - x.
  typedef enum logic [2:0] {
    SEARCH_IDLE,
    SEARCH_TERM,
    SEARCH_SCAN,
    SEARCH_JUDGE,
    SEARCH_DECIDE
  } search_state_t;

  search_state_t      state;
  logic [3:0]         step;
  logic [2:0]         scan_index;
  logic [2:0]         index;
  logic               evaluate_pending;
  logic signed [19:0] held_re;
  logic signed [19:0] held_im;
  logic [2:0]         held_index;
  logic [19:0]        held_absolute_re;
  logic [19:0]        held_absolute_im;
  logic [19:0]        stored_absolute_re;
  logic [19:0]        stored_absolute_im;
  logic               sum_hit;
  logic               re_larger;
  logic [20:0]        magnitude;
  logic [23:0]        metric;
  logic [25:0]        bound;
  logic [29:0]        scratch;
  logic [29:0]        others;
  logic [20:0]        best;
  logic [2:0]         best_index;
  logic [23:0]        best_spread;
  logic [23:0]        total;
  logic [23:0]        merged_best;
  logic [2:0]         merged_index;
  logic [25:0]        merged_best_spread;
  logic [26:0]        merged_total;
  logic               single_others_pass;
  logic               single_spread_pass;
  logic               merged_others_pass;
  logic               merged_spread_pass;
  logic               decision_valid;
  logic [2:0]         decision_index;
  logic               previous_valid;
  logic [1:0]         holdoff;
  logic               zero_run;
  logic               candidate_valid;
  logic [2:0]         candidate_index;
  logic [1:0]         miss_count;
  logic [1:0]         merged_count;
  logic               search_enable;
  logic               hold_q;
  logic               hold_next;
  logic [31:0]        alu_a;
  logic [31:0]        alu_b;
  logic               alu_subtract;
  logic [32:0]        alu_result;
  logic               borrow;
  logic [20:0]        held_larger;
  logic [20:0]        held_smaller;
  logic [20:0]        stored_larger;
  logic [20:0]        stored_smaller;

  assign index       = (state == SEARCH_TERM) ? held_index : scan_index;
  // A term works on its held value and the scan on the stored sums, so each
  // has its own magnitudes and the state stays off the operand path.
  assign held_absolute_re   = held_re ^ {20{held_re[19]}};
  assign held_absolute_im   = held_im ^ {20{held_im[19]}};
  assign stored_absolute_re = stored_re ^ {20{stored_re[19]}};
  assign stored_absolute_im = stored_im ^ {20{stored_im[19]}};
  assign held_larger        = re_larger ? 21'(held_absolute_re) : 21'(held_absolute_im);
  assign held_smaller       = re_larger ? 21'(held_absolute_im) : 21'(held_absolute_re);
  assign stored_larger      = re_larger ? 21'(stored_absolute_re) : 21'(stored_absolute_im);
  assign stored_smaller     = re_larger ? 21'(stored_absolute_im) : 21'(stored_absolute_re);

  // One carry chain for both: a - b is a + ~b + 1 modulo 2^33.
  assign alu_result = {1'b0, alu_a} + ({1'b0, alu_b} ^ {33{alu_subtract}}) + 33'(alu_subtract);
  assign borrow     = alu_result[32];

  assign search_enable = previous_valid && (holdoff == 2'd0) && timing_lock && clock_alive;

  // History ports
  // The scan reads both rows at step 0, and their words stay on the ports
  // from step 3 on, because other clients stay off them while it runs. A
  // term reads its row when the write-back leaves history 1 free, keeps the
  // word, and writes the new sums back at the next free cycle.
  assign busy             = (state == SEARCH_SCAN);
  assign hist0_request    = busy && ((step == 4'd0) || ((step == 4'd10) && search_enable));
  assign hist0_write      = (step == 4'd10);
  assign hist0_address    = LEAKY_ROW + 9'(scan_index);
  assign hist0_write_data = {metric, bound, 14'd0};
  assign stored_metric    = row_valid[scan_index] ? hist0_read_data[63:40] : 24'd0;
  assign stored_bound     = row_valid[scan_index] ? hist0_read_data[39:14] : 26'd0;

  assign term_busy        = (state == SEARCH_TERM);
  assign hist1_hold       = hold_q;
  assign hist1_request    = busy ? (step == 4'd0) : (term_busy && hist1_free && ((step == 4'd0) || (step == 4'd7)));
  assign hist1_write      = term_busy && (step == 4'd7);
  assign hist1_address    = 9'(index) + 9'(index >> 1) + 9'd1;
  assign hist1_write_data = {held_re, held_im, metric};
  // The row flag is registered from the index, which is stable for at least
  // two cycles before a row word is first used (term step 3, scan step 3).
  assign sum_row          = sum_hit ? hist1_read_data : 64'd0;
  assign stored_re        = signed'(sum_row[63:44]);
  assign stored_im        = signed'(sum_row[43:24]);
  assign stored_spread    = sum_row[23:0];

  // Operations
  // Term:  |im| - |re|, max + min/2, then with the row M(d) re and im, B(d).
  // Scan:  |im| - |re|, max + min/2, total, A(d) - A(d)/4, + M, B - B/4,
  //        + B(d), total of A, then the best of this symbol and of A.
  // Judge: this symbol 3 x the mean of the other six (2M > total - M) and
  //        2M > B, then the leaky sums 2.5 x the mean (12A > 5 x others) and
  //        2A > B.
  // The operand selects are decoded from the next state and step and held
  // in one-hot registers, so the adder's inputs are an AND-OR of registered
  // selects and the decode stays off the carry chain.
  localparam int A_HELD_IM      = 0;
  localparam int A_STORED_IM    = 1;
  localparam int A_HELD_LARGER  = 2;
  localparam int A_ROW_RE       = 3;
  localparam int A_ROW_IM       = 4;
  localparam int A_ROW_SPREAD   = 5;
  localparam int A_TOTAL        = 6;
  localparam int A_METRIC_ROW   = 7;
  localparam int A_SCRATCH      = 8;
  localparam int A_BOUND_ROW    = 9;
  localparam int A_MERGED_TOTAL = 10;
  localparam int A_BEST         = 11;
  localparam int A_MERGED_BEST  = 12;
  localparam int A_METRIC       = 13;
  localparam int A_BEST_SPREAD  = 14;
  localparam int A_MERGED_x8    = 15;
  localparam int A_OTHERS_x4    = 16;
  localparam int A_OTHERS       = 17;
  localparam int A_MERGED_BOUND = 18;
  localparam int A_STORED_LARGE = 19;
  localparam int A_SOURCES      = 20;

  localparam int B_HELD_RE      = 0;
  localparam int B_STORED_RE    = 1;
  localparam int B_HELD_SMALLER = 2;
  localparam int B_HELD_SUM_RE  = 3;
  localparam int B_HELD_SUM_IM  = 4;
  localparam int B_MAGNITUDE    = 5;
  localparam int B_METRIC_ROW   = 6;
  localparam int B_BOUND_ROW    = 7;
  localparam int B_SPREAD_ROW   = 8;
  localparam int B_METRIC       = 9;
  localparam int B_BEST         = 10;
  localparam int B_MERGED_BEST  = 11;
  localparam int B_BEST_x2      = 12;
  localparam int B_MERGED_x4    = 13;
  localparam int B_OTHERS       = 14;
  localparam int B_SCRATCH      = 15;
  localparam int B_MERGED_x2    = 16;
  localparam int B_STORED_SMALL = 17;
  localparam int B_SOURCES      = 18;

  search_state_t        state_next;
  logic [3:0]           step_next;
  logic [A_SOURCES-1:0] select_a;
  logic [B_SOURCES-1:0] select_b;
  logic                 subtract_next;
  logic [A_SOURCES-1:0] select_a_q;
  logic [B_SOURCES-1:0] select_b_q;
  logic [31:0]          source_a [A_SOURCES];
  logic [31:0]          source_b [B_SOURCES];

  // Next state and step
  always_comb begin
    state_next = state;
    step_next  = step + 4'd1;
    case (state)
      SEARCH_IDLE: begin
        step_next = '0;
        if (term_valid)
          state_next = SEARCH_TERM;
        else if (evaluate || evaluate_pending)
          state_next = SEARCH_SCAN;
      end

      SEARCH_TERM: begin
        if ((step == 4'd0) && !hist1_free)
          step_next = step;
        if (step == 4'd7) begin
          step_next = step;
          if (hist1_free)
            state_next = SEARCH_IDLE;
        end
      end

      SEARCH_SCAN: begin
        if (step >= 4'd12) begin
          step_next = '0;
          if (scan_index == 3'd6)
            state_next = SEARCH_JUDGE;
        end
      end

      SEARCH_JUDGE: begin
        if (step >= 4'd8)
          state_next = SEARCH_DECIDE;
      end

      SEARCH_DECIDE: begin
        step_next  = step;
        state_next = SEARCH_IDLE;
      end

      default: begin
        step_next  = step;
        state_next = SEARCH_IDLE;
      end
    endcase
  end

  // Operand decode
  always_comb begin
    select_a      = '0;
    select_b      = '0;
    subtract_next = 1'b0;
    case (state_next)
      SEARCH_TERM: begin
        case (step_next)
          4'd0:    begin select_a[A_HELD_IM] = 1'b1; select_b[B_HELD_RE] = 1'b1; subtract_next = 1'b1; end
          4'd1:    begin select_a[A_HELD_LARGER] = 1'b1; select_b[B_HELD_SMALLER] = 1'b1; end
          4'd4:    begin select_a[A_ROW_RE]  = 1'b1; select_b[B_HELD_SUM_RE] = 1'b1; end
          4'd5:    begin select_a[A_ROW_IM]  = 1'b1; select_b[B_HELD_SUM_IM] = 1'b1; end
          default: begin select_a[A_ROW_SPREAD] = 1'b1; select_b[B_MAGNITUDE] = 1'b1; end
        endcase
      end

      SEARCH_SCAN: begin
        case (step_next)
          4'd3:    begin select_a[A_STORED_IM]    = 1'b1; select_b[B_STORED_RE]  = 1'b1; subtract_next = 1'b1; end
          4'd4:    begin select_a[A_STORED_LARGE] = 1'b1; select_b[B_STORED_SMALL] = 1'b1; end
          4'd5:    begin select_a[A_TOTAL]        = 1'b1; select_b[B_MAGNITUDE]  = 1'b1; end
          4'd6:    begin select_a[A_METRIC_ROW]   = 1'b1; select_b[B_METRIC_ROW] = 1'b1; subtract_next = 1'b1; end
          4'd7:    begin select_a[A_SCRATCH]      = 1'b1; select_b[B_MAGNITUDE]  = 1'b1; end
          4'd8:    begin select_a[A_BOUND_ROW]    = 1'b1; select_b[B_BOUND_ROW]  = 1'b1; subtract_next = 1'b1; end
          4'd9:    begin select_a[A_SCRATCH]      = 1'b1; select_b[B_SPREAD_ROW] = 1'b1; end
          4'd10:   begin select_a[A_MERGED_TOTAL] = 1'b1; select_b[B_METRIC]     = 1'b1; end
          4'd11:   begin select_a[A_BEST]         = 1'b1; select_b[B_MAGNITUDE]  = 1'b1; subtract_next = 1'b1; end
          4'd0,
          4'd1,
          4'd2:    ;
          default: begin select_a[A_MERGED_BEST]  = 1'b1; select_b[B_METRIC]     = 1'b1; subtract_next = 1'b1; end
        endcase
      end

      SEARCH_JUDGE: begin
        case (step_next)
          4'd0:    begin select_a[A_TOTAL]        = 1'b1; select_b[B_BEST]        = 1'b1; subtract_next = 1'b1; end
          4'd1:    begin select_a[A_MERGED_TOTAL] = 1'b1; select_b[B_MERGED_BEST] = 1'b1; subtract_next = 1'b1; end
          4'd2:    begin select_a[A_METRIC]       = 1'b1; select_b[B_BEST_x2]     = 1'b1; subtract_next = 1'b1; end
          4'd3:    begin select_a[A_BEST_SPREAD]  = 1'b1; select_b[B_BEST_x2]     = 1'b1; subtract_next = 1'b1; end
          4'd4:    begin select_a[A_MERGED_x8]    = 1'b1; select_b[B_MERGED_x4]   = 1'b1; end
          4'd5:    begin select_a[A_OTHERS_x4]    = 1'b1; select_b[B_OTHERS]      = 1'b1; end
          4'd6:    begin select_a[A_OTHERS]       = 1'b1; select_b[B_SCRATCH]     = 1'b1; subtract_next = 1'b1; end
          default: begin select_a[A_MERGED_BOUND] = 1'b1; select_b[B_MERGED_x2]   = 1'b1; subtract_next = 1'b1; end
        endcase
      end

      default: ;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_a_q   <= '0;
      select_b_q   <= '0;
      alu_subtract <= 1'b0;
      sum_hit      <= 1'b0;
    end else begin
      select_a_q   <= select_a;
      select_b_q   <= select_b;
      alu_subtract <= subtract_next;
      sum_hit      <= sum_valid[index];
    end
  end

  // Operand sources
  assign source_a[A_HELD_IM]      = 32'(held_absolute_im);
  assign source_a[A_STORED_IM]    = 32'(stored_absolute_im);
  assign source_a[A_HELD_LARGER]  = 32'(held_larger);
  assign source_a[A_ROW_RE]       = 32'(unsigned'(term_row[63:44]));
  assign source_a[A_ROW_IM]       = 32'(unsigned'(term_row[43:24]));
  assign source_a[A_ROW_SPREAD]   = 32'(term_row[23:0]);
  assign source_a[A_TOTAL]        = 32'(total);
  assign source_a[A_METRIC_ROW]   = 32'(stored_metric);
  assign source_a[A_SCRATCH]      = 32'(scratch);
  assign source_a[A_BOUND_ROW]    = 32'(stored_bound);
  assign source_a[A_MERGED_TOTAL] = 32'(merged_total);
  assign source_a[A_BEST]         = 32'(best);
  assign source_a[A_MERGED_BEST]  = 32'(merged_best);
  assign source_a[A_METRIC]       = 32'(metric);
  assign source_a[A_BEST_SPREAD]  = 32'(best_spread);
  assign source_a[A_MERGED_x8]    = 32'(merged_best) << 3;
  assign source_a[A_OTHERS_x4]    = 32'(others) << 2;
  assign source_a[A_OTHERS]       = 32'(others);
  assign source_a[A_MERGED_BOUND] = 32'(merged_best_spread);
  assign source_a[A_STORED_LARGE] = 32'(stored_larger);

  assign source_b[B_HELD_RE]      = 32'(held_absolute_re);
  assign source_b[B_STORED_RE]    = 32'(stored_absolute_re);
  assign source_b[B_HELD_SMALLER] = 32'(held_smaller >> 1);
  assign source_b[B_HELD_SUM_RE]  = 32'(unsigned'(held_re));
  assign source_b[B_HELD_SUM_IM]  = 32'(unsigned'(held_im));
  assign source_b[B_MAGNITUDE]    = 32'(magnitude);
  assign source_b[B_METRIC_ROW]   = 32'(stored_metric >> 2);
  assign source_b[B_BOUND_ROW]    = 32'(stored_bound >> 2);
  assign source_b[B_SPREAD_ROW]   = 32'(stored_spread);
  assign source_b[B_METRIC]       = 32'(metric);
  assign source_b[B_BEST]         = 32'(best);
  assign source_b[B_MERGED_BEST]  = 32'(merged_best);
  assign source_b[B_BEST_x2]      = 32'(best) << 1;
  assign source_b[B_MERGED_x4]    = 32'(merged_best) << 2;
  assign source_b[B_OTHERS]       = 32'(others);
  assign source_b[B_SCRATCH]      = 32'(scratch);
  assign source_b[B_MERGED_x2]    = 32'(merged_best) << 1;
  assign source_b[B_STORED_SMALL] = 32'(stored_smaller >> 1);

  always_comb begin
    alu_a = '0;
    alu_b = '0;
    for (int i = 0; i < A_SOURCES; i++)
      alu_a = alu_a | (source_a[i] & {32{select_a_q[i]}});
    for (int i = 0; i < B_SOURCES; i++)
      alu_b = alu_b | (source_b[i] & {32{select_b_q[i]}});
  end

  // History 1 hold
  // The hold is registered from the next state, so that the write-back's
  // read decision starts at a flop of this unit. It is high exactly in term
  // steps 0 and 7.
  assign hold_next = ((state == SEARCH_IDLE) && term_valid)
                  || (term_busy && (step == 4'd6))
                  || (term_busy && ((step == 4'd0) || (step == 4'd7)) && !hist1_free);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      hold_q <= 1'b0;
    else
      hold_q <= hold_next;
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  logic single_valid;
  logic merged_valid;

  assign single_valid = (best != 21'd0) && single_others_pass && single_spread_pass;
  assign merged_valid = (merged_count >= 2'd2) && (merged_best != 24'd0) && merged_others_pass && merged_spread_pass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state              <= SEARCH_IDLE;
      step               <= '0;
      scan_index         <= '0;
      evaluate_pending   <= 1'b0;
      held_index         <= '0;
      re_larger          <= 1'b0;
      single_others_pass <= 1'b0;
      single_spread_pass <= 1'b0;
      merged_others_pass <= 1'b0;
      merged_spread_pass <= 1'b0;
      decision_valid     <= 1'b0;
      decision_index     <= '0;
      done               <= 1'b0;
      row_valid          <= '0;
      sum_valid          <= '0;
    end else begin
      state <= state_next;
      step  <= step_next;
      done  <= 1'b0;
      if (evaluate) begin
        evaluate_pending <= 1'b1;
      end

      if (symbol_start) begin
        sum_valid <= '0;
      end

      case (state)
        // Terms come at least 15 cycles apart, and the evaluation waits for
        // the last one to be added
        SEARCH_IDLE: begin
          if (term_valid) begin
            held_index <= term_index;
          end else if (evaluate || evaluate_pending) begin
            evaluate_pending <= 1'b0;
            scan_index       <= '0;
          end
        end

        SEARCH_TERM: begin
          if (step == 4'd0) begin
            re_larger <= borrow;
          end
          if ((step == 4'd7) && hist1_free) begin
            sum_valid[index] <= 1'b1;
          end
        end

        SEARCH_SCAN: begin
          case (step)
            4'd0,
            4'd1,
            4'd2:  ;
            4'd3:  re_larger <= borrow;
            4'd4,
            4'd5,
            4'd6,
            4'd7,
            4'd8,
            4'd9:  ;
            4'd10: begin
                     if (search_enable) begin
                       row_valid[index] <= 1'b1;
                     end
                   end
            4'd11: ;
            default: begin
                    if (index != 3'd6) begin
                      scan_index <= scan_index + 3'd1;
                    end
                  end
          endcase
        end

        SEARCH_JUDGE: begin
          case (step)
            4'd0,
            4'd1: ;
            4'd2: single_others_pass <= borrow;
            4'd3: single_spread_pass <= borrow;
            4'd4,
            4'd5: ;
            4'd6: merged_others_pass <= borrow;
            4'd7: merged_spread_pass <= borrow;
            default: begin
                    decision_valid <= merged_valid || single_valid;
                    decision_index <= merged_valid ? merged_index : best_index;
                  end
          endcase
        end

        SEARCH_DECIDE: begin
          done <= 1'b1;
          // The leaky sums restart whenever the search pauses, so they never
          // mix symbols from before and after a correction.
          if (!search_enable) begin
            row_valid <= '0;
          end
        end

        default: ;
      endcase

      // No symbol is decided while timing is being acquired again, so the
      // sums are dropped at the loss itself.
      if (!timing_lock || !clock_alive) begin
        row_valid <= '0;
      end
    end
  end

  // ==========================================================================
  // Working registers on gated clocks
  // ==========================================================================
  logic scan_begin;
  logic term_step;
  logic scan_step;
  logic judge_step;
  logic best_take;
  logic merged_take;
  logic best_take_q;
  logic merged_take_q;
  logic [2:0] take_index;
  logic held_re_load;
  logic held_im_load;
  logic term_row_load;
  logic magnitude_load;
  logic metric_load;
  logic scratch_load;
  logic bound_load;
  logic others_load;
  logic total_load;
  logic merged_total_load;
  logic best_load;
  logic merged_load;

  assign scan_begin        = (state == SEARCH_IDLE) && !term_valid && (evaluate || evaluate_pending);
  assign term_step         = (state == SEARCH_TERM);
  assign scan_step         = (state == SEARCH_SCAN);
  assign judge_step        = (state == SEARCH_JUDGE);
  assign best_take         = scan_step && (step == 4'd11) && borrow;
  assign merged_take       = scan_step && (step >= 4'd12) && borrow;
  assign held_re_load      = ((state == SEARCH_IDLE) && term_valid) || (term_step && (step == 4'd4));
  assign held_im_load      = ((state == SEARCH_IDLE) && term_valid) || (term_step && (step == 4'd5));
  assign term_row_load     = term_step && (step == 4'd3);
  assign magnitude_load    = (term_step && (step == 4'd1)) || (scan_step && (step == 4'd4));
  assign metric_load       = (term_step && (step == 4'd6)) || (scan_step && (step == 4'd7)) || (judge_step && (step == 4'd0));
  assign scratch_load      = (scan_step && ((step == 4'd6) || (step == 4'd8))) || (judge_step && (step == 4'd4));
  assign bound_load        = scan_step && (step == 4'd9);
  assign others_load       = judge_step && ((step == 4'd1) || (step == 4'd5));
  assign total_load        = scan_begin || (scan_step && (step == 4'd5));
  assign merged_total_load = scan_begin || (scan_step && (step == 4'd10));
  assign best_load         = scan_begin || best_take_q;
  assign merged_load       = scan_begin || merged_take_q;

  // Registered takes
  // The borrow ends a full carry chain, so it stays off the clock gates. A
  // take is registered with its index and the best is loaded a cycle after
  // the comparison. Its sources hold for that cycle, and neither best is
  // read again until two cycles after its comparison.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_take_q   <= 1'b0;
      merged_take_q <= 1'b0;
      take_index    <= '0;
    end else begin
      best_take_q   <= best_take;
      merged_take_q <= merged_take;
      take_index    <= index;
    end
  end

  logic held_re_clk;
  logic held_im_clk;
  logic term_row_clk;
  logic magnitude_clk;
  logic metric_clk;
  logic scratch_clk;
  logic bound_clk;
  logic others_clk;
  logic total_clk;
  logic merged_total_clk;
  logic best_clk;
  logic merged_clk;

  clock_gate u_held_re_gate (
    .clk         (clk),
    .enable      (held_re_load),
    .test_enable (scan_en),
    .gated_clk   (held_re_clk)
  );

  clock_gate u_held_im_gate (
    .clk         (clk),
    .enable      (held_im_load),
    .test_enable (scan_en),
    .gated_clk   (held_im_clk)
  );

  clock_gate u_term_row_gate (
    .clk         (clk),
    .enable      (term_row_load),
    .test_enable (scan_en),
    .gated_clk   (term_row_clk)
  );

  clock_gate u_magnitude_gate (
    .clk         (clk),
    .enable      (magnitude_load),
    .test_enable (scan_en),
    .gated_clk   (magnitude_clk)
  );

  clock_gate u_metric_gate (
    .clk         (clk),
    .enable      (metric_load),
    .test_enable (scan_en),
    .gated_clk   (metric_clk)
  );

  clock_gate u_scratch_gate (
    .clk         (clk),
    .enable      (scratch_load),
    .test_enable (scan_en),
    .gated_clk   (scratch_clk)
  );

  clock_gate u_bound_gate (
    .clk         (clk),
    .enable      (bound_load),
    .test_enable (scan_en),
    .gated_clk   (bound_clk)
  );

  clock_gate u_others_gate (
    .clk         (clk),
    .enable      (others_load),
    .test_enable (scan_en),
    .gated_clk   (others_clk)
  );

  clock_gate u_total_gate (
    .clk         (clk),
    .enable      (total_load),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  clock_gate u_merged_total_gate (
    .clk         (clk),
    .enable      (merged_total_load),
    .test_enable (scan_en),
    .gated_clk   (merged_total_clk)
  );

  clock_gate u_best_gate (
    .clk         (clk),
    .enable      (best_load),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  clock_gate u_merged_gate (
    .clk         (clk),
    .enable      (merged_load),
    .test_enable (scan_en),
    .gated_clk   (merged_clk)
  );

  always_ff @(posedge held_re_clk or negedge rst_n) begin
    if (!rst_n)
      held_re <= '0;
    else if (term_step)
      held_re <= alu_result[19:0];
    else
      held_re <= term_re;
  end

  always_ff @(posedge held_im_clk or negedge rst_n) begin
    if (!rst_n)
      held_im <= '0;
    else if (term_step)
      held_im <= alu_result[19:0];
    else
      held_im <= term_im;
  end

  always_ff @(posedge term_row_clk or negedge rst_n) begin
    if (!rst_n)
      term_row <= '0;
    else
      term_row <= sum_row;
  end

  always_ff @(posedge magnitude_clk or negedge rst_n) begin
    if (!rst_n)
      magnitude <= '0;
    else
      magnitude <= alu_result[20:0];
  end

  always_ff @(posedge metric_clk or negedge rst_n) begin
    if (!rst_n)
      metric <= '0;
    else
      metric <= alu_result[23:0];
  end

  // Scan steps 6 and 8 keep 24 and 26 bits, judge step 4 all 30
  always_ff @(posedge scratch_clk or negedge rst_n) begin
    if (!rst_n)
      scratch <= '0;
    else if (judge_step)
      scratch <= alu_result[29:0];
    else if (step == 4'd6)
      scratch <= 30'(alu_result[23:0]);
    else
      scratch <= 30'(alu_result[25:0]);
  end

  always_ff @(posedge bound_clk or negedge rst_n) begin
    if (!rst_n)
      bound <= '0;
    else
      bound <= alu_result[25:0];
  end

  always_ff @(posedge others_clk or negedge rst_n) begin
    if (!rst_n)
      others <= '0;
    else if (step == 4'd1)
      others <= 30'(alu_result[26:0]);
    else
      others <= alu_result[29:0];
  end

  always_ff @(posedge total_clk or negedge rst_n) begin
    if (!rst_n)
      total <= '0;
    else if (scan_begin)
      total <= '0;
    else
      total <= alu_result[23:0];
  end

  always_ff @(posedge merged_total_clk or negedge rst_n) begin
    if (!rst_n)
      merged_total <= '0;
    else if (scan_begin)
      merged_total <= '0;
    else
      merged_total <= alu_result[26:0];
  end

  always_ff @(posedge best_clk or negedge rst_n) begin
    if (!rst_n) begin
      best        <= '0;
      best_index  <= '0;
      best_spread <= '0;
    end else if (scan_begin) begin
      best        <= '0;
      best_index  <= 3'd3;
      best_spread <= '0;
    end else begin
      best        <= magnitude;
      best_index  <= take_index;
      best_spread <= stored_spread;
    end
  end

  always_ff @(posedge merged_clk or negedge rst_n) begin
    if (!rst_n) begin
      merged_best        <= '0;
      merged_index       <= '0;
      merged_best_spread <= '0;
    end else if (scan_begin) begin
      merged_best        <= '0;
      merged_index       <= 3'd3;
      merged_best_spread <= '0;
    end else begin
      merged_best        <= metric;
      merged_index       <= take_index;
      merged_best_spread <= bound;
    end
  end

  // Term spacing
  always @(posedge clk) begin
    if (term_valid) begin
      assert (state == SEARCH_IDLE);
    end
  end

  // ==========================================================================
  // Decision and lock
  // ==========================================================================
  assign offset_zero = zero_run;

  // A correction is applied once the same nonzero d is decided in two
  // consecutive searches, because a single search on 13 carriers in a faded
  // channel passes by chance too often. It then needs two clean symbols
  // before the next search: the one being captured when it is applied, and
  // its successor, whose reference is that symbol.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_valid       <= 1'b0;
      holdoff              <= '0;
      zero_run             <= 1'b0;
      candidate_valid      <= 1'b0;
      candidate_index      <= '0;
      miss_count           <= '0;
      merged_count         <= '0;
      lock                 <= 1'b0;
      integer_offset       <= '0;
      integer_offset_pulse <= 1'b0;
    end else begin
      integer_offset_pulse <= 1'b0;
      if (state == SEARCH_DECIDE) begin
        previous_valid <= 1'b1;
        if (search_enable) begin
          candidate_valid <= decision_valid && (decision_index != 3'd3);
          candidate_index <= decision_index;
          if (merged_count != 2'd3) begin
            merged_count <= merged_count + 2'd1;
          end
          if (decision_valid) begin
            integer_offset <= 3'(decision_index - 3'd3);
          end
          if (decision_valid && (decision_index == 3'd3)) begin
            zero_run   <= 1'b1;
            miss_count <= '0;
            if (zero_run) begin
              lock <= 1'b1;
            end
          end else begin
            zero_run <= 1'b0;
            if (lock) begin
              miss_count <= miss_count + 2'd1;
              if (miss_count == 2'd3) begin
                lock <= 1'b0;
              end
            end else if (decision_valid && candidate_valid && (candidate_index == decision_index)) begin
              integer_offset_pulse <= 1'b1;
              holdoff              <= 2'd2;
              candidate_valid      <= 1'b0;
            end
          end
        end else begin
          candidate_valid <= 1'b0;
          merged_count    <= '0;
          if (holdoff != 2'd0) begin
            holdoff <= holdoff - 2'd1;
          end
        end
      end
      // Loss of timing or clock
      // Windows of the new timing are decided only against each other, so
      // the symbol before the loss stops being a reference, and a candidate
      // or merged count from before it is dropped.
      if (!timing_lock || !clock_alive) begin
        lock            <= 1'b0;
        zero_run        <= 1'b0;
        miss_count      <= '0;
        previous_valid  <= 1'b0;
        candidate_valid <= 1'b0;
        merged_count    <= '0;
      end
    end
  end

endmodule
