// ============================================================================
// tests_stream.svh  Case streams through both branches to the output
// ============================================================================

localparam real SYMBOL_NS = ADC_SYMBOL * ADC_PERIOD_NS;

real         b_stop_time      = 0.0;
bit          b_stopped        = 1'b0;
bit          stop_b           = 1'b0;
int          stop_after       = 1;
int          paired_frames    = 0;
int          symbols_offset   = -1;
logic [15:0] expected_freq [2];
bit          freq_expected [2] = '{1'b0, 1'b0};
int          freq_tolerance   = 16;
int          noise_limit      = 0;
logic [2:0]  bist_bits        = 3'b000;
int          expected_offset [2] = '{0, 0};
bit          sync_checked     = 1'b0;
logic [31:0] tmcc_bits_before = '0;
logic [8:0]  tmcc_status_before = '0;
int          tmcc_step_symbols [$];
int          tmcc_step_shifts  [$];
int          index_frame      = -1;
int          index_symbol     = -1;
int          index_branches   = 0;
logic [8:0]  index_status     = '0;

function automatic int frame_position(int symbol);
  return (case_frame_position + symbol) % 204;
endfunction

// out_clk is the core clock divided by four
task automatic check_out_clock();
  real first;
  @(posedge out_clk);
  first = $realtime;
  @(posedge out_clk);
  if ($realtime - first < 4.0 * period_ns - 0.01 || $realtime - first > 4.0 * period_ns + 0.01)
    report_error($sformatf("out_clk period %0.3f ns, expected %0.3f ns", $realtime - first, 4.0 * period_ns));
endtask

