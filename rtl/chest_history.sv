// ============================================================================
// chest_history.sv  Read, merge and write-back of the carrier history
// ============================================================================
module chest_history (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               in_valid,
  output logic               in_ready,
  input  logic [9:0]         in_bin,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  input  logic               in_last,
  input  logic               accept_enable,

  input  logic               symbol_start,
  input  logic               symbol_end,
  input  logic               store_pilots,
  input  logic [1:0]         symbol_phase,
  input  logic [1:0]         phase_lost,
  input  logic               phase_clear,
  output logic               writeback_done,
  output logic [1:0]         detected_phase,
  output logic [4:0]         peak_exponent,

  output logic               hist0_request,
  output logic               hist0_write,
  output logic [8:0]         hist0_address,
  output logic [63:0]        hist0_write_data,
  input  logic [63:0]        hist0_read_data,
  output logic               hist1_request,
  output logic               hist1_write,
  output logic [8:0]         hist1_address,
  output logic [63:0]        hist1_write_data,
  input  logic [31:0]        hist1_read_middle,
  output logic               hist1_writeback,

  output logic               job_load,
  output logic               job_offset,
  output logic [2:0]         job_index,
  output logic [8:0]         job_carrier,
  output logic signed [15:0] job_new_re,
  output logic signed [15:0] job_new_im,
  output logic signed [15:0] job_old_re,
  output logic signed [15:0] job_old_im,
  input  logic               job_busy,
  input  logic               hist1_hold
);

  // ==========================================================================
  // Input register
  // ==========================================================================
  // One entry behind a ready that depends on flops only, so the transform's
  // ready path does not run through the carrier decode. Bins are taken at
  // most every other cycle, which is also the rate of the loop.
  logic [41:0] input_entry;
  logic        input_full;
  logic        last_taken;
  logic        input_push;
  logic        decode_free;

  assign in_ready   = accept_enable && !last_taken && !input_full;
  assign input_push = in_valid && in_ready;

  logic input_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_full <= 1'b0;
    end else if (input_push) begin
      input_full <= 1'b1;
    end else if (decode_free) begin
      input_full <= 1'b0;
    end
  end

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (input_push),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n)
      input_entry <= '0;
    else
      input_entry <= {in_bin, in_re, in_im};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_taken <= 1'b0;
    end else if (symbol_end) begin
      last_taken <= 1'b0;
    end else if (input_push && in_last) begin
      last_taken <= 1'b1;
    end
  end

  // ==========================================================================
  // Carrier decode
  // ==========================================================================
  logic [8:0]         map_carrier;
  logic               map_active;
  logic               map_null;
  logic               map_grid;
  logic               map_scattered;
  logic [1:0]         map_class;
  logic               map_negative;
  logic               map_search;
  logic [2:0]         map_index;

  chest_carrier_map u_map (
    .bin            (input_entry[41:32]),
    .carrier        (map_carrier),
    .active         (map_active),
    .null_bin       (map_null),
    .grid           (map_grid),
    .scattered      (map_scattered),
    .pilot_class    (map_class),
    .pilot_negative (map_negative),
    .search         (map_search),
    .search_index   (map_index)
  );

  logic               decode_valid;
  logic [8:0]         decode_carrier;
  logic signed [15:0] decode_re;
  logic signed [15:0] decode_im;
  logic               decode_active;
  logic               decode_null;
  logic               decode_scattered;
  logic [1:0]         decode_class;
  logic               decode_pilot;
  logic               decode_negative;
  logic               decode_search;
  logic [2:0]         decode_index;
  logic               decode_take;

  logic               decode_clk;

  assign decode_free = !decode_valid || decode_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      decode_valid <= 1'b0;
    else if (decode_free)
      decode_valid <= input_full;
  end

  clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (decode_free),
    .test_enable (scan_en),
    .gated_clk   (decode_clk)
  );

  always_ff @(posedge decode_clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_carrier   <= '0;
      decode_re        <= '0;
      decode_im        <= '0;
      decode_active    <= 1'b0;
      decode_null      <= 1'b0;
      decode_scattered <= 1'b0;
      decode_class     <= '0;
      decode_pilot     <= 1'b0;
      decode_negative  <= 1'b0;
      decode_search    <= 1'b0;
      decode_index     <= '0;
    end else begin
      decode_carrier   <= map_carrier;
      decode_re        <= input_entry[31:16];
      decode_im        <= input_entry[15:0];
      decode_active    <= map_active;
      decode_null      <= map_null;
      decode_scattered <= map_scattered;
      decode_class     <= map_class;
      decode_pilot     <= store_pilots && map_grid && (!map_scattered || (map_class == symbol_phase));
      decode_negative  <= map_negative;
      decode_search    <= map_search;
      decode_index     <= map_index;
    end
  end

  // ==========================================================================
  // Loop pipeline
  // ==========================================================================
  // Read in cycle t, data in t+3, write request in t+4 from the merged words.
  // The read words are registered once more before the write, because the
  // newest pilot travels from one history macro to the other. A read is
  // never issued in a cycle that carries a write, so the loop has no
  // contention of its own.
  logic               stage_valid    [1:4];
  logic [8:0]         stage_carrier  [1:4];
  logic signed [15:0] stage_re       [1:4];
  logic signed [15:0] stage_im       [1:4];
  logic               stage_pilot    [1:4];
  logic               stage_negative [1:4];
  logic               stage_job      [1:4];
  logic [2:0]         stage_index    [1:4];
  logic [2:0]         stage_stamp    [1:4];
  logic signed [15:0] pilot_re;
  logic signed [15:0] pilot_im;
  logic [31:0]        newest_held;
  logic [31:0]        middle_held;
  logic [2:0]         loop_cycle;
  logic               read_back;
  logic               write_now;
  logic               job_free;
  logic               read_issue;
  logic               null_job;

  assign read_back  = stage_valid[3];
  assign write_now  = stage_valid[4];
  assign job_free   = !job_busy && !stage_job[1] && !stage_job[2] && !stage_job[3];
  assign null_job   = decode_valid && decode_null && job_free;
  assign read_issue = decode_valid && decode_active && !write_now && (!decode_search || job_free)
                   && !(decode_pilot && hist1_hold);

  always_comb begin
    if (!decode_valid) begin
      decode_take = 1'b0;
    end else if (decode_active) begin
      decode_take = read_issue;
    end else if (decode_null) begin
      decode_take = job_free;
    end else begin
      decode_take = 1'b1;
    end
  end

  function automatic logic signed [15:0] pilot_sample(input logic signed [15:0] value,
                                                      input logic               negative);
    logic signed [17:0] triple;
    triple = 18'(value) + (18'(value) <<< 1);
    return 16'(negative ? -((triple + 18'sd2) >>> 2) : ((triple + 18'sd2) >>> 2));
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_cycle  <= '0;
      pilot_re    <= '0;
      pilot_im    <= '0;
      newest_held <= '0;
      middle_held <= '0;
      for (int s = 1; s <= 4; s++) begin
        stage_valid[s]    <= 1'b0;
        stage_carrier[s]  <= '0;
        stage_re[s]       <= '0;
        stage_im[s]       <= '0;
        stage_pilot[s]    <= 1'b0;
        stage_negative[s] <= 1'b0;
        stage_job[s]      <= 1'b0;
        stage_index[s]    <= '0;
        stage_stamp[s]    <= '0;
      end
    end else begin
      loop_cycle        <= loop_cycle + 3'd1;
      stage_valid[1]    <= read_issue;
      stage_carrier[1]  <= decode_carrier;
      stage_re[1]       <= decode_re;
      stage_im[1]       <= decode_im;
      stage_pilot[1]    <= decode_pilot;
      stage_negative[1] <= decode_negative;
      stage_job[1]      <= read_issue && decode_search;
      stage_index[1]    <= decode_index;
      stage_stamp[1]    <= loop_cycle;
      for (int s = 2; s <= 4; s++) begin
        stage_valid[s]    <= stage_valid[s-1];
        stage_carrier[s]  <= stage_carrier[s-1];
        stage_re[s]       <= stage_re[s-1];
        stage_im[s]       <= stage_im[s-1];
        stage_pilot[s]    <= stage_pilot[s-1];
        stage_negative[s] <= stage_negative[s-1];
        stage_job[s]      <= stage_job[s-1];
        stage_index[s]    <= stage_index[s-1];
        stage_stamp[s]    <= stage_stamp[s-1];
      end
      pilot_re    <= pilot_sample(stage_re[3], stage_negative[3]);
      pilot_im    <= pilot_sample(stage_im[3], stage_negative[3]);
      newest_held <= hist0_read_data[31:0];
      middle_held <= hist1_read_middle;
    end
  end

  // Write-back bound
  always @(posedge clk) begin
    if (write_now) begin
      assert (3'(loop_cycle - stage_stamp[4]) <= 3'd6);
    end
  end

  // ==========================================================================
  // History ports
  // ==========================================================================
  // hist0 = {current Y, newest pilot}, hist1 = {middle pilot, oldest pilot}
  assign hist0_request    = read_issue || write_now;
  assign hist0_write      = write_now;
  assign hist0_address    = write_now ? stage_carrier[4] : decode_carrier;
  assign hist0_write_data = {stage_re[4], stage_im[4], stage_pilot[4] ? {pilot_re, pilot_im} : newest_held};

  assign hist1_writeback  = write_now && stage_pilot[4];
  assign hist1_request    = (read_issue && decode_pilot) || hist1_writeback;
  assign hist1_write      = write_now;
  assign hist1_address    = hist0_address;
  assign hist1_write_data = {newest_held, middle_held};

  // ==========================================================================
  // Metric jobs
  // ==========================================================================
  assign job_load    = (read_back && stage_job[3]) || null_job;
  assign job_offset  = read_back && stage_job[3];
  assign job_index   = stage_index[3];
  assign job_carrier = stage_carrier[3];
  assign job_new_re  = job_offset ? stage_re[3] : decode_re;
  assign job_new_im  = job_offset ? stage_im[3] : decode_im;
  assign job_old_re  = hist0_read_data[63:48];
  assign job_old_im  = hist0_read_data[47:32];

  assign writeback_done = last_taken && !input_full && !decode_valid
                       && !stage_valid[1] && !stage_valid[2] && !stage_valid[3] && !stage_valid[4] && !job_busy;

  // ==========================================================================
  // Symbol statistics
  // ==========================================================================
  logic [15:0] magnitude_re;
  logic [15:0] magnitude_im;
  logic [15:0] peak_bits;
  logic [15:0] class_sum   [4];
  logic [16:0] phase_score [4];
  logic [4:0]  peak_length;

  assign magnitude_re = decode_re[15] ? 16'(-decode_re) : 16'(decode_re);
  assign magnitude_im = decode_im[15] ? 16'(-decode_im) : 16'(decode_im);

  always_comb begin
    peak_length = 5'd0;
    for (int i = 0; i < 16; i++) begin
      if (peak_bits[i]) begin
        peak_length = 5'(i + 1);
      end
    end
  end

  logic [15:0] class_term;
  logic [3:0]  class_clk;
  logic        phase_clk;

  assign class_term = 16'((17'(magnitude_re) + 17'(magnitude_im)) >> 6);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_bits     <= '0;
      peak_exponent <= '0;
    end else if (symbol_start) begin
      peak_bits <= '0;
    end else begin
      if (read_issue) begin
        peak_bits <= peak_bits | magnitude_re | magnitude_im;
      end
      if (symbol_end) begin
        peak_exponent <= peak_length;
      end
    end
  end

  // Pilot phase evidence
  // Each score holds the evidence that the latest symbol has one pilot phase,
  // and the scores turn one place a broadcast symbol, lost ones included.
  // Entry e holds the score of phase e + phase_offset, and the offset
  // advances by the symbols lost, so that the entries turn one fixed place a
  // symbol and each class sum is gathered straight into the entry that it
  // joins.
  logic [1:0] phase_offset;
  logic [1:0] sum_offset;

  assign sum_offset = phase_offset + phase_lost;

  // One gated clock per class sum
  for (genvar p = 0; p < 4; p++) begin : g_class
    clock_gate u_class_gate (
      .clk         (clk),
      .enable      (symbol_start || (read_issue && decode_scattered && (decode_class == 2'(p) + sum_offset))),
      .test_enable (scan_en),
      .gated_clk   (class_clk[p])
    );

    always_ff @(posedge class_clk[p] or negedge rst_n) begin
      if (!rst_n)
        class_sum[p] <= '0;
      else
        class_sum[p] <= symbol_start ? 16'd0 : class_sum[p] + class_term;
    end
  end

  clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (phase_clear || symbol_end),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_offset <= '0;
      for (int p = 0; p < 4; p++) begin
        phase_score[p] <= '0;
      end
    end else if (phase_clear) begin
      for (int p = 0; p < 4; p++) begin
        phase_score[p] <= '0;
      end
    end else begin
      phase_offset <= sum_offset;
      for (int p = 0; p < 4; p++) begin
        phase_score[p] <= (phase_score[(p + 3) % 4] >> 1) + 17'(class_sum[p]);
      end
    end
  end

  // Detected phase
  // The largest score wins, the lowest phase among equal ones. The phase of
  // each entry joins its score as the lowest bits of the compare.
  logic [18:0] score_key [4];
  logic [18:0] best_low;
  logic [18:0] best_high;
  logic        pick_low;
  logic        pick_high;
  logic [1:0]  best_entry;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      score_key[p] = {phase_score[p], 2'd3 - (2'(p) + phase_offset)};
    end
  end

  assign pick_low   = score_key[1] > score_key[0];
  assign pick_high  = score_key[3] > score_key[2];
  assign best_low   = pick_low  ? score_key[1] : score_key[0];
  assign best_high  = pick_high ? score_key[3] : score_key[2];
  assign best_entry = (best_high > best_low) ? {1'b1, pick_high} : {1'b0, pick_low};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      detected_phase <= 2'd0;
    else
      detected_phase <= best_entry + phase_offset;
  end

endmodule
