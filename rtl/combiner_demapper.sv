// ============================================================================
// combiner_demapper.sv  Noise-weighted combiner, CSI and soft demapper
// ============================================================================
module combiner_demapper (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               in_valid,
  output logic               in_ready,
  input  logic               in_branch,
  input  logic [8:0]         in_carrier,
  input  logic signed [15:0] in_y_re,
  input  logic signed [15:0] in_y_im,
  input  logic signed [15:0] in_h_re,
  input  logic signed [15:0] in_h_im,
  input  logic [1:0]         in_symbol_phase,

  input  logic [27:0]        noise_power_a,
  input  logic [27:0]        noise_power_b,
  input  logic               lock_a,
  input  logic               lock_b,
  input  logic               symbol_ready_a,
  input  logic               symbol_ready_b,

  input  logic [1:0]         modulation,
  input  logic [3:0]         csi_shift,
  input  logic               output_enable,

  output logic               read_start_a,
  output logic               read_start_b,
  output logic               active_a,
  output logic               active_b,

  output logic               byte_valid,
  input  logic               byte_ready,
  output logic [7:0]         byte_data,
  output logic               frame_start,
  output logic [15:0]        symbols_out,
  output logic               symbol_done
);

  // ==========================================================================
  // Constants
  // ==========================================================================
  // Reciprocal numerators K * 2^23 with K = 64 sqrt(2), 32 sqrt(10) and
  // 16 sqrt(42), so one quotient scales x to the soft-byte grid.
  localparam logic [31:0] NUMERATOR_QPSK  = 32'd759250125;
  localparam logic [31:0] NUMERATOR_16QAM = 32'd848867446;
  localparam logic [31:0] NUMERATOR_64QAM = 32'd869830292;
  localparam logic [31:0] RECIPROCAL_ONE  = 32'h7FFF_FFFF;
  localparam logic [15:0] WEIGHT_ONE      = 16'hFFFF;
  localparam logic [8:0]  LAST_CARRIER    = 9'd432;

  typedef enum logic [1:0] {
    SLOT_IDLE,
    SLOT_WEIGHT,
    SLOT_RECIPROCAL,
    SLOT_RUN
  } slot_state_t;

  typedef enum logic [3:0] {
    DEST_NONE,
    DEST_G_A_RE,
    DEST_G_A_IM,
    DEST_G_B_RE,
    DEST_G_B_IM,
    DEST_Z_RE_LOAD,
    DEST_Z_RE_ADD,
    DEST_Z_IM_LOAD,
    DEST_Z_IM_ADD,
    DEST_C_LOAD,
    DEST_C_ADD,
    DEST_CSI,
    DEST_V_RE,
    DEST_V_IM
  } dest_t;

  // ==========================================================================
  // Slot control
  // ==========================================================================
  slot_state_t  slot_state;
  logic         slot_start;
  logic         slot_use_a;
  logic         slot_use_b;
  logic         use_a;
  logic         use_b;
  logic [1:0]   slot_modulation;
  logic [3:0]   slot_csi_shift;
  logic         slot_enable;
  logic [27:0]  noise_a;
  logic [27:0]  noise_b;
  logic [15:0]  top_a;
  logic [15:0]  top_b;
  logic         min_is_b;
  logic         shift_a;
  logic         shift_b;
  logic         normalized;
  logic [4:0]   noise_shift;
  logic         noise_ready;
  logic         divider_start;
  logic [31:0]  divider_dividend;
  logic [15:0]  divider_divisor;
  logic         divider_busy;
  logic         divider_issued;
  logic [15:0]  quotient;
  logic [15:0]  weight_a;
  logic [15:0]  weight_b;
  logic [15:0]  reciprocal;
  logic         frame_done;
  logic [7:0]   header_flags;
  logic [7:0]   slot_flags;

  mrc_pairing u_pairing (
    .clk            (clk),
    .rst_n          (rst_n),
    .lock_a         (lock_a),
    .lock_b         (lock_b),
    .symbol_ready_a (symbol_ready_a),
    .symbol_ready_b (symbol_ready_b),
    .slot_free      (slot_state == SLOT_IDLE),
    .slot_start     (slot_start),
    .slot_use_a     (slot_use_a),
    .slot_use_b     (slot_use_b)
  );

  // Modulation 3 is sent as QPSK
  assign header_flags = {lock_a, lock_b, slot_use_a && slot_use_b, 1'b0,
                         (modulation == 2'd3) ? 2'd0 : modulation, 2'd0};

  // Noise normalization
  // The noise powers are normalized serially, one left shift a cycle, while
  // the slot waits for its reciprocals. For the weight both powers shift
  // together until the louder one has its top bit set, and for the
  // reciprocal the quieter one then shifts on alone. The top 16 bits of each
  // register are the divider's operands, and noise_shift counts the shifts
  // of the quieter power. min_is_b and noise_ready are registered, so the
  // divider starts a cycle after the shifting stops.
  assign top_a      = noise_a[27:12];
  assign top_b      = noise_b[27:12];
  assign shift_a    = ((slot_state == SLOT_WEIGHT) && !noise_a[27] && !noise_b[27])
                      || ((slot_state == SLOT_RECIPROCAL) && !min_is_b && !noise_a[27]);
  assign shift_b    = ((slot_state == SLOT_WEIGHT) && !noise_a[27] && !noise_b[27])
                      || ((slot_state == SLOT_RECIPROCAL) && min_is_b && !noise_b[27]);
  assign normalized = !shift_a && !shift_b;

  // Weights are relative to the quieter branch, which gets one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_state      <= SLOT_IDLE;
      use_a           <= 1'b0;
      use_b           <= 1'b0;
      active_a        <= 1'b0;
      active_b        <= 1'b0;
      read_start_a    <= 1'b0;
      read_start_b    <= 1'b0;
      slot_modulation <= '0;
      slot_csi_shift  <= '0;
      slot_enable     <= 1'b0;
      slot_flags      <= '0;
      noise_a         <= 28'd1;
      noise_b         <= 28'd1;
      min_is_b        <= 1'b0;
      noise_shift     <= '0;
      noise_ready     <= 1'b0;
      weight_a        <= '0;
      weight_b        <= '0;
      reciprocal      <= '0;
      divider_issued  <= 1'b0;
      symbols_out     <= '0;
      symbol_done     <= 1'b0;
    end else begin
      read_start_a <= 1'b0;
      read_start_b <= 1'b0;
      symbol_done  <= 1'b0;
      noise_ready  <= normalized && (slot_state != SLOT_IDLE);

      if (shift_a)
        noise_a <= {noise_a[26:0], 1'b0};
      if (shift_b)
        noise_b <= {noise_b[26:0], 1'b0};
      if (shift_a || shift_b)
        noise_shift <= noise_shift + 5'd1;

      case (slot_state)
        SLOT_IDLE: begin
          if (slot_start) begin
            use_a           <= slot_use_a;
            use_b           <= slot_use_b;
            active_a        <= slot_use_a;
            active_b        <= slot_use_b;
            read_start_a    <= slot_use_a;
            read_start_b    <= slot_use_b;
            slot_modulation <= (modulation == 2'd3) ? 2'd0 : modulation;
            slot_csi_shift  <= csi_shift;
            slot_enable     <= output_enable;
            slot_flags      <= header_flags;
            noise_a         <= (noise_power_a == 28'd0) ? 28'd1 : noise_power_a;
            noise_b         <= (noise_power_b == 28'd0) ? 28'd1 : noise_power_b;
            min_is_b        <= !slot_use_a;
            noise_shift     <= '0;
            weight_a        <= slot_use_a ? WEIGHT_ONE : 16'd0;
            weight_b        <= slot_use_b ? WEIGHT_ONE : 16'd0;
            divider_issued  <= 1'b0;
            slot_state      <= (slot_use_a && slot_use_b) ? SLOT_WEIGHT : SLOT_RECIPROCAL;
          end
        end

        // Powers whose top 16 bits are equal keep equal weights
        SLOT_WEIGHT: begin
          min_is_b <= !(top_b > top_a);
          if (noise_ready)
            divider_issued <= 1'b1;
          if (divider_issued && !divider_busy) begin
            if (top_a != top_b) begin
              if (min_is_b)
                weight_a <= quotient;
              else
                weight_b <= quotient;
            end
            divider_issued <= 1'b0;
            noise_ready    <= 1'b0;
            slot_state     <= SLOT_RECIPROCAL;
          end
        end

        SLOT_RECIPROCAL: begin
          if (noise_ready)
            divider_issued <= 1'b1;
          if (divider_issued && !divider_busy) begin
            reciprocal <= quotient;
            slot_state <= SLOT_RUN;
          end
        end

        SLOT_RUN: begin
          if (frame_done) begin
            active_a    <= 1'b0;
            active_b    <= 1'b0;
            symbol_done <= 1'b1;
            slot_state  <= SLOT_IDLE;
            if (slot_enable)
              symbols_out <= symbols_out + 16'd1;
          end
        end

        default: slot_state <= SLOT_IDLE;
      endcase
    end
  end

  // ==========================================================================
  // Input loader
  // ==========================================================================
  // Only data carriers are kept; the others pass through to the TMCC decoder
  // and are dropped here. The input registers are read by the first sixteen
  // cycles of a period and reloaded after them.
  logic               running;
  logic [4:0]         period_cycle;
  logic               period_carrier;
  logic               period_previous;
  logic               previous_pending;
  logic               input_full;
  logic               input_done;
  logic               first_item;
  logic [1:0]         slot_phase;
  logic [3:0]         carrier_mod12;
  logic signed [15:0] h_a_re;
  logic signed [15:0] h_a_im;
  logic signed [15:0] y_a_re;
  logic signed [15:0] y_a_im;
  logic signed [15:0] h_b_re;
  logic signed [15:0] h_b_im;
  logic signed [15:0] y_b_re;
  logic signed [15:0] y_b_im;

  logic               period_begin;
  logic               record_full;
  logic               accept;
  logic               last_item;
  logic               data_carrier;
  logic [1:0]         phase_now;
  logic               input_in_use;

  assign input_in_use = running && period_carrier && (period_cycle <= 5'd15);
  assign in_ready     = (slot_state != SLOT_IDLE) && !input_full && !input_done && !input_in_use;
  assign accept       = in_valid && in_ready;
  assign last_item    = !use_b || in_branch;
  assign phase_now    = first_item ? in_symbol_phase : slot_phase;
  assign data_carrier = (in_carrier != LAST_CARRIER)
                        && (carrier_mod12 != {phase_now, 2'b00} - {2'b00, phase_now})
                        && !special_carrier(in_carrier);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_full    <= 1'b0;
      input_done    <= 1'b0;
      first_item    <= 1'b1;
      slot_phase    <= '0;
      carrier_mod12 <= '0;
    end else begin
      if (slot_start) begin
        input_full    <= 1'b0;
        input_done    <= 1'b0;
        first_item    <= 1'b1;
        carrier_mod12 <= '0;
      end else if (accept) begin
        first_item <= 1'b0;
        if (first_item)
          slot_phase <= in_symbol_phase;
        if (last_item) begin
          carrier_mod12 <= (carrier_mod12 == 4'd11) ? 4'd0 : carrier_mod12 + 4'd1;
          if (data_carrier)
            input_full <= 1'b1;
          if (in_carrier == LAST_CARRIER)
            input_done <= 1'b1;
        end
      end else if (period_begin && input_full) begin
        input_full <= 1'b0;
      end
    end
  end

  // Branch inputs on gated clocks
  logic input_load_a;
  logic input_load_b;
  logic input_clk_a;
  logic input_clk_b;

  assign input_load_a = !slot_start && accept && data_carrier && !in_branch;
  assign input_load_b = !slot_start && accept && data_carrier && in_branch;

  clock_gate u_input_gate_a (
    .clk         (clk),
    .enable      (input_load_a),
    .test_enable (scan_en),
    .gated_clk   (input_clk_a)
  );

  clock_gate u_input_gate_b (
    .clk         (clk),
    .enable      (input_load_b),
    .test_enable (scan_en),
    .gated_clk   (input_clk_b)
  );

  always_ff @(posedge input_clk_a or negedge rst_n) begin
    if (!rst_n) begin
      h_a_re <= '0;
      h_a_im <= '0;
      y_a_re <= '0;
      y_a_im <= '0;
    end else begin
      h_a_re <= in_h_re;
      h_a_im <= in_h_im;
      y_a_re <= in_y_re;
      y_a_im <= in_y_im;
    end
  end

  always_ff @(posedge input_clk_b or negedge rst_n) begin
    if (!rst_n) begin
      h_b_re <= '0;
      h_b_im <= '0;
      y_b_re <= '0;
      y_b_im <= '0;
    end else begin
      h_b_re <= in_h_re;
      h_b_im <= in_h_im;
      y_b_re <= in_y_re;
      y_b_im <= in_y_im;
    end
  end

  // TMCC and AC carriers of mode 3
  function automatic logic special_carrier(input logic [8:0] carrier);
    case (carrier)
      9'd10, 9'd28, 9'd70, 9'd133, 9'd161, 9'd191,
      9'd233, 9'd277, 9'd316, 9'd335, 9'd410, 9'd425:
        special_carrier = 1'b1;
      default:
        special_carrier = 1'b0;
    endcase
  endfunction

  // ==========================================================================
  // Period sequencer
  // ==========================================================================
  // One period of 23 cycles combines one data carrier (cycles 0 to 15, and
  // the normalization in 20 and 21) and finishes the carrier before it
  // (cycles 16 to 18), whose reciprocal the divider produced meanwhile.
  logic period_end;
  logic finish_pending;
  logic record_wait;

  // A period that ends now hands its own carrier to the next one. A period
  // waits in cycle 16 while the serializer still holds the last record.
  assign period_end     = running && (period_cycle == 5'd22);
  assign finish_pending = period_end ? period_carrier : previous_pending;
  assign record_wait    = running && period_previous && (period_cycle == 5'd16) && record_full;
  assign period_begin   = (slot_state == SLOT_RUN) && (!running || period_end)
                          && (input_full || (input_done && finish_pending));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running          <= 1'b0;
      period_cycle     <= '0;
      period_carrier   <= 1'b0;
      period_previous  <= 1'b0;
      previous_pending <= 1'b0;
    end else begin
      if (slot_start) begin
        previous_pending <= 1'b0;
      end else if (period_end) begin
        previous_pending <= period_carrier;
      end

      if (period_begin) begin
        running         <= 1'b1;
        period_cycle    <= '0;
        period_carrier  <= input_full;
        period_previous <= finish_pending;
      end else if (period_end) begin
        running <= 1'b0;
      end else if (running && !record_wait) begin
        period_cycle <= period_cycle + 5'd1;
      end
    end
  end

  // ==========================================================================
  // Multiplier schedule
  // ==========================================================================
  logic signed [16:0] operand_a;
  logic signed [16:0] operand_b;
  dest_t              dest;
  logic signed [16:0] stage_a;
  logic signed [16:0] stage_b;
  dest_t              dest_0;
  dest_t              dest_1;
  dest_t              dest_2;
  logic signed [33:0] product;
  logic signed [15:0] g_a_re;
  logic signed [15:0] g_a_im;
  logic signed [15:0] g_b_re;
  logic signed [15:0] g_b_im;
  logic signed [15:0] zq_re;
  logic signed [15:0] zq_im;
  logic [14:0]        cq;
  logic [5:0]         position_now;

  always_comb begin
    operand_a = '0;
    operand_b = '0;
    dest      = DEST_NONE;
    if (running && period_carrier) begin
      case (period_cycle)
        5'd0:  begin operand_a = {1'b0, weight_a}; operand_b = 17'(h_a_re); dest = DEST_G_A_RE;    end
        5'd1:  begin operand_a = {1'b0, weight_a}; operand_b = 17'(h_a_im); dest = DEST_G_A_IM;    end
        5'd2:  begin operand_a = {1'b0, weight_b}; operand_b = 17'(h_b_re); dest = DEST_G_B_RE;    end
        5'd3:  begin operand_a = {1'b0, weight_b}; operand_b = 17'(h_b_im); dest = DEST_G_B_IM;    end
        5'd4:  begin operand_a = 17'(g_a_re);      operand_b = 17'(y_a_re); dest = DEST_Z_RE_LOAD; end
        5'd5:  begin operand_a = 17'(g_a_im);      operand_b = 17'(y_a_im); dest = DEST_Z_RE_ADD;  end
        5'd6:  begin operand_a = 17'(g_a_re);      operand_b = 17'(y_a_im); dest = DEST_Z_IM_LOAD; end
        5'd7:  begin operand_a = -17'(g_a_im);     operand_b = 17'(y_a_re); dest = DEST_Z_IM_ADD;  end
        5'd8:  begin operand_a = 17'(g_a_re);      operand_b = 17'(h_a_re); dest = DEST_C_LOAD;    end
        5'd9:  begin operand_a = 17'(g_a_im);      operand_b = 17'(h_a_im); dest = DEST_C_ADD;     end
        5'd10: begin operand_a = 17'(g_b_re);      operand_b = 17'(y_b_re); dest = DEST_Z_RE_ADD;  end
        5'd11: begin operand_a = 17'(g_b_im);      operand_b = 17'(y_b_im); dest = DEST_Z_RE_ADD;  end
        5'd12: begin operand_a = 17'(g_b_re);      operand_b = 17'(y_b_im); dest = DEST_Z_IM_ADD;  end
        5'd13: begin operand_a = -17'(g_b_im);     operand_b = 17'(y_b_re); dest = DEST_Z_IM_ADD;  end
        5'd14: begin operand_a = 17'(g_b_re);      operand_b = 17'(h_b_re); dest = DEST_C_ADD;     end
        5'd15: begin operand_a = 17'(g_b_im);      operand_b = 17'(h_b_im); dest = DEST_C_ADD;     end
        default: ;
      endcase
    end
    if (running && period_previous && !record_wait) begin
      case (period_cycle)
        5'd16: begin operand_a = {2'b00, cq};      operand_b = {1'b0, reciprocal}; dest = DEST_CSI;  end
        5'd17: begin operand_a = 17'(zq_re);       operand_b = {1'b0, quotient};   dest = DEST_V_RE; end
        5'd18: begin operand_a = 17'(zq_im);       operand_b = {1'b0, quotient};   dest = DEST_V_IM; end
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_a <= '0;
      stage_b <= '0;
      dest_0  <= DEST_NONE;
      dest_1  <= DEST_NONE;
      dest_2  <= DEST_NONE;
    end else begin
      stage_a <= operand_a;
      stage_b <= operand_b;
      dest_0  <= dest;
      dest_1  <= dest_0;
      dest_2  <= dest_1;
    end
  end

  mrc_multiplier u_multiplier (
    .clk          (clk),
    .rst_n        (rst_n),
    .multiplicand (stage_a),
    .multiplier   (stage_b),
    .product      (product)
  );

  // ==========================================================================
  // Accumulation and normalization
  // ==========================================================================
  // c is brought to 15 significant bits (cq, 2^14 <= cq < 2^15) and z by the
  // same shift plus three, so x = 8 zq / cq and |x| up to 4 keeps every bit.
  logic signed [35:0] z_re;
  logic signed [35:0] z_im;
  logic signed [35:0] c_sum;
  logic [5:0]         position;
  logic signed [15:0] g_rounded;
  logic signed [11:0] value_rounded;
  logic [7:0]         csi_byte;
  logic [5:0]         position_next;
  logic [14:0]        c_aligned;
  logic signed [35:0] product_wide;

  assign product_wide  = 36'(product);
  assign g_rounded     = 16'((product + 34'sd32768) >>> 16);
  assign value_rounded = saturate_value(product);
  assign csi_byte      = csi_scale(product, position_now, noise_shift, slot_csi_shift);

  // Accumulator controls are decoded a cycle early
  logic write_z_re;
  logic write_z_im;
  logic write_c;
  logic accumulate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_z_re <= 1'b0;
      write_z_im <= 1'b0;
      write_c    <= 1'b0;
      accumulate <= 1'b0;
    end else begin
      write_z_re <= (dest_1 == DEST_Z_RE_LOAD) || (dest_1 == DEST_Z_RE_ADD);
      write_z_im <= (dest_1 == DEST_Z_IM_LOAD) || (dest_1 == DEST_Z_IM_ADD);
      write_c    <= (dest_1 == DEST_C_LOAD)    || (dest_1 == DEST_C_ADD);
      accumulate <= (dest_1 == DEST_Z_RE_ADD)  || (dest_1 == DEST_Z_IM_ADD) || (dest_1 == DEST_C_ADD);
    end
  end

  mrc_accumulator u_accumulator_z_re (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .write      (write_z_re),
    .accumulate (accumulate),
    .value      (product_wide),
    .sum        (z_re)
  );

  mrc_accumulator u_accumulator_z_im (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .write      (write_z_im),
    .accumulate (accumulate),
    .value      (product_wide),
    .sum        (z_im)
  );

  mrc_accumulator u_accumulator_c (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .write      (write_c),
    .accumulate (accumulate),
    .value      (product_wide),
    .sum        (c_sum)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      g_a_re <= '0;
      g_a_im <= '0;
      g_b_re <= '0;
      g_b_im <= '0;
    end else begin
      case (dest_2)
        DEST_G_A_RE: g_a_re <= g_rounded;
        DEST_G_A_IM: g_a_im <= g_rounded;
        DEST_G_B_RE: g_b_re <= g_rounded;
        DEST_G_B_IM: g_b_im <= g_rounded;
        default: ;
      endcase
    end
  end

  always_comb begin
    position = '0;
    for (int i = 0; i < 35; i++)
      if (c_sum[i])
        position = 6'(i);
  end

  assign c_aligned    = align_15(c_sum[34:0], position_next);

  logic normalize_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      position_next <= '0;
    else if (running && period_carrier && (period_cycle == 5'd20))
      position_next <= position;
  end

  clock_gate u_normalize_gate (
    .clk         (clk),
    .enable      (running && period_carrier && (period_cycle == 5'd21)),
    .test_enable (scan_en),
    .gated_clk   (normalize_clk)
  );

  always_ff @(posedge normalize_clk or negedge rst_n) begin
    if (!rst_n) begin
      position_now <= '0;
      cq           <= '0;
      zq_re        <= '0;
      zq_im        <= '0;
    end else begin
      position_now <= position_next;
      cq           <= c_aligned;
      zq_re        <= align_16(z_re, position_next);
      zq_im        <= align_16(z_im, position_next);
    end
  end

  // ==========================================================================
  // Divider
  // ==========================================================================
  always_comb begin
    divider_start    = 1'b0;
    divider_dividend = '0;
    divider_divisor  = '0;
    case (slot_state)
      SLOT_WEIGHT: begin
        divider_start    = !divider_issued && noise_ready;
        divider_dividend = {min_is_b ? top_b : top_a, 16'd0};
        divider_divisor  = min_is_b ? top_a : top_b;
      end
      SLOT_RECIPROCAL: begin
        divider_start    = !divider_issued && noise_ready;
        divider_dividend = RECIPROCAL_ONE;
        divider_divisor  = min_is_b ? top_b : top_a;
      end
      default: begin
        divider_start   = running && period_carrier && (period_cycle == 5'd22);
        divider_divisor = {1'b0, cq};
        case (slot_modulation)
          2'd1:    divider_dividend = NUMERATOR_16QAM;
          2'd2:    divider_dividend = NUMERATOR_64QAM;
          default: divider_dividend = NUMERATOR_QPSK;
        endcase
      end
    endcase
  end

  mrc_divider u_divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (divider_start),
    .dividend (divider_dividend),
    .divisor  (divider_divisor),
    .busy     (divider_busy),
    .quotient (quotient)
  );

  // ==========================================================================
  // Output
  // ==========================================================================
  mrc_serializer u_serializer (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (slot_start),
    .header_counter (symbols_out[7:0]),
    .header_flags   (slot_flags),
    .modulation     (slot_modulation),
    .enable         (slot_enable),
    .csi_write      (dest_2 == DEST_CSI),
    .csi_value      (csi_byte),
    .re_write       (dest_2 == DEST_V_RE),
    .re_value       (value_rounded),
    .im_write       (dest_2 == DEST_V_IM),
    .im_value       (value_rounded),
    .record_full    (record_full),
    .byte_valid     (byte_valid),
    .byte_ready     (byte_ready),
    .byte_data      (byte_data),
    .frame_start    (frame_start),
    .done           (frame_done)
  );

  // ==========================================================================
  // Arithmetic helpers
  // ==========================================================================
  // Normalizing shifts
  // Both shifts take their largest steps first and keep after each step
  // only the bits that can still reach the result.
  function automatic logic [14:0] align_15(input logic [34:0] value,
                                           input logic [5:0]  position);
    logic [48:0] shifted;
    shifted = {value, 14'd0};
    if (position[5])
      shifted = shifted >> 32;
    shifted = 49'(shifted[45:0]);
    if (position[4])
      shifted = shifted >> 16;
    shifted = 49'(shifted[29:0]);
    if (position[3])
      shifted = shifted >> 8;
    shifted = 49'(shifted[21:0]);
    if (position[2])
      shifted = shifted >> 4;
    shifted = 49'(shifted[17:0]);
    if (position[1])
      shifted = shifted >> 2;
    shifted = 49'(shifted[15:0]);
    if (position[0])
      shifted = shifted >> 1;
    return shifted[14:0];
  endfunction

  // z x 2^(11 - position), floor, saturated to 16 bits. The result
  // saturates exactly when z leaves the signed range of position + 5 bits,
  // which is tested on z itself.
  function automatic logic signed [15:0] align_16(input logic signed [35:0] value,
                                                  input logic [5:0]         position);
    logic signed [46:0] shifted;
    logic [35:0]        outside;
    shifted = 47'(value) <<< 11;
    if (position[5])
      shifted = shifted >>> 32;
    if (position[4])
      shifted = shifted >>> 16;
    shifted = 47'(shifted[30:0]);
    if (position[3])
      shifted = shifted >>> 8;
    shifted = 47'(shifted[22:0]);
    if (position[2])
      shifted = shifted >>> 4;
    shifted = 47'(shifted[18:0]);
    if (position[1])
      shifted = shifted >>> 2;
    shifted = 47'(shifted[16:0]);
    if (position[0])
      shifted = shifted >>> 1;
    outside = (value ^ {36{value[35]}}) & (~36'd0 << (7'(position) + 7'd4));
    if (outside == 36'd0)
      return shifted[15:0];
    else if (value[35])
      return -16'sd32768;
    else
      return 16'sd32767;
  endfunction

  // v = K x in quarter steps, rounded, saturated to 12 bits
  function automatic logic signed [11:0] saturate_value(input logic signed [33:0] value);
    logic signed [33:0] scaled;
    scaled = (value + 34'sd131072) >>> 18;
    if (scaled > 34'sd2047)
      return 12'sd2047;
    else if (scaled < -34'sd2048)
      return -12'sd2048;
    else
      return scaled[11:0];
  endfunction

  // CSI = cq * 2^(position-14) / (16 * noise_min * 2^shift), floor, at most
  // 255, with the leading one of noise_min at bit 27 - noise_count
  //
  // cq lies in [2^14, 2^15) or is 0, and the reciprocal in [2^15, 2^16), so
  // the product is 0 or lies in [2^29, 2^31). Only bits 30 to 22 can then
  // reach the byte: a shift below 22 saturates a nonzero product and one
  // above 30 leaves 0.
  function automatic logic [7:0] csi_scale(input logic signed [33:0] value,
                                           input logic [5:0]         carrier_position,
                                           input logic [4:0]         noise_count,
                                           input logic [3:0]         shift);
    logic [6:0] amount;
    logic [8:0] window;
    logic [8:0] shifted;
    amount  = 7'd61 - 7'(noise_count) + 7'(shift) - 7'(carrier_position);
    window  = value[30:22];
    shifted = window >> 4'(amount - 7'd22);
    if (amount > 7'd30)
      return 8'd0;
    else if (amount < 7'd22)
      return (window != 9'd0) ? 8'hFF : 8'd0;
    else
      return shifted[8] ? 8'hFF : shifted[7:0];
  endfunction

endmodule
