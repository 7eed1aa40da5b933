// ============================================================================
// tests_registers.svh  Register classes, SPI framing and memory BIST
// ============================================================================

localparam logic [6:0] UNMAPPED [8] = '{7'h0F, 7'h16, 7'h1F, 7'h23, 7'h2F, 7'h31, 7'h40, 7'h7F};

// ============================================================================
// SPI and register classes
// ============================================================================
// The core clock stops for six ADC periods while only the other branch's ADC
// clock runs, so that branch writes pairs that nobody reads.
task automatic hold_core_clock(input int stopped_branch);
  adc_stop(stopped_branch);
  #(500.0);
  clk_hold = 1'b1;
  #(6.0 * ADC_PERIOD_NS);
  clk_hold = 1'b0;
  adc_start(stopped_branch, SOURCE_RANDOM);
  #(1000.0);
endtask
task automatic test_spi();
  logic [15:0] data;
  logic [15:0] status;
  logic [15:0] first_status;
  logic [63:0] miso_word;
  real         stop_time;
  real         deadline;
  bit          alive_before;
  logic [15:0] patterns [4] = '{16'hFFFF, 16'h0000, 16'hA5A5, 16'h5A5A};

  adc_start(0, SOURCE_RANDOM);
  adc_start(1, SOURCE_RANDOM);

  // Reset values
  spi_expect(REG_ID,           ID_VALUE,       "reset value");
  spi_expect(REG_REVISION,     REVISION_VALUE, "reset value");
  spi_expect(REG_CONTROL,      CONTROL_RESET,  "reset value", CONTROL_MASK);
  spi_expect(REG_RESET,        16'h0000,       "reset value", RESET_MASK);
  spi_expect(REG_IRQ_ENABLE,   16'h0000,       "reset value", IRQ_MASK);
  spi_expect(REG_IRQ_STATUS,   16'h0000,       "reset value", IRQ_MASK);
  spi_expect(REG_STATUS,       16'h0000,       "reset value", 16'h0FCF);
  spi_expect(REG_BIST_CONTROL, 16'h0000,       "reset value", 16'h0001);
  spi_expect(REG_BIST_STATUS,  16'h0000,       "reset value", 16'h0FFF);
  for (logic [6:0] address = REG_FREQ_A; address <= REG_SYMBOLS; address++)
    spi_expect(address, 16'h0000, "reset value");
  for (logic [6:0] address = REG_TMCC_BITS_LO; address <= REG_TMCC_INFO0 + 2; address++)
    spi_expect(address, 16'h0000, "reset value");
  foreach (UNMAPPED[index])
    spi_expect(UNMAPPED[index], 16'h0000, "unmapped read");

  // Read/write registers
  for (int b = 0; b < 16; b++) begin
    register_write(REG_SCRATCH, 16'h0001 << b);
    spi_expect(REG_SCRATCH, 16'h0001 << b, "SCRATCH walking one");
  end
  foreach (patterns[index]) begin
    register_write(REG_SCRATCH, patterns[index]);
    spi_expect(REG_SCRATCH, patterns[index], "SCRATCH pattern");
    register_write(REG_CONTROL, patterns[index]);
    spi_expect(REG_CONTROL, patterns[index], "CONTROL pattern", CONTROL_MASK);
    register_write(REG_IRQ_ENABLE, patterns[index]);
    spi_expect(REG_IRQ_ENABLE, patterns[index], "IRQ_ENABLE pattern", IRQ_MASK);
  end
  register_write(REG_CONTROL, CONTROL_RESET);
  register_write(REG_IRQ_ENABLE, 16'h0000);
  spi_write(REG_RESET, RESET_MASK);
  spi_expect(REG_RESET, RESET_MASK, "RESET held", RESET_MASK);
  spi_write(REG_RESET, 16'h0000);
  #(3000.0);
  spi_expect(REG_RESET, 16'h0000, "RESET cleared", RESET_MASK);

  // Writes to read-only and unmapped addresses are ignored
  spi_write(REG_ID, 16'h1234);
  spi_write(REG_REVISION, 16'h1234);
  spi_write(REG_SYMBOLS, 16'hFFFF);
  spi_write(REG_BIST_STATUS, 16'hFFFF);
  spi_expect(REG_ID, ID_VALUE, "ID after a write");
  spi_expect(REG_REVISION, REVISION_VALUE, "REVISION after a write");
  spi_expect(REG_SYMBOLS, 16'h0000, "SYMBOLS after a write");
  spi_expect(REG_BIST_STATUS, 16'h0000, "BIST_STATUS after a write", 16'h0FFF);
  foreach (UNMAPPED[index]) begin
    spi_write(UNMAPPED[index], 16'hFFFF);
    spi_expect(UNMAPPED[index], 16'h0000, "unmapped after a write");
  end
  check_registers("after writes to other addresses");

  // Frame handling: extra bytes ignored, a cut frame writes nothing
  spi_frame({24'd0, 1'b0, REG_SCRATCH, 16'h1234, 16'hDEAD}, 40, miso_word);
  shadow_scratch = 16'h1234;
  spi_expect(REG_SCRATCH, 16'h1234, "write frame with extra bytes");
  spi_frame({40'd0, 1'b0, REG_SCRATCH, 16'h4321}, 24, miso_word, 20);
  spi_expect(REG_SCRATCH, 16'h1234, "write frame cut after 20 bits");
  spi_frame({16'd0, 1'b1, REG_ID, 8'h00, 16'h0000, 16'h0000}, 48, miso_word);
  if (miso_word[31:16] !== ID_VALUE)
    report_error($sformatf("read frame with extra bytes returned 0x%04h", miso_word[31:16]));
  spi_expect(REG_SCRATCH, 16'h1234, "read after a long frame");
  spi_expect(REG_ID, ID_VALUE, "read after SCRATCH");

  // STATUS polled while clock alive A falls and rises again. Reads fetched
  // well before the watchdog's 2,048 cycles show it high, reads fetched
  // after them show it low, and no other bit moves.
  #(20000.0);
  read_status(first_status);
  if (first_status[STATUS_ALIVE_B:STATUS_ALIVE_A] != 2'b11)
    report_error($sformatf("clock alive low with both ADC clocks running, STATUS 0x%04h", first_status));
  adc_stop(0);
  stop_time = adc_last_fall[0];
  alive_before = 1'b1;
  while ($realtime < stop_time + cycles_to_ns(2600.0)) begin
    read_status(status);
    if ((status & ~16'h0010) !== (first_status & ~16'h0010))
      report_error($sformatf("STATUS 0x%04h changed beyond clock alive A (was 0x%04h)", status, first_status));
    if (status[STATUS_ALIVE_A] && !alive_before)
      report_error("clock alive A rose again while adc_a_clk was stopped");
    if (!status[STATUS_ALIVE_A] && spi_fetch_time < stop_time + cycles_to_ns(1850.0))
      report_error($sformatf("clock alive A fell %0.0f cycles after adc_a_clk stopped",
                             (spi_fetch_time - stop_time) / period_ns));
    if (status[STATUS_ALIVE_A] && spi_fetch_time - 400.0 > stop_time + cycles_to_ns(2150.0))
      report_error($sformatf("clock alive A still high %0.0f cycles after adc_a_clk stopped",
                             (spi_fetch_time - stop_time) / period_ns));
    alive_before = status[STATUS_ALIVE_A];
  end
  adc_start(0, SOURCE_RANDOM);
  deadline = $realtime + 10000.0;
  do
    read_status(status);
  while (!status[STATUS_ALIVE_A] && $realtime < deadline);
  if (!status[STATUS_ALIVE_A])
    report_error("clock alive A stayed low after adc_a_clk restarted");

  // scan_clk toggles with test_mode low and changes nothing
  fork
    begin
      repeat (250) begin
        #(20.0) scan_clk = 1'b1;
        #(20.0) scan_clk = 1'b0;
      end
    end
    begin
      spi_expect(REG_ID, ID_VALUE, "with scan_clk running");
      check_registers("with scan_clk running");
    end
  join
  spi_expect(REG_STATUS, 16'h0030, "after scan_clk", 16'h0FFF);

  // Overrun flags, write-one-to-clear and irq. Within the specification no
  // pair can overrun, so the core clock is held while one ADC clock runs.
  register_write(REG_IRQ_ENABLE, (16'h0001 << IRQ_OVERRUN_A) | (16'h0001 << IRQ_OVERRUN_B));
  hold_core_clock(1);
  spi_expect(REG_STATUS, 16'h0040, "overrun A", 16'h00C0);
  spi_expect(REG_IRQ_STATUS, 16'h0004, "overrun A interrupt", 16'h000C);
  if (irq !== 1'b1)
    report_error("irq low with overrun A pending and enabled");
  spi_write(REG_IRQ_STATUS, 16'h0000);
  spi_expect(REG_IRQ_STATUS, 16'h0004, "IRQ_STATUS after writing zero", 16'h000C);
  hold_core_clock(0);
  spi_expect(REG_STATUS, 16'h00C0, "overrun A and B", 16'h00C0);
  spi_expect(REG_IRQ_STATUS, 16'h000C, "overrun interrupts", 16'h000C);
  spi_write(REG_OVERRUN_CLEAR, 16'h0001);
  spi_expect(REG_STATUS, 16'h0080, "overrun A cleared", 16'h00C0);
  spi_write(REG_IRQ_STATUS, 16'h0004);
  spi_expect(REG_IRQ_STATUS, 16'h0008, "overrun A interrupt cleared", 16'h000C);
  if (irq !== 1'b1)
    report_error("irq low with overrun B pending and enabled");
  spi_write(REG_OVERRUN_CLEAR, 16'h0002);
  spi_write(REG_IRQ_STATUS, 16'h0008);
  spi_expect(REG_STATUS, 16'h0000, "overruns cleared", 16'h00C0);
  spi_expect(REG_IRQ_STATUS, 16'h0000, "overrun interrupts cleared", 16'h000C);
  spi_expect(REG_OVERRUN_CLEAR, 16'h0000, "OVERRUN_CLEAR reads zero");
  if (irq !== 1'b0)
    report_error("irq high with no interrupt pending");
endtask

// ============================================================================
// Memory BIST
// ============================================================================
// March C- makes five writes and five reads of every word
localparam longint BIST_WRITES_256 = 2 * 256 * 5;
localparam longint BIST_WRITES_512 = 7 * 512 * 5;
localparam longint BIST_SUM_256    = 2 * 5 * (255 * 256 / 2);
localparam longint BIST_SUM_512    = 7 * 5 * (511 * 512 / 2);
localparam real    BIST_MIN_CYCLES = BIST_WRITES_256 * 2 + BIST_WRITES_512 * 2;

task automatic run_bist(input logic [8:0] expected_fails, input logic [15:0] expected_address, input string what);
  logic [15:0] data;
  real         start;
  real         deadline;
  logic [15:0] expected_status;

  register_write(REG_IRQ_ENABLE, 16'h0001 << IRQ_BIST_DONE);
  spi_write(REG_IRQ_STATUS, IRQ_MASK);
  clear_records();
  spi_write(REG_BIST_CONTROL, 16'h0001);
  start = spi_last_edge_time;

  // Reads while it runs
  spi_expect(REG_BIST_CONTROL, 16'h0000, {what, ", BIST_CONTROL clears itself"}, 16'h0001);
  spi_expect(REG_STATUS, 16'h0200, {what, ", STATUS while running"}, 16'h0E00);
  spi_expect(REG_BIST_STATUS, 16'h0200, {what, ", BIST_STATUS while running"}, 16'h0E00);
  register_write(REG_SCRATCH, 16'h3C5A);
  spi_expect(REG_SCRATCH, 16'h3C5A, {what, ", SCRATCH while running"});

  // A second start is ignored, which the access counts below show, and
  // CONTROL and RESET writes land once the BIST ends
  spi_write(REG_BIST_CONTROL, 16'h0001);
  register_write(REG_CONTROL, CONTROL_RESET ^ 16'h0300);
  spi_write(REG_RESET, RESET_OUTPUT);
  spi_expect(REG_RESET, 16'h0000, {what, ", RESET written while running"}, RESET_MASK);

  deadline = start + cycles_to_ns(BIST_MIN_CYCLES * 4.0);
  deadline_ns = deadline + 100000.0;
  while (irq !== 1'b1 && $realtime < deadline) begin
    #(1000.0);
    if (irq !== 1'b1 && $realtime > start + cycles_to_ns(BIST_MIN_CYCLES / 2.0) && $urandom_range(0, 99) == 0)
      spi_expect(REG_BIST_STATUS, 16'h0200, {what, ", BIST_STATUS while running"}, 16'h0E00);
  end
  if (irq !== 1'b1)
    report_fatal($sformatf("%s: no BIST done interrupt within %0.0f cycles", what, BIST_MIN_CYCLES * 4.0));
  if ($realtime - start < cycles_to_ns(BIST_MIN_CYCLES))
    report_error($sformatf("%s: BIST done after %0.0f cycles, March C- needs %0.0f", what,
                           ($realtime - start) / period_ns, BIST_MIN_CYCLES));
  $display("[%t] %s: BIST done after %0.0f cycles", $realtime, what, ($realtime - start) / period_ns);

  // Result
  expected_status = {4'b0000, (expected_fails == 9'd0), 1'b1, 1'b0, expected_fails};
  spi_expect(REG_BIST_STATUS, expected_status, {what, ", BIST_STATUS"}, 16'h0FFF);
  spi_expect(REG_STATUS, {4'b0000, expected_status[11:9], 9'd0}, {what, ", STATUS"}, 16'h0E00);
  spi_expect(REG_BIST_FAIL_ADDRESS, expected_address, {what, ", BIST_FAIL_ADDRESS"}, 16'hF1FF);
  spi_expect(REG_IRQ_STATUS, 16'h0001 << IRQ_BIST_DONE, {what, ", IRQ_STATUS"}, 16'h0001 << IRQ_BIST_DONE);
  spi_write(REG_IRQ_STATUS, 16'h0001 << IRQ_BIST_DONE);
  if (irq !== 1'b0)
    report_error({what, ": irq still high after BIST done was cleared"});
  check_registers({what, ", after the BIST"});
  spi_expect(REG_RESET, RESET_OUTPUT, {what, ", RESET after the BIST"}, RESET_MASK);
  spi_write(REG_RESET, 16'h0000);
  register_write(REG_CONTROL, CONTROL_RESET);

  // Every word of every macro, as seen at the macro pins
  if (bist_writes[0] != BIST_WRITES_256 || bist_reads[0] != BIST_WRITES_256
      || bist_write_sum[0] != BIST_SUM_256 || bist_read_sum[0] != BIST_SUM_256)
    report_error($sformatf("%s: 256x32 macros saw %0d BIST writes and %0d reads, expected %0d each",
                           what, bist_writes[0], bist_reads[0], BIST_WRITES_256));
  if (bist_writes[1] != BIST_WRITES_512 || bist_reads[1] != BIST_WRITES_512
      || bist_write_sum[1] != BIST_SUM_512 || bist_read_sum[1] != BIST_SUM_512)
    report_error($sformatf("%s: 512x64 macros saw %0d BIST writes and %0d reads, expected %0d each",
                           what, bist_writes[1], bist_reads[1], BIST_WRITES_512));
  if (bist_pattern_errors[0] != 0 || bist_pattern_errors[1] != 0)
    report_error($sformatf("%s: %0d BIST writes without a March background", what,
                           bist_pattern_errors[0] + bist_pattern_errors[1]));
endtask

// Pad reset level and count for the SRAM models' rule check
always @(rst_n) begin
  pad_reset_low = !rst_n;
  if (!rst_n)
    pad_resets++;
end

// Pad reset at a random point of a run. It aborts the run, and BIST_STATUS
// and the BIST bits of STATUS read 0 after it.
task automatic abort_bist();
  real start;
  int  cycles;
  spi_write(REG_BIST_CONTROL, 16'h0001);
  start  = spi_last_edge_time;
  cycles = $urandom_range(1000, 39000);
  deadline_ns = start + cycles_to_ns(40000.0) + 100000.0;
  wait_until(start + cycles_to_ns(real'(cycles)));
  $display("[%t] pad reset %0d cycles into the BIST", $realtime, cycles);
  pad_reset();
  spi_expect(REG_BIST_STATUS, 16'h0000, "BIST_STATUS after a pad reset in the run", 16'h0FFF);
  spi_expect(REG_STATUS, 16'h0000, "STATUS after a pad reset in the BIST", 16'h0E00);
endtask

// The data path comes back after the BIST
task automatic check_after_bist();
  logic [15:0] status;
  #(25000.0);
  read_status(status);
  if (status[STATUS_ALIVE_B:STATUS_ALIVE_A] != 2'b11 || status[STATUS_OVERRUN_B:STATUS_OVERRUN_A] != 2'b00)
    report_error($sformatf("STATUS 0x%04h after the BIST", status));
endtask

task automatic test_bist();
  adc_start(0, SOURCE_RANDOM);
  adc_start(1, SOURCE_RANDOM);
  #(5000.0);
  run_bist(9'd0, 16'h0000, "BIST");
  check_after_bist();
endtask

task automatic test_bist_fault();
  int unsigned address;
  adc_start(0, SOURCE_RANDOM);
  adc_start(1, SOURCE_RANDOM);
  #(5000.0);

  // Stuck bit in both delay-line macros
  address       = $urandom_range(0, 255);
  fault_words   = 256;
  fault_address = address;
  fault_bit     = $urandom_range(0, 31);
  fault_value   = 1'($urandom_range(0, 1));
  fault_enable  = 1'b1;
  $display("[%t] 256x32 bit %0d of word %0d stuck at %0d", $realtime, fault_bit, address, fault_value);
  run_bist(9'h003, {4'd0, 3'd0, 9'(address)}, "BIST with a 256x32 fault");

  // Stuck bit in the seven 512x64 macros, first found in cap_a
  address       = $urandom_range(0, 511);
  fault_words   = 512;
  fault_address = address;
  fault_bit     = $urandom_range(0, 63);
  fault_value   = 1'($urandom_range(0, 1));
  $display("[%t] 512x64 bit %0d of word %0d stuck at %0d", $realtime, fault_bit, address, fault_value);
  run_bist(9'h1FC, {4'd2, 3'd0, 9'(address)}, "BIST with a 512x64 fault");

  // Stuck bit in the transform's work memory alone, so that its fail bit
  // alone must clear the pass flag
  address       = $urandom_range(0, 511);
  fault_address = address;
  fault_bit     = $urandom_range(0, 63);
  fault_value   = 1'($urandom_range(0, 1));
  fault_path    = "u_fft.u_work_ram.";
  $display("[%t] transform work memory bit %0d of word %0d stuck at %0d", $realtime, fault_bit, address, fault_value);
  run_bist(9'h010, {4'd4, 3'd0, 9'(address)}, "BIST with a transform memory fault");

  fault_enable = 1'b0;
  fault_path   = "";
  abort_bist();
  run_bist(9'd0, 16'h0000, "BIST after the faults and a pad reset");
  check_after_bist();
endtask
