// ============================================================================
// spi_host.svh  SPI mode 0 host and register map
// ============================================================================

// ============================================================================
// Register map
// ============================================================================
localparam logic [6:0] REG_ID                = 7'h00;
localparam logic [6:0] REG_REVISION          = 7'h01;
localparam logic [6:0] REG_CONTROL           = 7'h02;
localparam logic [6:0] REG_RESET             = 7'h03;
localparam logic [6:0] REG_STATUS            = 7'h04;
localparam logic [6:0] REG_IRQ_ENABLE        = 7'h05;
localparam logic [6:0] REG_IRQ_STATUS        = 7'h06;
localparam logic [6:0] REG_OVERRUN_CLEAR     = 7'h07;
localparam logic [6:0] REG_FREQ_A            = 7'h08;
localparam logic [6:0] REG_FREQ_B            = 7'h09;
localparam logic [6:0] REG_OFFSET            = 7'h0A;
localparam logic [6:0] REG_NOISE_A           = 7'h0B;
localparam logic [6:0] REG_NOISE_B           = 7'h0C;
localparam logic [6:0] REG_DOPPLER           = 7'h0D;
localparam logic [6:0] REG_SYMBOLS           = 7'h0E;
localparam logic [6:0] REG_TMCC_BITS_LO      = 7'h10;
localparam logic [6:0] REG_TMCC_BITS_HI      = 7'h11;
localparam logic [6:0] REG_TMCC_STATUS       = 7'h12;
localparam logic [6:0] REG_TMCC_INFO0        = 7'h13;
localparam logic [6:0] REG_TMCC_INFO1        = 7'h14;
localparam logic [6:0] REG_TMCC_INFO2        = 7'h15;
localparam logic [6:0] REG_BIST_CONTROL      = 7'h20;
localparam logic [6:0] REG_BIST_STATUS       = 7'h21;
localparam logic [6:0] REG_BIST_FAIL_ADDRESS = 7'h22;
localparam logic [6:0] REG_SCRATCH           = 7'h30;

localparam logic [15:0] ID_VALUE       = 16'h4E44;
localparam logic [15:0] REVISION_VALUE = 16'h0001;
localparam logic [15:0] CONTROL_RESET  = 16'h0213;
localparam logic [15:0] CONTROL_MASK   = 16'h0F1F;
localparam logic [15:0] IRQ_MASK       = 16'h007F;
localparam logic [15:0] RESET_MASK     = 16'h000F;

// STATUS bits
localparam int STATUS_TIMING_LOCK_A = 0;
localparam int STATUS_TIMING_LOCK_B = 1;
localparam int STATUS_LOCK_A        = 2;
localparam int STATUS_LOCK_B        = 3;
localparam int STATUS_ALIVE_A       = 4;
localparam int STATUS_ALIVE_B       = 5;
localparam int STATUS_OVERRUN_A     = 6;
localparam int STATUS_OVERRUN_B     = 7;
localparam int STATUS_FRAME_SYNC    = 8;
localparam int STATUS_BIST_BUSY     = 9;
localparam int STATUS_BIST_DONE     = 10;
localparam int STATUS_BIST_PASS     = 11;

// IRQ_STATUS bits
localparam int IRQ_LOCK_A      = 0;
localparam int IRQ_LOCK_B      = 1;
localparam int IRQ_OVERRUN_A   = 2;
localparam int IRQ_OVERRUN_B   = 3;
localparam int IRQ_TMCC        = 4;
localparam int IRQ_BIST_DONE   = 5;
localparam int IRQ_SYMBOL_OUT  = 6;

// RESET bits
localparam logic [15:0] RESET_FRONT_A = 16'h0001;
localparam logic [15:0] RESET_FRONT_B = 16'h0002;
localparam logic [15:0] RESET_BACK    = 16'h0004;
localparam logic [15:0] RESET_OUTPUT  = 16'h0008;

// ============================================================================
// Frame timing
// ============================================================================
localparam real SPI_HALF_NS    = 25.0;
localparam real SPI_SAMPLE_NS  = 1.0;
localparam real SPI_GAP_NS     = 100.0;

// spi_cs_n high time after each frame, down to the specification's 50 ns
real spi_gap_ns        = SPI_GAP_NS;
bit  spi_busy          = 1'b0;
real spi_fetch_time    = 0.0;
real spi_last_edge_time = 0.0;

// Two processes may share the bus, so each frame takes it first. Waiting
// callers poll, since a wait on a variable costs an evaluation in every
// simulation step.
task automatic spi_claim();
  while (spi_busy)
    #(SPI_HALF_NS);
  spi_busy = 1'b1;
endtask

// One frame of bits, MSB first. MOSI changes at the falling edge of SCLK and
// MISO is sampled just ahead of each rising edge, which is the edge after the
// one that launched it. abort_after stops the frame early with cs_n high.
task automatic spi_frame(input logic [63:0] mosi_word, input int bits, output logic [63:0] miso_word,
                         input int abort_after = 0);
  logic [63:0] data_bits;
  spi_claim();
  miso_word = '0;
  spi_cs_n  = 1'b0;
  spi_mosi  = mosi_word[bits - 1];
  #(SPI_HALF_NS);
  for (int index = bits - 1; index >= 0; index--) begin
    #(SPI_HALF_NS - SPI_SAMPLE_NS);
    miso_word[index] = spi_miso;
    #(SPI_SAMPLE_NS);
    spi_sclk = 1'b1;
    spi_last_edge_time = $realtime;
    if (bits - index == 16)
      spi_fetch_time = $realtime;
    if (abort_after != 0 && bits - index == abort_after)
      break;
    #(SPI_HALF_NS);
    spi_sclk = 1'b0;
    if (index > 0)
      spi_mosi = mosi_word[index - 1];
  end
  #(SPI_HALF_NS);
  spi_sclk = 1'b0;
  spi_cs_n = 1'b1;
  spi_mosi = 1'b0;
  #(spi_gap_ns);
  if (spi_miso !== 1'b0)
    report_error("spi_miso high with spi_cs_n high");
  spi_busy = 1'b0;

  // MISO is low outside the two data bytes of a read
  if (abort_after == 0) begin
    data_bits = '0;
    if (mosi_word[bits - 1] && bits >= 32)
      data_bits[bits - 17 -: 16] = 16'hFFFF;
    if ((miso_word & ~data_bits) != 64'd0)
      report_error($sformatf("spi_miso high outside read data: 0x%0h in a %0d-bit frame", miso_word & ~data_bits, bits));
  end
endtask

task automatic spi_write(input logic [6:0] address, input logic [15:0] data);
  logic [63:0] ignored;
  spi_frame({40'd0, 1'b0, address, data}, 24, ignored);
endtask

// A read frame has the command, one dummy byte and two data bytes
task automatic spi_read(input logic [6:0] address, output logic [15:0] data);
  logic [63:0] miso_word;
  spi_frame({32'd0, 1'b1, address, 8'h00, 16'h0000}, 32, miso_word);
  data = miso_word[15:0];
endtask

task automatic spi_expect(input logic [6:0] address, input logic [15:0] expected, input string what,
                          input logic [15:0] mask = 16'hFFFF);
  logic [15:0] data;
  spi_read(address, data);
  if ((data & mask) !== (expected & mask))
    report_error($sformatf("%s: register 0x%02h read 0x%04h, expected 0x%04h (mask 0x%04h)",
                           what, address, data, expected, mask));
endtask
