// ============================================================================
// tmcc_frame_sync.sv  TMCC bit history, frame sync and information capture
// ============================================================================
module tmcc_frame_sync (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        symbol_valid,
  input  logic        place_known,
  input  logic [5:0]  symbol_step,
  input  logic        bit_valid,
  input  logic        bit_value,
  output logic [31:0] tmcc_bits,
  output logic        frame_sync,
  output logic [7:0]  frame_index,
  output logic [47:0] tmcc_info,
  output logic        tmcc_update
);

  localparam logic [15:0] SYNC_EVEN = 16'b0011010111101110;
  localparam logic [15:0] SYNC_ODD  = 16'b1100101000010001;
  localparam logic [7:0]  SYNC_LAST = 8'd16;
  localparam logic [7:0]  INFO_LAST = 8'd67;
  localparam logic [7:0]  FRAME_END = 8'd203;

  logic [46:0] history;
  logic [47:0] shifted;
  logic        match;
  logic [7:0]  next_index;
  logic [5:0]  steps_left;
  logic        landing;
  logic        landing_bit;
  logic        landing_decoded;
  logic [4:0]  run;
  logic [4:0]  next_run;

  // One place a cycle
  // A step over lost symbols shifts a 0 for each of them, so that every bit
  // keeps its place in the frame, and the decided bit comes last. The next
  // decision is a symbol away.
  assign landing    = steps_left == 6'd1;
  assign shifted    = {history, landing && landing_bit};
  assign match      = (shifted[15:0] == SYNC_EVEN) || (shifted[15:0] == SYNC_ODD);
  assign next_index = (frame_index == FRAME_END) ? 8'd0 : frame_index + 8'd1;
  assign tmcc_bits  = history[31:0];

  // Bits decoded in a row, up to 16
  // In sync, only a whole sync word of decoded bits can drop sync.
  assign next_run = !(landing && landing_decoded) ? 5'd0 : run[4] ? run : run + 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history         <= '0;
      steps_left      <= '0;
      landing_bit     <= 1'b0;
      landing_decoded <= 1'b0;
      run             <= '0;
      frame_sync      <= 1'b0;
      frame_index     <= '0;
      tmcc_info       <= '0;
      tmcc_update     <= 1'b0;
    end else begin
      tmcc_update <= 1'b0;
      if (symbol_valid) begin
        steps_left      <= symbol_step;
        landing_bit     <= bit_valid && bit_value;
        landing_decoded <= bit_valid;
        if (!place_known)
          frame_sync <= 1'b0;
      end else if (steps_left != 6'd0) begin
        steps_left  <= steps_left - 6'd1;
        history     <= shifted[46:0];
        run         <= next_run;
        frame_index <= next_index;

        // In sync, only the sync position is checked
        if (landing) begin
          if (!frame_sync) begin
            if (match) begin
              frame_index <= SYNC_LAST;
              frame_sync  <= 1'b1;
            end
          end else begin
            if (next_index == SYNC_LAST && next_run[4] && !match)
              frame_sync <= 1'b0;
            if (next_index == INFO_LAST) begin
              for (int i = 0; i < 48; i++)
                tmcc_info[i] <= shifted[47-i];
              tmcc_update <= 1'b1;
            end
          end
        end
      end
    end
  end

endmodule
