// ============================================================================
// output_monitor.svh  Output bus framing and symbol checks
// ============================================================================

localparam int FRAME_BYTES_MAX = 4 + DATA_CARRIERS * 7;
localparam int TMCC_CARRIERS [4] = '{70, 133, 233, 410};
localparam int AC_CARRIERS   [8] = '{10, 28, 161, 191, 277, 316, 335, 425};

// ============================================================================
// Monitor state
// ============================================================================
bit         monitor_enable  = 1'b0;
bit         monitor_hunting = 1'b0;
logic [7:0] frame_bytes [0:FRAME_BYTES_MAX-1];
logic [7:0] hunt_window [4];
int         frame_fill      = 0;
int         frame_length    = 0;
real        frame_start_time = 0.0;
real        frame_end_time   = 0.0;
real        quiet_from      = 1.0e30;
real        quiet_until     = 0.0;
int         expected_modulation = 0;

// Results, restarted by a pad or back-end reset
int   frames_done       = 0;
int   frames_since_reset = 0;
int   last_symbol       = -1;
int   last_counter      = -1;
bit   after_resync      = 1'b0;
bit   seen_paired       = 1'b0;
int   last_flags        = 0;
int   last_branches     = 0;
int   frame_symbol [$];
int   first_symbol_since_reset = -1;
int   first_counter     = -1;
real  worst_cycles      = 0.0;
real  first_frame_start = 0.0;
real  last_frame_end    = 0.0;
int   frames_after_loss = 0;

// Hard decisions right on this share of the carriers with an SNR of 32 or
// more (CSI of 8 at CSI shift 2)
int   hard_percent = 99;

function automatic int hard_floor();
  return (case_csi_shift >= 5) ? 1 : 32 >> case_csi_shift;
endfunction

// Expectations set by a test
bit   policy_paired_after_first = 1'b0;
bit   policy_no_lock_b          = 1'b0;
bit   policy_against_branch_a   = 1'b0;
int   policy_lost_branch        = -1;
real  policy_lost_after         = 1.0e30;
bit   policy_twice              = 1'b0;
bit   policy_every_sign         = 1'b0;

// Frames sent under settings that the case does not model are judged by
// their headers alone
bit   policy_headers_only       = 1'b0;

// Frames of a symbol that the other branch has already sent
int   repeated_frames   = 0;
int   highest_symbol    = -1;
int   symbol_before_last = -1;

// First frame of each symbol, which the other branch must repeat exactly
bit         policy_mirror   = 1'b0;
bit         frame_kept [MAX_SYMBOLS];
logic [7:0] kept_frame [MAX_SYMBOLS][FRAME_BYTES_MAX];
int         mirrored_frames = 0;

function automatic void monitor_restart(input bit hunting);
  monitor_hunting    = hunting;
  frame_fill         = 0;
  frame_length       = 0;
  frames_since_reset = 0;
  last_symbol        = -1;
  last_counter       = -1;
  first_counter      = -1;
  first_symbol_since_reset = -1;
  after_resync       = 1'b0;
  hunt_window        = '{8'h00, 8'h00, 8'h00, 8'h00};
endfunction

// After an output reset the frame in flight is cut short. The monitor then
// looks for the next header and expects the symbols to go on after it.
function automatic void monitor_resync();
  monitor_hunting = 1'b1;
  frame_fill      = 0;
  frame_length    = 0;
  after_resync    = 1'b1;
  hunt_window     = '{8'h00, 8'h00, 8'h00, 8'h00};
endfunction

function automatic int bytes_per_carrier(int modulation);
  return 1 + 2 * (modulation + 1);
endfunction

function automatic bit header_fits(logic [7:0] flags, logic [7:0] per_carrier);
  return flags[4] == 1'b0 && flags[1:0] == 2'b00 && int'(flags[3:2]) == expected_modulation
         && int'(per_carrier) == bytes_per_carrier(expected_modulation) && (flags[7] || flags[6]);
endfunction

// ============================================================================
// Carrier plan
// ============================================================================
function automatic bit is_data_carrier(int carrier, int scattered_phase);
  if (carrier == 432)
    return 1'b0;
  if (carrier % 12 == 3 * scattered_phase)
    return 1'b0;
  foreach (TMCC_CARRIERS[index])
    if (carrier == TMCC_CARRIERS[index])
      return 1'b0;
  foreach (AC_CARRIERS[index])
    if (carrier == AC_CARRIERS[index])
      return 1'b0;
  return 1'b1;
