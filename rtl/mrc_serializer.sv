// ============================================================================
// mrc_serializer.sv  Frame header, soft bytes and output byte register
// ============================================================================
module mrc_serializer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic [7:0]         header_counter,
  input  logic [7:0]         header_flags,
  input  logic [1:0]         modulation,
  input  logic               enable,
  input  logic               csi_write,
  input  logic [7:0]         csi_value,
  input  logic               re_write,
  input  logic signed [11:0] re_value,
  input  logic               im_write,
  input  logic signed [11:0] im_value,
  output logic               record_full,
  output logic               byte_valid,
  input  logic               byte_ready,
  output logic [7:0]         byte_data,
  output logic               frame_start,
  output logic               done
);

  localparam logic [8:0] LAST_RECORD = 9'd383;

  // ==========================================================================
  // Record buffers
  // ==========================================================================
  // The combiner writes the next record while the previous one is sent.
  logic [7:0]         next_csi;
  logic signed [11:0] next_re;
  logic signed [11:0] next_im;
  logic [7:0]         send_csi;
  logic signed [11:0] send_re;
  logic signed [11:0] send_im;
  logic               sending;
  logic [2:0]         byte_index;
  logic [8:0]         record_count;
  logic               in_frame;
  logic [2:0]         header_index;
  logic               byte_last;

  logic [2:0]         last_index;
  logic               header_pending;
  logic               sink;
  logic               emit;
  logic               record_end;
  logic               frame_end;
  logic               take_record;
  logic [7:0]         next_byte;
  logic [7:0]         header_byte;
  logic [7:0]         record_byte;
  logic [2:0]         soft_bit;

  assign last_index     = {modulation, 1'b0} + 3'd2;
  assign header_pending = in_frame && (header_index != 3'd4);
  assign sink           = !enable || !byte_valid || byte_ready;
  assign emit           = sink && (header_pending || (in_frame && sending));
  assign record_end     = emit && !header_pending && (byte_index == last_index);
  assign frame_end      = record_end && (record_count == LAST_RECORD);
  assign take_record    = record_full && (!sending || record_end);

  // ==========================================================================
  // Byte selection
  // ==========================================================================
  assign soft_bit = byte_index - 3'd1;

  always_comb begin
    case (header_index)
      3'd0:    header_byte = 8'hB8;
      3'd1:    header_byte = header_counter;
      3'd2:    header_byte = header_flags;
      default: header_byte = {5'd0, last_index + 3'd1};
    endcase

    if (byte_index == 3'd0)
      record_byte = send_csi;
    else
      record_byte = soft_byte(soft_bit[0] ? send_im : send_re, soft_bit[2:1]);

    next_byte = header_pending ? header_byte : record_byte;
  end

  // ==========================================================================
  // Sequencing
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_csi     <= '0;
      next_re      <= '0;
      next_im      <= '0;
      record_full  <= 1'b0;
      send_csi     <= '0;
      send_re      <= '0;
      send_im      <= '0;
      sending      <= 1'b0;
      byte_index   <= '0;
      record_count <= '0;
      in_frame     <= 1'b0;
      header_index <= 3'd4;
      byte_valid   <= 1'b0;
      byte_data    <= '0;
      frame_start  <= 1'b0;
      byte_last    <= 1'b0;
      done         <= 1'b0;
    end else begin
      done <= 1'b0;

      // Next record from the combiner
      if (csi_write)
        next_csi <= csi_value;
      if (re_write)
        next_re <= re_value;
      if (im_write)
        next_im <= im_value;
      if (im_write)
        record_full <= 1'b1;
      else if (take_record)
        record_full <= 1'b0;

      // Record being sent
      if (take_record) begin
        send_csi   <= next_csi;
        send_re    <= next_re;
        send_im    <= next_im;
        sending    <= 1'b1;
        byte_index <= '0;
      end else if (record_end) begin
        sending <= 1'b0;
      end else if (emit && !header_pending) begin
        byte_index <= byte_index + 3'd1;
      end

      // Frame
      if (start) begin
        in_frame     <= 1'b1;
        header_index <= '0;
        record_count <= '0;
      end else begin
        if (emit && header_pending)
          header_index <= header_index + 3'd1;
        if (record_end)
          record_count <= record_count + 9'd1;
      end

      // Output register; with the output disabled the bytes are dropped here
      if (emit && enable) begin
        byte_valid  <= 1'b1;
        byte_data   <= next_byte;
        frame_start <= header_pending && (header_index == 3'd0);
        byte_last   <= frame_end;
      end else if (byte_ready) begin
        byte_valid <= 1'b0;
      end

      if ((enable && byte_valid && byte_ready && byte_last) || (!enable && frame_end)) begin
        in_frame <= 1'b0;
        done     <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Soft byte of one axis value in quarter steps
  // ==========================================================================
  // Level 0 is the sign bit, levels 1 and 2 the magnitude bits of 16QAM and
  // 64QAM. A magnitude bit is positive (bit 0) beyond its threshold, so that
  // 16QAM sends 0000 at (+3, +3). Each is rounded to the nearest step and
  // saturated to 8 bits.
  function automatic logic [7:0] soft_byte(input logic signed [11:0] value,
                                           input logic [1:0]         level);
    logic signed [13:0] wide;
    logic signed [13:0] magnitude;
    logic signed [13:0] distance;
    logic signed [13:0] scaled;
    wide      = 14'(value);
    magnitude = (wide < 0) ? -wide : wide;
    distance  = (magnitude >= 14'sd256) ? magnitude - 14'sd256 : 14'sd256 - magnitude;
    case (level)
      2'd0:    scaled = (wide + 14'sd2) >>> 2;
      2'd1:    scaled = (magnitude - 14'sd254) >>> 2;
      default: scaled = (distance - 14'sd126) >>> 2;
    endcase
    if (scaled > 14'sd127)
      return 8'h7F;
    else if (scaled < -14'sd128)
      return 8'h80;
    else
      return scaled[7:0];
  endfunction

endmodule
