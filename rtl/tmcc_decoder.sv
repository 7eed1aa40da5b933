// ============================================================================
// tmcc_decoder.sv  Differential TMCC decoding with branch majority
// ============================================================================
module tmcc_decoder (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               in_valid,
  input  logic               in_ready,
  input  logic               in_branch,
  input  logic [8:0]         in_carrier,
  input  logic signed [15:0] in_y_re,
  input  logic signed [15:0] in_y_im,

  input  logic               active_a,
  input  logic               active_b,
  input  logic               symbol_done,
  input  logic [5:0]         step_a,
  input  logic               unknown_a,
  input  logic [5:0]         step_b,
  input  logic               unknown_b,

  output logic [31:0]        tmcc_bits,
  output logic               frame_sync,
  output logic [7:0]         frame_index,
  output logic [47:0]        tmcc_info,
  output logic               tmcc_update
);

  // ==========================================================================
  // Capture
  // ==========================================================================
  // Each branch holds its newest TMCC value until the correlator has taken
  // it; the next TMCC carrier is more than 60 carriers later.
  logic               fire;
  logic               tmcc_carrier;
  logic [1:0]         carrier_slot;
  logic               hold_full_a;
  logic               hold_full_b;
  logic [1:0]         hold_slot_a;
  logic [1:0]         hold_slot_b;
  logic [31:0]        hold_a;
  logic [31:0]        hold_b;

  assign fire = in_valid && in_ready && (in_branch ? active_b : active_a);

  always_comb begin
    tmcc_carrier = 1'b1;
    carrier_slot = 2'd0;
    case (in_carrier)
      9'd70:   carrier_slot = 2'd0;
      9'd133:  carrier_slot = 2'd1;
      9'd233:  carrier_slot = 2'd2;
      9'd410:  carrier_slot = 2'd3;
      default: tmcc_carrier = 1'b0;
    endcase
  end

  // ==========================================================================
  // Correlation
  // ==========================================================================
  logic [31:0]        previous_a [4];
  logic [31:0]        previous_b [4];
  logic [3:0]         previous_valid_a;
  logic [3:0]         previous_valid_b;
  logic               seen_a;
  logic               seen_b;
  logic               working;
  logic               work_branch;
  logic               counted_any;
  logic               decide_pending;
  logic               correlator_start;
  logic               correlator_busy;
  logic               correlator_clear;
  logic signed [35:0] correlation;
  logic [31:0]        work_current;
  logic [31:0]        work_previous;
  logic [1:0]         work_slot;
  logic               work_counted;
  logic               decide;
  logic               work_branch_q;
  logic               alone_a;
  logic               alone_b;
  logic               alone_before_a;
  logic               alone_before_b;
  logic               shifted_before;
  logic               turn_taken;
  logic               follows_a;
  logic               follows_b;
  logic               counted_slot;
  logic               last_a;
  logic               last_b;
  logic               guide_a;
  logic               guide_b;
  logic               place_known;
  logic [5:0]         symbol_step;
  logic               bit_valid;

  assign correlator_start = !working && (hold_full_a || hold_full_b);
  assign work_branch      = working ? work_branch_q : !hold_full_a;
  assign work_slot        = work_branch ? hold_slot_b : hold_slot_a;
  assign work_current     = work_branch ? hold_b : hold_a;
  assign work_previous    = work_branch ? previous_b[work_slot] : previous_a[work_slot];
  assign work_counted     = work_branch ? (previous_valid_b[work_slot] && follows_b)
                                        : (previous_valid_a[work_slot] && follows_a);
  assign decide           = decide_pending && !working && !hold_full_a && !hold_full_b;
  assign correlator_clear = decide;

  // Frames that alternate between branches
  // A frame of one branch alone that follows a frame of the other branch
  // alone may carry the same symbol, so it adds no bit when that frame did.
  // Each branch then keeps its reference over the other branch's frame.
  assign alone_a    = seen_a && !seen_b;
  assign alone_b    = seen_b && !seen_a;
  assign turn_taken = shifted_before && ((alone_a && alone_before_b) || (alone_b && alone_before_a));
  assign bit_valid  = decide && counted_any && !turn_taken;

  // Place in the frame
  // A branch's step counts the broadcast symbols since its previous streamed
  // symbol, lost and held-back ones included. Its stored values are the
  // reference only for a step of one. The frame index moves by the step of
  // a branch that also took part in the previous counted frame, and is
  // unknown when no branch did.
  assign follows_a    = (step_a == 6'd1) && !unknown_a;
  assign follows_b    = (step_b == 6'd1) && !unknown_b;
  assign counted_slot = decide && !turn_taken;
  assign guide_a      = seen_a && last_a && !unknown_a;
  assign guide_b      = seen_b && last_b && !unknown_b;
  assign place_known  = guide_a || guide_b;
  assign symbol_step  = guide_a ? step_a : guide_b ? step_b : 6'd0;

  tmcc_correlator u_correlator (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (correlator_clear),
    .start       (correlator_start),
    .counted     (work_counted),
    .current_re  (work_current[15:0]),
    .current_im  (work_current[31:16]),
    .previous_re (work_previous[15:0]),
    .previous_im (work_previous[31:16]),
    .busy        (correlator_busy),
    .sum         (correlation)
  );

  // Carrier values on gated clocks
  logic       hold_load_a;
  logic       hold_load_b;
  logic       keep;
  logic       hold_clk_a;
  logic       hold_clk_b;
  logic [3:0] previous_clk_a;
  logic [3:0] previous_clk_b;

  assign hold_load_a = fire && tmcc_carrier && !in_branch;
  assign hold_load_b = fire && tmcc_carrier && in_branch;
  assign keep        = !correlator_start && working && !correlator_busy;

  clock_gate u_hold_gate_a (
    .clk         (clk),
    .enable      (hold_load_a),
    .test_enable (scan_en),
    .gated_clk   (hold_clk_a)
  );

  clock_gate u_hold_gate_b (
    .clk         (clk),
    .enable      (hold_load_b),
    .test_enable (scan_en),
    .gated_clk   (hold_clk_b)
  );

  always_ff @(posedge hold_clk_a or negedge rst_n) begin
    if (!rst_n) begin
      hold_a      <= '0;
      hold_slot_a <= '0;
    end else begin
      hold_a      <= {in_y_im, in_y_re};
      hold_slot_a <= carrier_slot;
    end
  end

  always_ff @(posedge hold_clk_b or negedge rst_n) begin
    if (!rst_n) begin
      hold_b      <= '0;
      hold_slot_b <= '0;
    end else begin
      hold_b      <= {in_y_im, in_y_re};
      hold_slot_b <= carrier_slot;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_previous
    clock_gate u_previous_gate_a (
      .clk         (clk),
      .enable      (keep && !work_branch_q && (work_slot == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (previous_clk_a[i])
    );

    clock_gate u_previous_gate_b (
      .clk         (clk),
      .enable      (keep && work_branch_q && (work_slot == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (previous_clk_b[i])
    );

    always_ff @(posedge previous_clk_a[i] or negedge rst_n) begin
      if (!rst_n)
        previous_a[i] <= '0;
      else
        previous_a[i] <= work_current;
    end

    always_ff @(posedge previous_clk_b[i] or negedge rst_n) begin
      if (!rst_n)
        previous_b[i] <= '0;
      else
        previous_b[i] <= work_current;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_full_a      <= 1'b0;
      hold_full_b      <= 1'b0;
      previous_valid_a <= '0;
      previous_valid_b <= '0;
      seen_a           <= 1'b0;
      seen_b           <= 1'b0;
      working          <= 1'b0;
      work_branch_q    <= 1'b0;
      counted_any      <= 1'b0;
      decide_pending   <= 1'b0;
      alone_before_a   <= 1'b0;
      alone_before_b   <= 1'b0;
      shifted_before   <= 1'b0;
      last_a           <= 1'b0;
      last_b           <= 1'b0;
    end else begin
      // Newest value of a TMCC carrier
      if (fire && tmcc_carrier && !in_branch) begin
        hold_full_a <= 1'b1;
        seen_a      <= 1'b1;
      end
      if (fire && tmcc_carrier && in_branch) begin
        hold_full_b <= 1'b1;
        seen_b      <= 1'b1;
      end

      // Correlate against the previous symbol, then keep the value
      if (correlator_start) begin
        working       <= 1'b1;
        work_branch_q <= work_branch;
        if (work_counted)
          counted_any <= 1'b1;
      end else if (working && !correlator_busy) begin
        working <= 1'b0;
        if (work_branch_q) begin
          previous_valid_b[work_slot] <= 1'b1;
          hold_full_b                 <= 1'b0;
        end else begin
          previous_valid_a[work_slot] <= 1'b1;
          hold_full_a                 <= 1'b0;
        end
      end

      // Frame end; a branch that missed a symbol loses its reference
      if (symbol_done)
        decide_pending <= 1'b1;
      if (decide) begin
        decide_pending <= 1'b0;
        counted_any    <= 1'b0;
        seen_a         <= 1'b0;
        seen_b         <= 1'b0;
        alone_before_a <= alone_a;
        alone_before_b <= alone_b;
        shifted_before <= bit_valid;
        if (!seen_a && !(alone_b && alone_before_a))
          previous_valid_a <= '0;
        if (!seen_b && !(alone_a && alone_before_b))
          previous_valid_b <= '0;
      end
      // A counted frame whose place is unknown moves no index, so the
      // other branch stays a guide for its next frame.
      if (counted_slot) begin
        last_a <= seen_a || (last_a && !place_known);
        last_b <= seen_b || (last_b && !place_known);
      end
    end
  end

  // ==========================================================================
  // Bits and frame
  // ==========================================================================
  tmcc_frame_sync u_frame_sync (
    .clk          (clk),
    .rst_n        (rst_n),
    .symbol_valid (counted_slot),
    .place_known  (place_known),
    .symbol_step  (symbol_step),
    .bit_valid    (bit_valid),
    .bit_value    (correlation < 0),
    .tmcc_bits    (tmcc_bits),
    .frame_sync   (frame_sync),
    .frame_index  (frame_index),
    .tmcc_info    (tmcc_info),
    .tmcc_update  (tmcc_update)
  );

endmodule