endfunction

// Carrier index k of each data carrier i of symbol m of the case
function automatic void data_carriers(int symbol, ref int carrier_of [DATA_CARRIERS]);
  int count;
  int phase;
  count = 0;
  phase = (case_frame_position + symbol) % 4;
  for (int carrier = 0; carrier < CARRIERS; carrier++)
    if (is_data_carrier(carrier, phase)) begin
      if (count < DATA_CARRIERS)
        carrier_of[count] = carrier;
      count++;
    end
  if (count != DATA_CARRIERS)
    report_fatal($sformatf("carrier plan gives %0d data carriers", count));
endfunction

function automatic int soft_byte(int carrier_index, int byte_index, int per_carrier);
  return int'($signed(frame_bytes[4 + carrier_index * per_carrier + 1 + byte_index]));
endfunction

// Soft bytes come in bit order, so byte j holds bit j. The bits alternate
// between the axes (b0, b2, b4 on I), so the sign bytes of I and Q come
// first, then each magnitude level of I and then of Q.
function automatic int bit_of_byte(int byte_index, int bits);
  return byte_index;
endfunction

function automatic int csi_byte(int carrier_index, int per_carrier);
  return int'(frame_bytes[4 + carrier_index * per_carrier]);
endfunction

// Agreement of the frame's hard decisions with transmitted symbol m, in bits
function automatic int agreement(int symbol, int per_carrier, int bits);
  int agreed;
  logic [7:0] sent;
  agreed = 0;
  for (int i = 0; i < DATA_CARRIERS; i++) begin
    sent = tx_memory[symbol * DATA_CARRIERS + i];
    for (int j = 0; j < bits; j++)
      if ((soft_byte(i, j, per_carrier) < 0) == sent[bit_of_byte(j, bits)])
        agreed++;
  end
  return agreed;
endfunction

// Carriers whose CSI is within 3 dB of one branch's expected SNR. A symbol
// sent alone while both branches are locked had no partner, and the frame
// does not say which branch it carries.
function automatic int csi_agreement(int symbol, ref int carrier_of [DATA_CARRIERS], input int per_carrier, input int branch);
  int expected;
  int got;
  int agreed;
  agreed = 0;
  for (int i = 0; i < DATA_CARRIERS; i++) begin
    expected = int'(branch == 0 ? csi_a_memory[symbol * CARRIERS + carrier_of[i]] : csi_b_memory[symbol * CARRIERS + carrier_of[i]]);
    got      = csi_byte(i, per_carrier);
    agreed  += int'(got * 2 >= expected && got <= expected * 2);
  end
  return agreed;
endfunction

