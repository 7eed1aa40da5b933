// ============================================================================
// tests_reset_edges.svh  SPI frames and out_clk at every reset edge
// ============================================================================

localparam real SPI_SERVED_CYCLES    = 8.0;
localparam real OUT_CLK_START_CYCLES = 4.0;
localparam real CS_HIGH_MIN_NS       = 50.0;
localparam real SPI_BIT_NS           = 2.0 * SPI_HALF_NS;

// ============================================================================
// out_clk across resets
// ============================================================================
// While out_clk_watch is set, out_clk stays low through the pad reset, rises
// within four core cycles of its release and then runs at a quarter of clk
// with a 50% duty, soft resets included.
bit  out_clk_watch    = 1'b0;
real out_clk_rise     = -1.0;
real pad_release_time = -1.0;

always @(posedge rst_n)
  pad_release_time = $realtime;

always @(posedge out_clk) begin
  if (out_clk_watch) begin
    if (!rst_n)
      report_error("out_clk rose during the pad reset");
    else if (out_clk_rise < pad_release_time) begin
      if ($realtime - pad_release_time > OUT_CLK_START_CYCLES * period_ns + 0.01)
        report_error($sformatf("out_clk first rose %0.3f ns after the pad reset, more than %0.0f clk cycles",
                               $realtime - pad_release_time, OUT_CLK_START_CYCLES));
    end
    else if ($realtime - out_clk_rise > 4.0 * period_ns + 0.01 || $realtime - out_clk_rise < 4.0 * period_ns - 0.01)
      report_error($sformatf("out_clk period %0.3f ns, expected %0.3f ns", $realtime - out_clk_rise, 4.0 * period_ns));
  end
  out_clk_rise = $realtime;
end

always @(negedge out_clk)
  if (out_clk_watch && rst_n && out_clk_rise > pad_release_time
      && ($realtime - out_clk_rise > 2.0 * period_ns + 0.01 || $realtime - out_clk_rise < 2.0 * period_ns - 0.01))
    report_error($sformatf("out_clk high for %0.3f ns, expected %0.3f ns", $realtime - out_clk_rise, 2.0 * period_ns));

always @(posedge out_valid)
  if (out_clk_watch)
    report_error("out_valid high with no stream");

// out_valid and out_data hold from just after each falling edge of out_clk
// to just before the next, in every run and through the soft resets. They
// are sampled a quarter core period away from the clk edges, so that no
// sample races an update. A pad reset in the window clears them at once and
// is not counted.
real pad_fall_time = -1.0;

always @(negedge rst_n)
  pad_fall_time = $realtime;

always @(negedge out_clk) begin
  real         fall_time;
  logic [8:0]  launched;
  fall_time = $realtime;
  #(0.25 * period_ns);
  launched = {out_valid, out_data};
  #(3.5 * period_ns);
  if (rst_n && pad_fall_time < fall_time && {out_valid, out_data} !== launched)
    report_error($sformatf("out_valid/out_data went from %b/0x%02h to %b/0x%02h between falling edges of out_clk",
                           launched[8], launched[7:0], out_valid, out_data));
end

// out_clk must have started by now after the last release
task automatic check_out_clk_started(input string what);
  if (rst_n && $realtime - pad_release_time > OUT_CLK_START_CYCLES * period_ns + 0.01
      && out_clk_rise < pad_release_time)
    report_error($sformatf("%s: out_clk not running %0.0f clk cycles after the pad reset", what, OUT_CLK_START_CYCLES));
endtask

