// ============================================================================
// out_interface.sv  Output FIFO and byte registers on the divided clock
// ============================================================================

module out_interface (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       out_reg_clk,
  input  logic       out_rst_n,
  input  logic       pad_rst_n,
  input  logic       byte_valid,
  output logic       byte_ready,
  input  logic [7:0] byte_data,
  input  logic       test_mode,
  input  logic [7:0] scan_out,
  output logic [7:0] out_data_core,
  output logic       out_valid_core
);

  // --------------------------------------------------------------------------
  // FIFO write side (clk)
  // --------------------------------------------------------------------------
  // out_reg_clk is clk divided by four, so the pointers cross between the two
  // as timed synchronous paths.
  localparam int DEPTH = 8;

  logic [7:0] storage [DEPTH];
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [3:0] fill;
  logic       running;
  logic       push;

  assign fill       = write_pointer - read_pointer;
  assign byte_ready = running & (fill != 4'(DEPTH));
  assign push       = byte_valid & byte_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running       <= 1'b0;
      write_pointer <= '0;
      for (int i = 0; i < DEPTH; i++)
        storage[i] <= '0;
    end else begin
      running <= 1'b1;
      if (push) begin
        storage[write_pointer[2:0]] <= byte_data;
        write_pointer               <= write_pointer + 4'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output registers (out_reg_clk)
  // --------------------------------------------------------------------------
  // The pad reset clears the pins at once. The output reset is taken at the
  // registers' own edge, so that the pins change only as out_clk falls.
  logic [7:0] out_byte;
  logic       out_valid;

  always_ff @(posedge out_reg_clk or negedge pad_rst_n) begin
    if (!pad_rst_n) begin
      read_pointer <= '0;
      out_byte     <= '0;
      out_valid    <= 1'b0;
    end else if (!out_rst_n) begin
      read_pointer <= '0;
      out_byte     <= '0;
      out_valid    <= 1'b0;
    end else if (write_pointer != read_pointer) begin
      read_pointer <= read_pointer + 4'd1;
      out_byte     <= storage[read_pointer[2:0]];
      out_valid    <= 1'b1;
    end else begin
      out_valid <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Pads
  // --------------------------------------------------------------------------
  assign out_data_core  = test_mode ? scan_out : out_byte;
  assign out_valid_core = out_valid;

endmodule
