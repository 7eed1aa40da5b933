// ============================================================================
// capture_buffer.sv  Circular sample buffer of 1,536 samples
// ============================================================================
module capture_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pad_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [9:0]  in_i,
  input  logic [9:0]  in_q,
  output logic [10:0] write_index,
  input  logic        read_request,
  input  logic [8:0]  read_address,
  output logic        read_ready,
  output logic        read_valid,
  output logic [59:0] read_data,
  input  logic        bist_enable,
  input  logic        bist_request,
  input  logic        bist_write,
  input  logic [8:0]  bist_address,
  input  logic [1:0]  bist_pattern,
  input  logic        bist_check,
  input  logic [1:0]  bist_expect,
  output logic        bist_fail
);

  // --------------------------------------------------------------------------
  // Word assembly
  // --------------------------------------------------------------------------
  // The third sample of a word goes straight to the wrapper, whose input
  // registers hold the word, so the write takes the port in the cycle of
  // that sample's in_valid.
  logic [1:0]  slot;
  logic [8:0]  word_address;
  logic [19:0] sample0;
  logic [19:0] sample1;
  logic        write_now;
  logic        active;

  assign write_now = in_valid && (slot == 2'd2);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      slot         <= '0;
      word_address <= '0;
      write_index  <= '0;
      active       <= 1'b0;
    end else begin
      active <= 1'b1;
      if (in_valid) begin
        write_index <= (write_index == 11'd1535) ? 11'd0 : write_index + 11'd1;
        case (slot)
          2'd0:    slot <= 2'd1;
          2'd1:    slot <= 2'd2;
          default: begin
            word_address <= word_address + 9'd1;
            slot         <= 2'd0;
          end
        endcase
      end
    end

  // First two samples of a word on gated clocks
  logic sample0_clk;
  logic sample1_clk;

  clock_gate u_sample0_gate (
    .clk         (clk),
    .enable      (in_valid && slot == 2'd0),
    .test_enable (scan_en),
    .gated_clk   (sample0_clk)
  );

  clock_gate u_sample1_gate (
    .clk         (clk),
    .enable      (in_valid && slot == 2'd1),
    .test_enable (scan_en),
    .gated_clk   (sample1_clk)
  );

  always_ff @(posedge sample0_clk or negedge rst_n)
    if (!rst_n)
      sample0 <= '0;
    else
      sample0 <= {in_q, in_i};

  always_ff @(posedge sample1_clk or negedge rst_n)
    if (!rst_n)
      sample1 <= '0;
    else
      sample1 <= {in_q, in_i};

  // --------------------------------------------------------------------------
  // Port arbitration
  // --------------------------------------------------------------------------
  // The write always wins, so the reader sees ready low for that one cycle
  // and repeats the request. Ready does not depend on the request, so the
  // reader's handshake does not loop through this unit.
  logic        read_grant;
  logic        ram_request;
  logic [8:0]  ram_address;
  logic [63:0] ram_read_data;
  logic [2:0]  read_pipeline;

  assign read_ready  = active && !write_now;
  assign read_grant  = read_request && read_ready;
  assign ram_request = write_now || read_grant;
  assign ram_address = write_now ? word_address : read_address;

  sram_512x64 u_ram (
    .clk          (clk),
    .rst_n        (rst_n),
    .pad_rst_n    (pad_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .request      (ram_request),
    .write        (write_now),
    .address      (ram_address),
    .write_data   ({4'd0, in_q, in_i, sample1, sample0}),
    .read_data    (ram_read_data),
    .bist_enable  (bist_enable),
    .bist_request (bist_request),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail)
  );

  // read data, one register past the wrapper for the hop across the die
  logic read_clk;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_pipeline <= '0;
      read_valid    <= 1'b0;
    end else begin
      read_pipeline <= {read_pipeline[1:0], read_grant};
      read_valid    <= read_pipeline[2];
    end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pipeline[2]),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n)
    if (!rst_n)
      read_data <= '0;
    else
      read_data <= ram_read_data[59:0];

endmodule
