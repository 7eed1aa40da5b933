// ============================================================================
// reg_file.sv  Control and status registers behind the SPI target
// ============================================================================

module reg_file (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_request,
  input  logic        reg_write,
  input  logic [6:0]  reg_address,
  input  logic [15:0] reg_write_data,
  output logic [15:0] reg_read_data,

  // control
  output logic        enable_a,
  output logic        enable_b,
  output logic [1:0]  modulation,
  output logic        output_enable,
  output logic [3:0]  csi_shift,
  output logic [3:0]  soft_reset,
  output logic        overrun_clear_a,
  output logic        overrun_clear_b,
  output logic        irq_core,

  // branch status
  input  logic        timing_lock_a,
  input  logic        timing_lock_b,
  input  logic        lock_a,
  input  logic        lock_b,
  input  logic        clock_alive_a,
  input  logic        clock_alive_b,
  input  logic        overrun_a,
  input  logic        overrun_b,
  input  logic [15:0] frequency_a,
  input  logic [15:0] frequency_b,
  input  logic [2:0]  integer_offset_a,
  input  logic        integer_offset_pulse_a,
  input  logic [2:0]  integer_offset_b,
  input  logic        integer_offset_pulse_b,
  input  logic [27:0] noise_power_a,
  input  logic [27:0] noise_power_b,
  input  logic [1:0]  doppler_class_a,
  input  logic [1:0]  doppler_class_b,
  input  logic [15:0] symbols_out,
  input  logic        symbol_done,

  // TMCC
  input  logic [31:0] tmcc_bits,
  input  logic        frame_sync,
  input  logic [7:0]  frame_index,
  input  logic [47:0] tmcc_info,
  input  logic        tmcc_update,

  // memory BIST
  output logic        bist_start,
  output logic        bist_hold,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_pass,
  input  logic [8:0]  bist_fail_macro,
  input  logic [8:0]  bist_fail_address,
  input  logic [3:0]  bist_fail_index
);

  // --------------------------------------------------------------------------
  // Addresses
  // --------------------------------------------------------------------------
  localparam logic [6:0] ADDR_ID            = 7'h00;
  localparam logic [6:0] ADDR_REVISION      = 7'h01;
  localparam logic [6:0] ADDR_CONTROL       = 7'h02;
  localparam logic [6:0] ADDR_RESET         = 7'h03;
  localparam logic [6:0] ADDR_STATUS        = 7'h04;
  localparam logic [6:0] ADDR_IRQ_ENABLE    = 7'h05;
  localparam logic [6:0] ADDR_IRQ_STATUS    = 7'h06;
  localparam logic [6:0] ADDR_OVERRUN_CLEAR = 7'h07;
  localparam logic [6:0] ADDR_FREQ_A        = 7'h08;
  localparam logic [6:0] ADDR_FREQ_B        = 7'h09;
  localparam logic [6:0] ADDR_OFFSET        = 7'h0A;
  localparam logic [6:0] ADDR_NOISE_A       = 7'h0B;
  localparam logic [6:0] ADDR_NOISE_B       = 7'h0C;
  localparam logic [6:0] ADDR_DOPPLER       = 7'h0D;
  localparam logic [6:0] ADDR_SYMBOLS       = 7'h0E;
  localparam logic [6:0] ADDR_TMCC_BITS_LO  = 7'h10;
  localparam logic [6:0] ADDR_TMCC_BITS_HI  = 7'h11;
  localparam logic [6:0] ADDR_TMCC_STATUS   = 7'h12;
  localparam logic [6:0] ADDR_TMCC_INFO0    = 7'h13;
  localparam logic [6:0] ADDR_TMCC_INFO1    = 7'h14;
  localparam logic [6:0] ADDR_TMCC_INFO2    = 7'h15;
  localparam logic [6:0] ADDR_BIST_CONTROL  = 7'h20;
  localparam logic [6:0] ADDR_BIST_STATUS   = 7'h21;
  localparam logic [6:0] ADDR_BIST_FAIL     = 7'h22;
  localparam logic [6:0] ADDR_SCRATCH       = 7'h30;

  localparam logic [15:0] CHIP_ID       = 16'h4E44;
  localparam logic [15:0] CHIP_REVISION = 16'h0001;
  localparam logic [15:0] CONTROL_RESET = 16'h0213;

  // --------------------------------------------------------------------------
  // Write decode
  // --------------------------------------------------------------------------
  logic write_strobe;

  assign write_strobe = reg_request & reg_write;

  // --------------------------------------------------------------------------
  // Control registers
  // --------------------------------------------------------------------------
  logic [15:0] control;
  logic [3:0]  reset_bits;
  logic [6:0]  irq_enable;
  logic [15:0] scratch;
  logic [15:0] control_pending;
  logic [3:0]  reset_pending;
  logic        control_waiting;
  logic        reset_waiting;

  // CONTROL and RESET writes made during the BIST are parked and applied
  // when it ends, so the data path held for the BIST is not disturbed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control         <= CONTROL_RESET;
      reset_bits      <= '0;
      irq_enable      <= '0;
      scratch         <= '0;
      control_pending <= '0;
      reset_pending   <= '0;
      control_waiting <= 1'b0;
      reset_waiting   <= 1'b0;
    end else begin
      if (!bist_hold && control_waiting) begin
        control         <= control_pending;
        control_waiting <= 1'b0;
      end
      if (!bist_hold && reset_waiting) begin
        reset_bits    <= reset_pending;
        reset_waiting <= 1'b0;
      end

      if (write_strobe) begin
        case (reg_address)
          ADDR_CONTROL:
            if (bist_hold | bist_start) begin
              control_pending <= reg_write_data & 16'h0F1F;
              control_waiting <= 1'b1;
            end else begin
              control         <= reg_write_data & 16'h0F1F;
              control_waiting <= 1'b0;
            end
          ADDR_RESET:
            if (bist_hold | bist_start) begin
              reset_pending <= reg_write_data[3:0];
              reset_waiting <= 1'b1;
            end else begin
              reset_bits    <= reg_write_data[3:0];
              reset_waiting <= 1'b0;
            end
          ADDR_IRQ_ENABLE: irq_enable <= reg_write_data[6:0];
          ADDR_SCRATCH:    scratch    <= reg_write_data;
          default: ;
        endcase
      end
    end
  end

  assign enable_a      = control[0];
  assign enable_b      = control[1];
  assign modulation    = control[3:2];
  assign output_enable = control[4];
  assign csi_shift     = control[11:8];
  assign soft_reset    = reset_bits;

  // --------------------------------------------------------------------------
  // Overrun clear pulses
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_clear_a <= 1'b0;
      overrun_clear_b <= 1'b0;
    end else begin
      overrun_clear_a <= write_strobe && reg_address == ADDR_OVERRUN_CLEAR && reg_write_data[0];
      overrun_clear_b <= write_strobe && reg_address == ADDR_OVERRUN_CLEAR && reg_write_data[1];
    end
  end

  // --------------------------------------------------------------------------
  // Memory BIST start and hold
  // --------------------------------------------------------------------------
  // The data path stays in reset from the start until the controller reports
  // done. A start written while the controller is busy is ignored.
  logic bist_done_q;
  logic bist_finished;

  assign bist_finished = bist_done & ~bist_done_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start  <= 1'b0;
      bist_hold   <= 1'b0;
      bist_done_q <= 1'b0;
    end else begin
      bist_start  <= write_strobe && reg_address == ADDR_BIST_CONTROL && reg_write_data[0] && !bist_hold;
      bist_done_q <= bist_done;
      if (bist_start)
        bist_hold <= 1'b1;
      else if (bist_finished)
        bist_hold <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Latched integer offsets
  // --------------------------------------------------------------------------
  logic [2:0] offset_a;
  logic [2:0] offset_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_a <= '0;
      offset_b <= '0;
    end else begin
      if (integer_offset_pulse_a)
        offset_a <= integer_offset_a;
      if (integer_offset_pulse_b)
        offset_b <= integer_offset_b;
    end
  end

  // --------------------------------------------------------------------------
  // Interrupts
  // --------------------------------------------------------------------------
  logic       lock_a_q;
  logic       lock_b_q;
  logic       overrun_a_q;
  logic       overrun_b_q;
  logic [6:0] irq_event;
  logic [6:0] irq_clear;
  logic [6:0] irq_status;

  assign irq_event[0] = lock_a != lock_a_q;
  assign irq_event[1] = lock_b != lock_b_q;
  assign irq_event[2] = overrun_a & ~overrun_a_q;
  assign irq_event[3] = overrun_b & ~overrun_b_q;
  assign irq_event[4] = tmcc_update;
  assign irq_event[5] = bist_finished;
  assign irq_event[6] = symbol_done;

  assign irq_clear = (write_strobe && reg_address == ADDR_IRQ_STATUS) ? reg_write_data[6:0] : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_a_q    <= 1'b0;
      lock_b_q    <= 1'b0;
      overrun_a_q <= 1'b0;
      overrun_b_q <= 1'b0;
      irq_status  <= '0;
      irq_core    <= 1'b0;
    end else begin
      lock_a_q    <= lock_a;
      lock_b_q    <= lock_b;
      overrun_a_q <= overrun_a;
      overrun_b_q <= overrun_b;
      irq_status  <= (irq_status & ~irq_clear) | irq_event;
      irq_core    <= |(irq_status & irq_enable);
    end
  end

  // --------------------------------------------------------------------------
  // Read path
  // --------------------------------------------------------------------------
  // The address is registered first, then the selected word, so the data is
  // valid two cycles after the request.
  logic [6:0] read_address;
  logic       read_pending;
  logic [15:0] read_word;

  // NOISE saturates at 16 bits
  function automatic logic [15:0] noise_register(input logic [27:0] power);
    return (power[27:16] != 12'd0) ? 16'hFFFF : power[15:0];
  endfunction

  always_comb begin
    case (read_address)
      ADDR_ID:           read_word = CHIP_ID;
      ADDR_REVISION:     read_word = CHIP_REVISION;
      ADDR_CONTROL:      read_word = control;
      ADDR_RESET:        read_word = {12'd0, reset_bits};
      ADDR_STATUS:       read_word = {4'd0, bist_pass, bist_done, bist_busy, frame_sync,
                                      overrun_b, overrun_a, clock_alive_b, clock_alive_a,
                                      lock_b, lock_a, timing_lock_b, timing_lock_a};
      ADDR_IRQ_ENABLE:   read_word = {9'd0, irq_enable};
      ADDR_IRQ_STATUS:   read_word = {9'd0, irq_status};
      ADDR_FREQ_A:       read_word = frequency_a;
      ADDR_FREQ_B:       read_word = frequency_b;
      ADDR_OFFSET:       read_word = {9'd0, offset_b, 1'b0, offset_a};
      ADDR_NOISE_A:      read_word = noise_register(noise_power_a);
      ADDR_NOISE_B:      read_word = noise_register(noise_power_b);
      ADDR_DOPPLER:      read_word = {10'd0, doppler_class_b, 2'd0, doppler_class_a};
      ADDR_SYMBOLS:      read_word = symbols_out;
      ADDR_TMCC_BITS_LO: read_word = tmcc_bits[15:0];
      ADDR_TMCC_BITS_HI: read_word = tmcc_bits[31:16];
      ADDR_TMCC_STATUS:  read_word = {7'd0, frame_sync, frame_index};
      ADDR_TMCC_INFO0:   read_word = tmcc_info[15:0];
      ADDR_TMCC_INFO1:   read_word = tmcc_info[31:16];
      ADDR_TMCC_INFO2:   read_word = tmcc_info[47:32];
      ADDR_BIST_STATUS:  read_word = {4'd0, bist_pass, bist_done, bist_busy, bist_fail_macro};
      ADDR_BIST_FAIL:    read_word = {bist_fail_index, 3'd0, bist_fail_address};
      ADDR_SCRATCH:      read_word = scratch;
      default:           read_word = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_address  <= '0;
      read_pending  <= 1'b0;
      reg_read_data <= '0;
    end else begin
      read_pending <= reg_request & ~reg_write;
      if (reg_request & ~reg_write)
        read_address <= reg_address;
      if (read_pending)
        reg_read_data <= read_word;
    end
  end

endmodule