// ============================================================================
// Register checks after each frame
// ============================================================================
task automatic check_tmcc(input logic [31:0] bits, input logic [15:0] tmcc_status, input logic [15:0] status);
  bit sync_due;
  int symbol;
  for (int i = 0; i < 32; i++) begin
    symbol = last_symbol - i;
    if (symbol <= first_symbol_since_reset)
      break;
    if (frame_position(symbol) != 0 && bits[i] !== tmcc_memory[symbol][0])
      report_error($sformatf("TMCC bit of symbol %0d (frame position %0d) decoded as %b, sent %b",
                             symbol, frame_position(symbol), bits[i], tmcc_memory[symbol][0]));
  end

  // Index out of sync
  // It steps by one between the frames of two consecutive symbols that
  // share a branch.
  if (index_frame == frames_done - 1 && frames_since_reset >= 2 && last_symbol == index_symbol + 1
      && (last_branches & index_branches) != 0 && !tmcc_status[8] && !index_status[8]
      && int'(tmcc_status[7:0]) != (int'(index_status[7:0]) + 1) % 204)
    report_error($sformatf("TMCC_STATUS 0x%04h after 0x%04h out of sync, from symbol %0d to %0d",
                           tmcc_status, 16'(index_status), index_symbol, last_symbol));
  index_frame    = frames_done;
  index_symbol   = last_symbol;
  index_branches = last_branches;
  index_status   = tmcc_status[8:0];

  // The sync word is B1..B16, and the first symbol after a reset has no
  // reference for its differential bit.
  sync_due = 1'b0;
  for (symbol = first_symbol_since_reset + 16; symbol <= last_symbol; symbol++)
    if (frame_position(symbol) == 16)
      sync_due = 1'b1;
  if (sync_due) begin
    sync_checked = 1'b1;
    if (tmcc_status[8] !== 1'b1)
      report_error("TMCC frame sync missing after a whole sync word");
    else if (tmcc_status[7:0] !== tmcc_memory[last_symbol][15:8])
      report_error($sformatf("TMCC frame index %0d, expected %0d", tmcc_status[7:0], tmcc_memory[last_symbol][15:8]));
  end
  if (status[STATUS_FRAME_SYNC] !== tmcc_status[8])
    report_error("STATUS frame sync differs from TMCC_STATUS");
endtask

// With each branch's symbols sent alone, TMCC_BITS either hold or take in
// the bit sent in the frame's symbol. B0 is the frame's reference and is
// not judged.
//
// Once the branches take turns, a frame is checked when the frame two places
// back carried the symbol before its own, so that its branch has a reference.
// Of two checked frames in a row, which lie in one symbol period, exactly one
// shifts.
//
// TMCC_STATUS tells a shift that leaves TMCC_BITS as they were, because its
// index moves by one place with every decoded bit, counting from the reset
// until sync and jumping to 16 when sync is found. The first frame after the
// reset has no reference, so it decodes no bit.
function automatic bit tmcc_step_checked(int index);
  return index >= 2 && tmcc_step_symbols[index - 2] == tmcc_step_symbols[index] - 1;
endfunction

task automatic check_tmcc_steps(input logic [31:0] bits, input logic [15:0] tmcc_status, input logic [15:0] status);
  logic  sent;
  int    index;
  int    decoded;
  string change;
  sent = tmcc_memory[last_symbol][0];
  if (bits !== tmcc_bits_before) begin
    if (bits[31:1] !== tmcc_bits_before[30:0])
      report_error($sformatf("TMCC_BITS 0x%08h after 0x%08h in symbol %0d, not a shift by one place",
                             bits, tmcc_bits_before, last_symbol));
    else if (frame_position(last_symbol) != 0 && bits[0] !== sent)
      report_error($sformatf("TMCC bit of symbol %0d (frame position %0d) decoded as %b, sent %b",
                             last_symbol, frame_position(last_symbol), bits[0], sent));
  end

  // Decoded bits from the frame index
  if (tmcc_status[8] && !tmcc_status_before[8])
    decoded = (tmcc_status[7:0] == 8'd16) ? 1 : -1;
  else
    decoded = (int'(tmcc_status[7:0]) - int'(tmcc_status_before[7:0]) + 204) % 204;
  if (decoded != 0 && decoded != 1)
    report_error($sformatf("TMCC_STATUS 0x%04h after 0x%04h in symbol %0d, not one step of the frame index",
                           tmcc_status, 16'(tmcc_status_before), last_symbol));
  else if ((decoded == 0 && bits !== tmcc_bits_before)
           || (decoded == 1 && bits === tmcc_bits_before && bits !== {32{sent}}))
    report_error($sformatf("TMCC_STATUS 0x%04h after 0x%04h but TMCC_BITS 0x%08h after 0x%08h in symbol %0d",
                           tmcc_status, 16'(tmcc_status_before), bits, tmcc_bits_before, last_symbol));
  else if (decoded == 1 && frames_since_reset == 1)
    report_error($sformatf("TMCC bit decoded in symbol %0d, the first frame since the reset, which has no reference",
                           last_symbol));

  // One bit per symbol period
  tmcc_step_symbols.push_back(last_symbol);
  tmcc_step_shifts.push_back(decoded == 1 ? 1 : 0);
  index = tmcc_step_symbols.size() - 1;
  if (tmcc_step_checked(index) && tmcc_step_checked(index - 1)
      && tmcc_step_shifts[index] == tmcc_step_shifts[index - 1]) begin
    change = tmcc_step_shifts[index] == 1 ? "shifted" : "held";
    report_error($sformatf("TMCC_BITS %s in both frames of one symbol period, symbols %0d and %0d",
                           change, tmcc_step_symbols[index - 1], last_symbol));
  end
  tmcc_bits_before   = bits;
  tmcc_status_before = tmcc_status[8:0];
  if (status[STATUS_FRAME_SYNC] !== tmcc_status[8])
    report_error("STATUS frame sync differs from TMCC_STATUS");
endtask

task automatic follow_frame(input string test);
  logic [15:0] status;
  logic [15:0] symbols;
  logic [15:0] bits_low;
  logic [15:0] bits_high;
  logic [15:0] tmcc_status;
  logic [15:0] offset;
  logic [15:0] interrupts;
  logic [15:0] noise_a;
  logic [15:0] noise_b;
  logic [15:0] frequency;
  logic [15:0] frequencies [2];
  bit          paired;
  int          counter;

  paired  = last_flags[5];
  counter = last_counter;
  wait_until(last_frame_end + cycles_to_ns(1000.0));

  // Status
  read_status(status);
  if (status[STATUS_OVERRUN_B:STATUS_OVERRUN_A] != 2'b00)
    report_error($sformatf("overrun flagged, STATUS 0x%04h", status));
  if (status[STATUS_BIST_PASS:STATUS_BIST_BUSY] != bist_bits)
    report_error($sformatf("BIST bits of STATUS 0x%04h, expected %03b", status, bist_bits));
  if (adc_enable[0] && case_branches[0] && !status[STATUS_ALIVE_A])
    report_error($sformatf("clock alive A low with adc_a_clk running, STATUS 0x%04h", status));
  if (adc_enable[1] && case_branches[1] && !status[STATUS_ALIVE_B])
    report_error($sformatf("clock alive B low with adc_b_clk running, STATUS 0x%04h", status));
  if (paired && status[STATUS_LOCK_B:STATUS_TIMING_LOCK_A] != 4'hF)
    report_error($sformatf("paired symbols but STATUS 0x%04h shows a branch unlocked", status));
  if (policy_no_lock_b && status[STATUS_LOCK_B])
    report_error($sformatf("branch B locked, STATUS 0x%04h", status));
  if (b_stopped && $realtime > b_stop_time + cycles_to_ns(3000.0)) begin
    if (status[STATUS_ALIVE_B] || status[STATUS_LOCK_B])
      report_error($sformatf("adc_b_clk stopped but clock alive or lock B set, STATUS 0x%04h", status));
    if (!status[STATUS_LOCK_A])
      report_error($sformatf("branch A unlocked after adc_b_clk stopped, STATUS 0x%04h", status));
  end

  // Symbol counter. The frame counter and SYMBOLS keep a fixed difference of
  // zero or one, and one symbol is counted after the first frame.
  spi_read(REG_SYMBOLS, symbols);
  if (frames_since_reset == 1 && !after_resync && first_counter == counter && symbols !== 16'd1)
    report_error($sformatf("SYMBOLS is %0d after the first frame", symbols));
  if (symbols_offset < 0)
    symbols_offset = int'(symbols[7:0] - 8'(counter));
  if (symbols_offset > 1 || symbols[7:0] !== 8'(counter + symbols_offset))
    report_error($sformatf("SYMBOLS 0x%04h does not follow frame counter %0d", symbols, counter));

  // TMCC
  spi_read(REG_TMCC_BITS_LO, bits_low);
  spi_read(REG_TMCC_BITS_HI, bits_high);
  spi_read(REG_TMCC_STATUS, tmcc_status);
  if (policy_twice)
    check_tmcc_steps({bits_high, bits_low}, tmcc_status, status);
  else
    check_tmcc({bits_high, bits_low}, tmcc_status, status);

  // Integer offset of a locked branch: the case's offset in carriers, or no
  // offset left once the NCO has taken it up
  spi_read(REG_OFFSET, offset);
  for (int branch = 0; branch < 2; branch++)
    if (status[STATUS_LOCK_A + branch] && offset[4 * branch +: 3] != 3'd0
        && offset[4 * branch +: 3] != 3'(expected_offset[branch]))
      report_error($sformatf("OFFSET 0x%04h: branch %s locked at integer offset %0d, case offset %0d", offset,
                             branch == 0 ? "A" : "B", $signed(offset[4 * branch +: 3]), expected_offset[branch]));

  // Symbol interrupt, cleared by writing one
  if (irq !== 1'b1)
    report_error("irq low after a symbol with the symbol interrupt enabled");
  spi_read(REG_IRQ_STATUS, interrupts);
  if (!interrupts[IRQ_SYMBOL_OUT])
    report_error($sformatf("IRQ_STATUS 0x%04h lacks symbol out", interrupts));
  if (interrupts[IRQ_OVERRUN_B:IRQ_OVERRUN_A] != 2'b00)
    report_error($sformatf("IRQ_STATUS 0x%04h shows an overrun", interrupts));
  spi_write(REG_IRQ_STATUS, interrupts & IRQ_MASK);
  if (irq !== 1'b0)
    report_error("irq still high after its status bit was cleared");
  spi_read(REG_IRQ_STATUS, interrupts);
  if (interrupts[IRQ_SYMBOL_OUT])
    report_error($sformatf("IRQ_STATUS 0x%04h: symbol out not cleared by writing one", interrupts));

  // Noise and frequency
  spi_read(REG_NOISE_A, noise_a);
  spi_read(REG_NOISE_B, noise_b);
  if (test == "noisy_branch" && paired && noise_b <= noise_a)
    report_error($sformatf("noisy branch B reports noise %0d, not above branch A's %0d", noise_b, noise_a));
  if (noise_limit > 0 && status[STATUS_LOCK_A] && noise_a > noise_limit)
    report_error($sformatf("NOISE_A %0d above %0d with a noise-free input", noise_a, noise_limit));
  if (noise_limit > 0 && status[STATUS_LOCK_B] && noise_b > noise_limit)
    report_error($sformatf("NOISE_B %0d above %0d with a noise-free input", noise_b, noise_limit));
  for (int branch = 0; branch < 2; branch++) begin
    spi_read(branch == 0 ? REG_FREQ_A : REG_FREQ_B, frequency);
    frequencies[branch] = frequency;
    if (freq_expected[branch] && status[STATUS_LOCK_A + branch]
        && ($signed(frequency - expected_freq[branch]) > freq_tolerance || $signed(frequency - expected_freq[branch]) < -freq_tolerance))
      report_error($sformatf("FREQ_%s 0x%04h, expected 0x%04h", branch == 0 ? "A" : "B", frequency, expected_freq[branch]));
  end
  $display("[%t]   STATUS 0x%04h SYMBOLS %0d TMCC 0x%04h%04h/0x%04h OFFSET 0x%04h NOISE %0d %0d FREQ %0d %0d",
           $realtime, status, symbols, bits_high, bits_low, tmcc_status, offset, noise_a, noise_b,
           $signed(frequencies[0]), $signed(frequencies[1]));
endtask

// ============================================================================
// Stream runs
// ============================================================================
// A run ends at the last symbol of its case, or once it has checked the
// number of frames given by +frames (counted from the first paired frame
// where both branches are expected, and after the loss of branch B with
// +stop_b). Without +frames, the workload and the TMCC hold end once they
// have checked a whole TMCC sync word. An echo start counts its frames from
// the first, and fails if its case ends before them.
function automatic bit checks_sync_word(string test);
  return test == "workload" || test == "tmcc_hold";
endfunction

function automatic bit stream_done(string test, int frames_wanted, int frames_at_pairing);
  if (policy_every_sign)
    return frames_done >= frames_wanted;
  if (frames_done > 0 && last_symbol == case_symbols - 1)
    return 1'b1;
  if (checks_sync_word(test) && frames_wanted == 0 && sync_checked)
    return 1'b1;
  if (frames_wanted == 0)
    return 1'b0;
  if (policy_twice)
    return repeated_frames >= frames_wanted;
  if (stop_b)
    return frames_after_loss >= frames_wanted;
  if (policy_paired_after_first)
    return seen_paired && frames_done - frames_at_pairing >= frames_wanted;
  return frames_done >= frames_wanted;
endfunction

task automatic test_stream(input string test, input string folder, input int frames_given = 0);
  string text;
  real   end_time;
  int    handled;
  bit    two_branch;
  int    frames_wanted;
  int    frames_at_pairing;
  logic [15:0] control;

  load_case(folder);
  expected_modulation = case_modulation;
  if ($value$plusargs("ppm_a=%s", text))
    adc_ppm[0] = text.atoreal();
  if ($value$plusargs("ppm_b=%s", text))
    adc_ppm[1] = text.atoreal();
  if ($value$plusargs("freq_a=%h", expected_freq[0]))
    freq_expected[0] = 1'b1;
  if ($value$plusargs("freq_b=%h", expected_freq[1]))
    freq_expected[1] = 1'b1;
  void'($value$plusargs("freq_tolerance=%d", freq_tolerance));
  void'($value$plusargs("offset_a=%d", expected_offset[0]));
  void'($value$plusargs("offset_b=%d", expected_offset[1]));
  void'($value$plusargs("hard_percent=%d", hard_percent));
  if (frames_given > 0)
    frames_wanted = frames_given;
  else if (!$value$plusargs("frames=%d", frames_wanted))
    frames_wanted = checks_sync_word(test) ? 0 : 2;
  stop_b = $test$plusargs("stop_b");
  void'($value$plusargs("stop_after=%d", stop_after));

  // +test=alternate gives branch B the samples of branch A. With B ahead by
  // two and a half symbols, B sends two symbols alone before A locks, and
  // then no symbol finds a partner, so the branches send each symbol alone
  // in turn.
  if (test == "alternate" || test == "mirror") begin
    adc_b_memory = adc_a_memory;
    csi_b_memory = csi_a_memory;
    policy_twice = 1'b1;
  end
  policy_mirror = test == "mirror";

  two_branch = case_branches == 3 && test != "freq_beyond" && test != "alternate" && test != "mirror";
  policy_paired_after_first = two_branch;
  policy_no_lock_b          = test == "freq_beyond";
  policy_against_branch_a   = test == "noisy_branch";

  check_out_clock();
  if ($value$plusargs("start_delay_ns=%s", text))
    #(text.atoreal());
  control = (CONTROL_RESET & ~16'h0F0C) | 16'(case_modulation << 2) | 16'(case_csi_shift << 8);
  if (control != CONTROL_RESET)
    register_write(REG_CONTROL, control);
  register_write(REG_IRQ_ENABLE, 16'h0001 << IRQ_SYMBOL_OUT);

  // +test=mirror resets both front ends with their ADC clocks stopped low,
  // so that each branch takes the case from its first sample after its own
  // reset, as the other does. The wait outlasts the 68 cycles of the core
  // side's reset, so that no branch loses a sample to it.
  if (policy_mirror) begin
    adc_stop_low(0);
    adc_stop_low(1);
    soft_reset(RESET_FRONT_A | RESET_FRONT_B);
    #(10000.0);
  end

  // +lead_b_ns starts branch A that much after branch B, so that B's
  // symbols are ready first and wait for their partner
  if ($value$plusargs("lead_b_ns=%s", text)) begin
    adc_start(1, case_branches[1] ? SOURCE_CASE : SOURCE_ZERO);
    #(text.atoreal());
    adc_start(0, case_branches[0] ? SOURCE_CASE : SOURCE_ZERO);
  end
  else
    for (int branch = 0; branch < 2; branch++)
      adc_start(branch, case_branches[branch] ? SOURCE_CASE : SOURCE_ZERO);

  end_time    = $realtime + case_samples * ADC_PERIOD_NS * 1.001 + 1.6 * SYMBOL_NS;
  deadline_ns = end_time + 200000.0;
  handled     = 0;
  frames_at_pairing = 0;
  while (!stream_done(test, frames_wanted, frames_at_pairing) && $realtime < end_time) begin
    #(1000.0);
    if (frames_done > handled) begin
      handled = frames_done;
      if (!seen_paired)
        frames_at_pairing = frames_done;
      follow_frame(test);
      if (last_flags[5])
        paired_frames++;

      // adc_b_clk stops at a random point of the symbol after the paired
      // frames given by +stop_after
      if (stop_b && !b_stopped && paired_frames >= stop_after) begin
        #($urandom_range(1000, 400000));
        adc_stop(1);
        b_stopped          = 1'b1;
        b_stop_time        = $realtime;
        policy_paired_after_first = 1'b0;
        policy_lost_branch = 1;
        policy_lost_after  = b_stop_time + 1.25 * SYMBOL_NS;
        $display("[%t] adc_b_clk stopped", $realtime);
      end
    end
  end

  // Stream delivered
  if (!stream_done(test, frames_wanted, frames_at_pairing))
    report_error($sformatf("%0d frames out of case %s, the last of symbol %0d of %0d", frames_done, folder, last_symbol, case_symbols));
  if (two_branch && !seen_paired)
    report_error("no symbol combined from both branches");
  if (policy_twice && seen_paired)
    report_error("a symbol was combined from both branches, more than a quarter symbol apart");
  if (policy_mirror && mirrored_frames < frames_wanted)
    report_error($sformatf("%0d symbols sent by both branches, %0d wanted", mirrored_frames, frames_wanted));
  if (stop_b && frames_after_loss == 0)
    report_error("no frame checked after adc_b_clk stopped");
  if (checks_sync_word(test) && frames_wanted == 0 && !sync_checked)
    report_error($sformatf("the %s run ended before a whole TMCC sync word was decoded", test));
  if (finished)
    return;

  $display("[%t] %0d frames, symbols %0d to %0d, worst %0.0f cycles from capture to last byte",
           $realtime, frames_done, frame_symbol.size() > 0 ? frame_symbol[0] : -1, last_symbol, worst_cycles);
  if (test == "workload") begin
    $display("FIGURE symbol_cycles %0d", longint'(worst_cycles + 0.5));
    $display("FIGURE steady_start_ns %0.1f", first_frame_start);
    $display("FIGURE steady_end_ns %0.1f", last_frame_end);
  end
endtask

// ============================================================================
// Mirrored branches
// ============================================================================
// After the drifting case come a pad reset in mid-traffic and the noise-free
// case, whose null bins hold only rounding. Its tones above the band reach
// the null bins only through a wrong twiddle in the transform's first stage.
localparam int QUIET_NOISE_LIMIT = 48;

function automatic void clear_stream_results();
  frames_done        = 0;
  frames_after_loss  = 0;
  seen_paired        = 1'b0;
  last_flags         = 0;
  worst_cycles       = 0.0;
  repeated_frames    = 0;
  highest_symbol     = -1;
  symbol_before_last = -1;
  mirrored_frames    = 0;
  paired_frames      = 0;
  symbols_offset     = -1;
  tmcc_bits_before   = '0;
  tmcc_status_before = '0;
  tmcc_step_symbols.delete();
  tmcc_step_shifts.delete();
  index_frame        = -1;
  frame_symbol.delete();
  foreach (frame_kept[symbol])
    frame_kept[symbol] = 1'b0;
endfunction

task automatic restart_stream();
  pad_reset();
  bist_bits = 3'b000;
  clear_stream_results();
endtask

task automatic test_mirror();
  test_stream("mirror", "window_move");
  if (finished)
    return;

  restart_stream();
  noise_limit = QUIET_NOISE_LIMIT;
  test_stream("mirror", "quiet");
endtask

// ============================================================================
// Second case of a run
// ============================================================================
// A case played after a pad reset, with its own share of right decisions
task automatic test_next_case(input string folder, input int percent);
  restart_stream();
  hard_percent = percent;
  test_stream(folder, folder);
endtask

// ============================================================================
// Static echo starts
// ============================================================================
// Each start is a pad reset and a noise-free 64QAM case with a static echo
// inside the guard, at path phases of its own. Every frame from the first is
// judged, frames sent alone included, until the frequency loop and the window
// have settled on the echo, and no sign byte may be wrong.
localparam int ECHO_FRAMES = 8;

task automatic test_echo_starts(input string folders [$]);
  foreach (folders[index]) begin
    if (finished)
      return;
    restart_stream();
    hard_percent      = 100;
    policy_every_sign = 1'b1;
    test_stream("static_echo", folders[index], ECHO_FRAMES);
  end
  policy_every_sign = 1'b0;
endtask