// Checksum of the records, printed so that runs can be compared
function automatic logic [31:0] record_checksum(int per_carrier);
  logic [31:0] sum;
  sum = 32'h811C9DC5;
  for (int index = 4; index < 4 + DATA_CARRIERS * per_carrier; index++)
    sum = (sum ^ 32'(frame_bytes[index])) * 32'h01000193;
  return sum;
endfunction

// ============================================================================
// Mirrored frames
// ============================================================================
// Both branches take the same samples from their own front-end reset, so the
// second frame of a symbol must repeat the first from byte 3 on. The counter
// and the lock flags of the header differ.
function automatic void compare_mirrored(int symbol, int per_carrier);
  int length;
  int differing;
  int first;
  length = 4 + DATA_CARRIERS * per_carrier;
  if (!frame_kept[symbol]) begin
    for (int index = 0; index < length; index++)
      kept_frame[symbol][index] = frame_bytes[index];
    frame_kept[symbol] = 1'b1;
    return;
  end

  differing = 0;
  first     = -1;
  for (int index = 3; index < length; index++)
    if (frame_bytes[index] !== kept_frame[symbol][index]) begin
      differing++;
      if (first < 0)
        first = index;
    end
  mirrored_frames++;
  if (differing != 0)
    report_error($sformatf("symbol %0d: %0d bytes differ between the branches, the first in record %0d byte %0d (0x%02h, first sent 0x%02h)",
                           symbol, differing, (first - 4) / per_carrier, (first - 4) % per_carrier,
                           frame_bytes[first], kept_frame[symbol][first]));
endfunction

// ============================================================================
// Frame check
// ============================================================================
function automatic void check_frame();
  logic [7:0] counter;
  logic [7:0] flags;
  bit         lock_a;
  bit         lock_b;
  bit         paired;
  int         per_carrier;
  int         bits;
  int         best_symbol;
  int         best_agreed;
  int         agreed;
  int         carrier_of [DATA_CARRIERS];
  int         expected;
  int         got;
  int         hard_considered;
  int         hard_ok;
  int         csi_considered;
  int         csi_ok;
  int         high_considered;
  int         high_ok;
  int         low_considered;
  int         low_ok;
  int         alone_considered;
  int         alone_ok;
  int         alone_csi_considered;
  int         alone_csi_ok;
  int         wrong_signs;
  logic [7:0] sent;
  bit         carrier_right;
  bit         alone_b;
  real        capture;
  real        cycles;

  counter     = frame_bytes[1];
  flags       = frame_bytes[2];
  lock_a      = flags[7];
  lock_b      = flags[6];
  paired      = flags[5];
  per_carrier = int'(frame_bytes[3]);
  bits        = per_carrier - 1;

  // Header
  if (!header_fits(flags, frame_bytes[3]))
    report_error($sformatf("frame header %02h %02h %02h %02h does not fit modulation %0d",
                           frame_bytes[0], counter, flags, frame_bytes[3], expected_modulation));
  if (paired && !(lock_a && lock_b))
    report_error($sformatf("frame flags 0x%02h: paired without both locks", flags));
  if (last_counter >= 0 && !after_resync && counter != 8'(last_counter + 1))
    report_error($sformatf("frame counter %0d follows %0d", counter, last_counter));
  if (first_counter < 0)
    first_counter = int'(counter);
  if (policy_headers_only) begin
    seen_paired |= paired;
    last_counter = int'(counter);
    last_flags   = int'(flags);
    frames_since_reset++;
    frames_done++;
    return;
  end

  // Transmitted symbol of this frame
  best_symbol = -1;
  best_agreed = -1;
  for (int symbol = 0; symbol < case_symbols; symbol++) begin
    agreed = agreement(symbol, per_carrier, bits);
    if (agreed > best_agreed) begin
      best_agreed = agreed;
      best_symbol = symbol;
    end
  end
  // A symbol in a deep fade may match nothing clearly, and is then taken as
  // the successor of the last one, to be judged on its strong carriers
  if (best_agreed * 4 < DATA_CARRIERS * bits * 3) begin
    if (last_symbol >= 0 && !after_resync && last_symbol + 1 < case_symbols)
      best_symbol = last_symbol + 1;
    else begin
      report_error($sformatf("frame %0d matches no transmitted symbol (best %0d of %0d bits, symbol %0d)",
                             frames_done, best_agreed, DATA_CARRIERS * bits, best_symbol));
      return;
    end
  end
  // With policy_twice the branches take turns once branch A has sent its
  // first symbol, which is one that branch B has already sent
  if (last_symbol >= 0 && !after_resync && best_symbol != last_symbol + 1
      && !(policy_twice && best_symbol == symbol_before_last + 1)
      && !(policy_twice && repeated_frames == 0 && best_symbol <= highest_symbol))
    report_error($sformatf("frame carries symbol %0d after symbol %0d", best_symbol, last_symbol));
  if (last_symbol >= 0 && after_resync && best_symbol <= last_symbol)
    report_error($sformatf("frame after resynchronisation repeats symbol %0d (last %0d)", best_symbol, last_symbol));

  // Hard decisions and CSI against the expectation of the branches in use
  data_carriers(best_symbol, carrier_of);
  hard_considered = 0; hard_ok = 0;
  csi_considered  = 0; csi_ok  = 0;
  high_considered = 0; high_ok = 0;
  low_considered  = 0; low_ok  = 0;
  alone_considered = 0; alone_ok = 0;
  alone_csi_considered = 0; alone_csi_ok = 0;
  alone_b = !lock_a || (lock_b && !paired && csi_agreement(best_symbol, carrier_of, per_carrier, 1)
                                              > csi_agreement(best_symbol, carrier_of, per_carrier, 0));
  for (int i = 0; i < DATA_CARRIERS; i++) begin
    if (paired)
      expected = int'(csi_memory[best_symbol * DATA_CARRIERS + i]);
    else if (!alone_b)
      expected = int'(csi_a_memory[best_symbol * CARRIERS + carrier_of[i]]);
    else
      expected = int'(csi_b_memory[best_symbol * CARRIERS + carrier_of[i]]);
    got  = csi_byte(i, per_carrier);
    sent = tx_memory[best_symbol * DATA_CARRIERS + i];
    carrier_right = 1'b1;
    for (int j = 0; j < bits; j++)
      if ((soft_byte(i, j, per_carrier) < 0) != sent[bit_of_byte(j, bits)])
        carrier_right = 1'b0;

    if (expected >= hard_floor()) begin
      hard_considered++;
      hard_ok += int'(carrier_right);
    end
    if (expected >= 8 && expected <= 200) begin
      csi_considered++;
      csi_ok += int'(got * 2 >= expected && got <= expected * 2);
    end
    if (expected > 200) begin
      high_considered++;
      high_ok += int'(got * 2 >= expected);
    end
    if (expected < 8) begin
      low_considered++;
      low_ok += int'(got <= expected * 2 + 2);
    end

    // Branch A alone, which the combined result must not fall below
    if (policy_against_branch_a) begin
      expected = int'(csi_a_memory[best_symbol * CARRIERS + carrier_of[i]]);
      if (expected >= 8) begin
        alone_considered++;
        alone_ok += int'(carrier_right);
      end
      if (expected >= 8 && expected <= 200) begin
        alone_csi_considered++;
        alone_csi_ok += int'(got * 2 >= expected);
      end
    end
  end

  // Sign bytes of I and Q on every data carrier, whatever its CSI
  if (policy_every_sign) begin
    wrong_signs = 0;
    for (int i = 0; i < DATA_CARRIERS; i++) begin
      sent = tx_memory[best_symbol * DATA_CARRIERS + i];
      for (int j = 0; j < 2; j++)
        wrong_signs += int'((soft_byte(i, j, per_carrier) < 0) != sent[bit_of_byte(j, bits)]);
    end
    if (wrong_signs != 0)
      report_error($sformatf("symbol %0d: %0d wrong sign bytes of %0d in frame %0d (flags 0x%02h)",
                             best_symbol, wrong_signs, 2 * DATA_CARRIERS, frames_done, flags));
  end

  if (hard_ok * 100 < hard_considered * hard_percent)
    report_error($sformatf("symbol %0d: hard decisions right on %0d of %0d carriers", best_symbol, hard_ok, hard_considered));
  if (csi_ok * 10 < csi_considered * 9) begin
    for (int i = 0; i < 6; i++)
      $display("  carrier %0d: CSI %0d, expected combined %0d, branch A %0d, branch B %0d", carrier_of[i], csi_byte(i, per_carrier),
               csi_memory[best_symbol * DATA_CARRIERS + i], csi_a_memory[best_symbol * CARRIERS + carrier_of[i]],
               csi_b_memory[best_symbol * CARRIERS + carrier_of[i]]);
    report_error($sformatf("symbol %0d: CSI within 3 dB on %0d of %0d carriers", best_symbol, csi_ok, csi_considered));
  end
  if (low_ok * 10 < low_considered * 9)
    report_error($sformatf("symbol %0d: CSI overstated on %0d of %0d weak carriers", best_symbol,
                           low_considered - low_ok, low_considered));
  if (high_ok * 10 < high_considered * 9)
    report_error($sformatf("symbol %0d: CSI above half the expected value on %0d of %0d strong carriers",
                           best_symbol, high_ok, high_considered));
  if (policy_against_branch_a) begin
    if (alone_ok * 100 < alone_considered * hard_percent)
      report_error($sformatf("symbol %0d: combined hard decisions right on %0d of %0d carriers that branch A alone decodes",
                             best_symbol, alone_ok, alone_considered));
    if (alone_csi_ok * 10 < alone_csi_considered * 9)
      report_error($sformatf("symbol %0d: combined CSI under half of branch A's on %0d of %0d carriers",
                             best_symbol, alone_csi_considered - alone_csi_ok, alone_csi_considered));
  end

  // Branch policies of the test
  if (policy_paired_after_first && seen_paired && !paired)
    report_error($sformatf("symbol %0d sent alone after paired symbols (flags 0x%02h)", best_symbol, flags));
  if (policy_no_lock_b && (lock_b || paired))
    report_error($sformatf("symbol %0d sent with branch B locked (flags 0x%02h)", best_symbol, flags));
  if (policy_lost_branch >= 0 && frame_start_time > policy_lost_after) begin
    frames_after_loss++;
    if (paired || (policy_lost_branch == 0 ? lock_a : lock_b))
      report_error($sformatf("symbol %0d still uses the lost branch %s (flags 0x%02h)",
                             best_symbol, policy_lost_branch == 0 ? "A" : "B", flags));
  end
  seen_paired |= paired;

  if (policy_mirror)
    compare_mirrored(best_symbol, per_carrier);

  if (policy_twice && best_symbol <= highest_symbol)
    repeated_frames++;
  if (best_symbol > highest_symbol)
    highest_symbol = best_symbol;

  // Cycles from the later end of capture to the last byte
  capture = 0.0;
  if ((paired || !alone_b) && capture_end_time[0][best_symbol] > capture)
    capture = capture_end_time[0][best_symbol];
  if ((paired || alone_b) && capture_end_time[1][best_symbol] > capture)
    capture = capture_end_time[1][best_symbol];
  cycles = (capture > 0.0) ? (frame_end_time - capture) / period_ns : 0.0;
  if (cycles > worst_cycles)
    worst_cycles = cycles;

  $display("[%t] frame %0d: symbol %0d, counter %0d, flags 0x%02h (%s), hard %0d/%0d, CSI %0d/%0d, %0.0f cycles, checksum %08h",
           $realtime, frames_done, best_symbol, counter, flags, paired ? "paired" : (alone_b ? "B only" : "A only"),
           hard_ok, hard_considered, csi_ok, csi_considered, cycles, record_checksum(per_carrier));

  if (frames_done == 0)
    first_frame_start = frame_start_time;
  if (first_symbol_since_reset < 0)
    first_symbol_since_reset = best_symbol;
  last_frame_end = frame_end_time;
  frame_symbol.push_back(best_symbol);
  symbol_before_last = last_symbol;
  last_symbol   = best_symbol;
  last_counter  = int'(counter);
  last_flags    = int'(flags);
  last_branches = paired ? 3 : (alone_b ? 2 : 1);
  after_resync  = 1'b0;
  frames_since_reset++;
  frames_done++;
endfunction

// ============================================================================
// Byte collection
// ============================================================================
function automatic void take_byte(logic [7:0] value);
  if (monitor_hunting) begin
    hunt_window = '{hunt_window[1], hunt_window[2], hunt_window[3], value};
    if (hunt_window[0] == 8'hB8 && header_fits(hunt_window[2], hunt_window[3])) begin
      for (int index = 0; index < 4; index++)
        frame_bytes[index] = hunt_window[index];
      frame_fill       = 4;
      frame_length     = 4 + DATA_CARRIERS * int'(hunt_window[3]);
      frame_start_time = $realtime;
      monitor_hunting  = 1'b0;
    end
    return;
  end

  if (frame_fill == 0) begin
    if (value != 8'hB8) begin
      report_error($sformatf("output byte 0x%02h where a frame header was due", value));
      monitor_resync();
      return;
    end
    frame_start_time = $realtime;
  end
  frame_bytes[frame_fill] = value;
  frame_fill++;
  if (frame_fill == 4) begin
    frame_length = 4 + DATA_CARRIERS * int'(value);
    if (!header_fits(frame_bytes[2], frame_bytes[3])) begin
      report_error($sformatf("frame header %02h %02h %02h %02h does not fit modulation %0d",
                             frame_bytes[0], frame_bytes[1], frame_bytes[2], frame_bytes[3], expected_modulation));
      monitor_resync();
      return;
    end
  end
  if (frame_fill >= 4 && frame_fill == frame_length) begin
    frame_end_time = $realtime;
    frame_fill = 0;
    check_frame();
  end
endfunction

longint out_clk_edges = 0;

always @(posedge out_clk) begin
  out_clk_edges++;
  if (monitor_enable && out_valid) begin
    if (!rst_n)
      report_error("out_valid high during the pad reset");
    else if ($realtime > quiet_from && $realtime < quiet_until)
      report_error($sformatf("out_valid high at %t while the output should be quiet", $realtime));
    else
      take_byte(out_data);
  end
end

// A pad reset starts a new stream, which opens with a header
always @(negedge rst_n)
  if (monitor_enable)
    monitor_restart(1'b0);