// ============================================================================
// Frame words
// ============================================================================
function automatic logic [23:0] write_command(logic [6:0] address, logic [15:0] data);
  return {1'b0, address, data};
endfunction

function automatic logic [31:0] read_command(logic [6:0] address);
  return {1'b1, address, 24'd0};
endfunction

// A legal CONTROL value other than its reset value
function automatic logic [15:0] control_value();
  logic [15:0] value;
  do
    value = (16'($urandom()) & 16'h0F13) | (16'($urandom_range(0, 2)) << 2);
  while (value == CONTROL_RESET);
  return value;
endfunction

// Rising edge n of spi_sclk lies (n + 1) bit periods after spi_cs_n falls.
// The release falls before edge n, or between the last edge and the rise of
// spi_cs_n when n equals the frame's length.
function automatic real release_lead(int edge_index, int bits);
  if (edge_index >= bits)
    return real'(bits) * SPI_BIT_NS + 2.0 + real'($urandom_range(0, 20));
  return real'(edge_index) * SPI_BIT_NS + 5.0 + real'($urandom_range(0, 40));
endfunction

// The next rising edge of clk, plus a fraction of the core period
function automatic real clk_phase_after(real lead_ns, real fraction);
  real when;
  when = (real'(longint'($realtime / period_ns)) + 0.5) * period_ns;
  while (when < $realtime + lead_ns)
    when += period_ns;
  return when + fraction * period_ns;
endfunction

// ============================================================================
// Frames across the release of the pad reset
// ============================================================================
// The pad reset lasts exactly its minimum length. The frame's spi_cs_n falls
// lead_ns before the release. With soft_held, all four soft resets are set
// before the pad reset falls.
task automatic frame_across_release(input logic [63:0] word, input int bits, input real lead_ns, input bit soft_held,
                                    output logic [63:0] miso_word);
  real release_time;
  if (soft_held)
    spi_write(REG_RESET, RESET_MASK);
  release_time = clk_phase_after((lead_ns > PAD_RESET_NS ? lead_ns : PAD_RESET_NS) + 50.0, $urandom_range(0, 99) / 100.0);
  fork
    begin
      wait_until(release_time - PAD_RESET_NS);
      rst_n = 1'b0;
      wait_until(release_time);
      rst_n = 1'b1;
      registers_after_pad_reset();
    end
    begin
      wait_until(release_time - lead_ns);
      spi_frame(word, bits, miso_word);
    end
  join
  check_out_clk_started("frame across the release");
endtask

// A write frame of two commands, IRQ_ENABLE and then CONTROL, so that a
// target started mid-frame would find a whole write in its tail. Every
// register must keep its reset value, and the first frame after it is served.
task automatic write_across_release(input int edge_index);
  logic [63:0] miso_word;
  logic [15:0] value;
  string       what;
  value = control_value();
  what  = $sformatf("write frame released before edge %0d", edge_index);
  frame_across_release({16'd0, write_command(REG_IRQ_ENABLE, IRQ_MASK), write_command(REG_CONTROL, value)}, 48,
                       release_lead(edge_index, 48), edge_index % 3 == 1, miso_word);
  spi_expect(REG_CONTROL, CONTROL_RESET, what, CONTROL_MASK);
  spi_expect(REG_IRQ_ENABLE, 16'h0000, what, IRQ_MASK);
  spi_expect(REG_RESET, 16'h0000, what, RESET_MASK);
endtask

// A read frame of two commands, CONTROL and then ID. MISO stays low for the
// whole frame. The next frame is a read or a write, served either way.
task automatic read_across_release(input int edge_index);
  logic [63:0] miso_word;
  logic [15:0] value;
  string       what;
  what = $sformatf("read frame released before edge %0d", edge_index);
  frame_across_release({read_command(REG_CONTROL), read_command(REG_ID)}, 64, release_lead(edge_index, 64),
                       edge_index % 3 == 2, miso_word);
  if (miso_word != 64'd0)
    report_error($sformatf("%s: MISO 0x%016h, expected low throughout", what, miso_word));
  if (edge_index % 2 == 0)
    spi_expect(REG_ID, ID_VALUE, what);
  else begin
    value = 16'($urandom());
    register_write(REG_SCRATCH, value);
    spi_expect(REG_SCRATCH, value, what);
  end
  spi_expect(REG_RESET, 16'h0000, what, RESET_MASK);
endtask

// ============================================================================
// First frames after the release
// ============================================================================
// spi_cs_n falls exactly cycles core periods after rst_n rises, which rises at
// the given fraction of a core period after a clk edge. From 8 cycles on the
// frame is served. Earlier it may be served or ignored, but only whole.
task automatic frame_after_release(input real cycles, input real fraction, input bit write);
  real         release_time;
  logic [15:0] value;
  logic [15:0] data;
  string       what;
  what = $sformatf("%s %0.0f cycles after rst_n rose at %0.2f of a clk period", write ? "write" : "read", cycles, fraction);
  release_time = clk_phase_after(PAD_RESET_NS + 100.0, fraction);
  wait_until(release_time - PAD_RESET_NS);
  rst_n = 1'b0;
  wait_until(release_time);
  rst_n = 1'b1;
  registers_after_pad_reset();
  wait_until(release_time + cycles_to_ns(cycles));

  if (write) begin
    value = control_value();
    spi_write(REG_CONTROL, value);
    spi_read(REG_CONTROL, data);
    if (cycles >= SPI_SERVED_CYCLES && (data & CONTROL_MASK) !== value)
      report_error($sformatf("%s: CONTROL 0x%04h, expected 0x%04h", what, data, value));
    if (cycles < SPI_SERVED_CYCLES && (data & CONTROL_MASK) !== value && (data & CONTROL_MASK) !== CONTROL_RESET)
      report_error($sformatf("%s: CONTROL 0x%04h, neither 0x%04h nor its reset value", what, data, value));
    shadow_control = data & CONTROL_MASK;
    $display("[%t] %s: %s", $realtime, what, (data & CONTROL_MASK) === value ? "served" : "ignored");
  end
  else begin
    spi_read(REG_ID, data);
    if (cycles >= SPI_SERVED_CYCLES && data !== ID_VALUE)
      report_error($sformatf("%s: ID 0x%04h", what, data));
    if (cycles < SPI_SERVED_CYCLES && data !== ID_VALUE && data !== 16'h0000)
      report_error($sformatf("%s: ID 0x%04h, neither served nor ignored whole", what, data));
    $display("[%t] %s: %s", $realtime, what, data === ID_VALUE ? "served" : "ignored");
    spi_expect(REG_CONTROL, CONTROL_RESET, what, CONTROL_MASK);
  end
  check_out_clk_started(what);
endtask

// ============================================================================
// spi_cs_n high for its minimum time
// ============================================================================
// Frames are cut after every bit and followed by exactly 50 ns of spi_cs_n
// high. A cut frame does nothing and the next frame is served whole.
task automatic cut_frames();
  logic [63:0] miso_word;
  logic [15:0] value;
  string       what;

  spi_gap_ns = CS_HIGH_MIN_NS;
  for (int cut = 1; cut < 24; cut++) begin
    what = $sformatf("write cut after %0d bits", cut);
    if (cut % 2 == 0) begin
      spi_frame({40'd0, write_command(REG_CONTROL, control_value())}, 24, miso_word, cut);
      spi_expect(REG_CONTROL, shadow_control, what, CONTROL_MASK);
    end
    else begin
      spi_frame({40'd0, write_command(REG_RESET, RESET_MASK)}, 24, miso_word, cut);
      spi_expect(REG_RESET, 16'h0000, what, RESET_MASK);
    end
  end

  for (int cut = 1; cut < 32; cut++) begin
    what = $sformatf("read cut after %0d bits", cut);
    spi_frame({32'd0, read_command(REG_ID)}, 32, miso_word, cut);
    if (cut % 4 != 1)
      spi_expect(REG_ID, ID_VALUE, what);
    else begin
      value = 16'($urandom());
      register_write(REG_SCRATCH, value);
      spi_expect(REG_SCRATCH, value, what);
    end
  end

  // Whole frames back to back
  for (int index = 0; index < 4; index++) begin
    value = control_value();
    register_write(REG_CONTROL, value);
    spi_expect(REG_CONTROL, value, "write and read 50 ns apart", CONTROL_MASK);
  end
  spi_gap_ns = SPI_GAP_NS;
endtask

// ============================================================================
// Soft resets at their minimum length
// ============================================================================
// Each soft reset, and all four together, is written and cleared back to
// back. The next write follows 50 ns later, so the hardware's hold ends while
// it is under way. out_clk runs on throughout and the write is served.
task automatic soft_reset_edges();
  logic [15:0] value;
  string       what;
  foreach (SOFT_KINDS[index]) begin
    what = $sformatf("write as soft reset 0x%0h ends", SOFT_KINDS[index]);
    spi_gap_ns = CS_HIGH_MIN_NS;
    spi_write(REG_RESET, SOFT_KINDS[index]);
    spi_write(REG_RESET, 16'h0000);
    value = control_value();
    register_write(REG_CONTROL, value);
    spi_gap_ns = SPI_GAP_NS;
    spi_expect(REG_CONTROL, value, what, CONTROL_MASK);
    spi_expect(REG_RESET, 16'h0000, what, RESET_MASK);
  end
endtask

// ============================================================================
// Front-end resets in each cycle of the ADC transfer
// ============================================================================
// RESET[0] and RESET[1] each land in every core cycle of an adc_a_clk period.
// Samples are dropped while a front end is held, so no overrun may be
// flagged. The overrun flags hold until cleared, and the clock-alive
// watchdog takes 2,048 cycles, so both are read once after the sweep.
task automatic front_end_sweep();
  logic [15:0] bits;
  real         edge_time;
  spi_gap_ns = CS_HIGH_MIN_NS;
  for (int offset = 0; offset < 30; offset++)
    for (int branch = 0; branch < 2; branch++) begin
      bits = branch == 0 ? RESET_FRONT_A : RESET_FRONT_B;
      edge_time = adc_a_fall_after(SPI_WRITE_LAST_EDGE_NS + 100.0) + cycles_to_ns(offset);
      wait_until(edge_time - SPI_WRITE_LAST_EDGE_NS);
      spi_write(REG_RESET, bits);
      spi_write(REG_RESET, 16'h0000);
    end
  spi_gap_ns = SPI_GAP_NS;
endtask

// ============================================================================
// Test
// ============================================================================
task automatic test_reset_edges();
  int  edges_write [11] = '{0, 1, 8, 16, 23, 24, 25, 32, 40, 47, 48};
  int  edges_read  [11] = '{0, 1, 8, 9, 15, 16, 17, 31, 32, 33, 47};
  real fractions   [4]  = '{0.05, 0.3, 0.55, 0.8};

  adc_start(0, SOURCE_RANDOM);
  adc_start(1, SOURCE_RANDOM);
  randomize_registers();
  out_clk_watch = 1'b1;

  // Frames under way as the pad reset ends
  foreach (edges_write[index])
    write_across_release(edges_write[index]);
  foreach (edges_read[index])
    read_across_release(edges_read[index]);

  // Frames in each core cycle up to the first allowed one, then at exactly
  // that cycle from four phases of the release
  for (int cycles = 0; cycles < int'(SPI_SERVED_CYCLES); cycles++)
    frame_after_release(real'(cycles), fractions[cycles % 4], cycles % 2 == 0);
  foreach (fractions[index]) begin
    frame_after_release(SPI_SERVED_CYCLES, fractions[index], 1'b1);
    frame_after_release(SPI_SERVED_CYCLES, fractions[index], 1'b0);
  end

  randomize_registers();
  cut_frames();
  soft_reset_edges();
  register_write(REG_CONTROL, CONTROL_RESET);
  front_end_sweep();
  check_registers("after the reset edges");
  check_front_ends("after the front-end resets");
  out_clk_watch = 1'b0;
endtask
