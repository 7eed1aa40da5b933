// ============================================================================
// fft.sv  Shared memory-based 1,024-point transform
// ============================================================================
module fft (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               pad_rst_n,
  input  logic               test_mode,
  input  logic               scan_en,

  input  logic               window_ready_a,
  input  logic        [10:0] window_start_a,
  input  logic signed  [5:0] window_move_a,
  input  logic         [1:0] window_index_a,
  input  logic               window_stepped_a,
  input  logic               window_ready_b,
  input  logic        [10:0] window_start_b,
  input  logic signed  [5:0] window_move_b,
  input  logic         [1:0] window_index_b,
  input  logic               window_stepped_b,

  output logic               read_request_a,
  output logic         [8:0] read_address_a,
  input  logic               read_ready_a,
  input  logic               read_valid_a,
  input  logic        [59:0] read_data_a,
  output logic               read_request_b,
  output logic         [8:0] read_address_b,
  input  logic               read_ready_b,
  input  logic               read_valid_b,
  input  logic        [59:0] read_data_b,

  input  logic               chest_idle_a,
  input  logic               chest_idle_b,

  output logic               out_valid,
  input  logic               out_ready,
  output logic               out_branch,
  output logic         [9:0] out_bin,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im,
  output logic               out_first,
  output logic               out_last,
  output logic signed  [5:0] out_window_move,
  output logic         [1:0] out_window_index,
  output logic               out_window_stepped,
  output logic         [3:0] out_lost_count,

  input  logic               bist_enable,
  input  logic               bist_request,
  input  logic               bist_write,
  input  logic         [8:0] bist_address,
  input  logic         [1:0] bist_pattern,
  input  logic               bist_check,
  input  logic         [1:0] bist_expect,
  output logic               bist_fail
);

  typedef enum logic [1:0] {
    IDLE      = 2'd0,
    LOAD      = 2'd1,
    TRANSFORM = 2'd2,
    UNLOAD    = 2'd3
  } state_t;

  state_t             state;
  logic               pending_a;
  logic               pending_b;
  logic        [10:0] pending_start_a;
  logic        [10:0] pending_start_b;
  logic signed  [5:0] pending_move_a;
  logic signed  [5:0] pending_move_b;
  logic         [1:0] pending_index_a;
  logic         [1:0] pending_index_b;
  logic               pending_stepped_a;
  logic               pending_stepped_b;
  logic        [15:0] pending_age_a;
  logic        [15:0] pending_age_b;
  logic         [3:0] lost_a;
  logic         [3:0] lost_b;
  logic               expire_a;
  logic               expire_b;
  logic               carry_a;
  logic               carry_b;
  logic               take_a;
  logic               take_b;
  logic        [10:0] job_start;
  logic               load_start;
  logic               transform_start;
  logic               unload_start;
  logic               load_done;
  logic               load_abort;
  logic               transform_done;
  logic               unload_done;
  logic               datapath_clk;
  logic               read_request;
  logic         [8:0] read_address;
  logic               load_request;
  logic         [8:0] load_address;
  logic        [63:0] load_write_data;
  logic               stage_request;
  logic               stage_write;
  logic         [8:0] stage_address;
  logic        [63:0] stage_write_data;
  logic               unload_request;
  logic         [8:0] unload_address;
  logic               memory_request;
  logic               memory_write;
  logic         [8:0] memory_address;
  logic        [63:0] memory_write_data;
  logic        [63:0] memory_read_data;

  // A window lost before it was taken passes its move on to the next
  function automatic logic signed [5:0] add_move(input logic signed [5:0] earlier, input logic signed [5:0] later);
    logic signed [6:0] sum;
    sum = 7'(earlier) + 7'(later);
    if (sum > 7'sd31)
      add_move = 6'sd31;
    else if (sum < -7'sd32)
      add_move = -6'sd32;
    else
      add_move = sum[5:0];
  endfunction

  // The loss count runs to 15 and then steps back to 12, so that it stays
  // exact modulo four, which the scattered-pilot phase needs.
  function automatic logic [3:0] add_loss(input logic [3:0] lost);
    add_loss = (lost == 4'd15) ? 4'd12 : lost + 4'd1;
  endfunction

  // ==========================================================================
  // Window queue, one entry a branch
  // ==========================================================================
  // A queued window is dropped after 57,344 cycles (age bits 15:13 all set),
  // ahead of the capture buffer overwriting its first word about 61,300
  // cycles after the window is ready. Windows dropped or replaced since the
  // branch's last transform are counted and their moves summed.
  assign expire_a = pending_a && (&pending_age_a[15:13]);
  assign expire_b = pending_b && (&pending_age_b[15:13]);
  assign take_a   = (state == IDLE) && pending_a && !expire_a && chest_idle_a;
  assign take_b   = (state == IDLE) && pending_b && !expire_b && chest_idle_b && !take_a;
  assign carry_a  = !take_a && (pending_a || (lost_a != 4'd0));
  assign carry_b  = !take_b && (pending_b || (lost_b != 4'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_a       <= 1'b0;
      pending_start_a <= '0;
      pending_move_a  <= '0;
      pending_index_a <= '0;
      pending_stepped_a <= 1'b0;
      pending_age_a   <= '0;
      lost_a          <= '0;
    end else begin
      if (window_ready_a) begin
        pending_a       <= 1'b1;
        pending_start_a <= window_start_a;
        pending_move_a  <= carry_a ? add_move(pending_move_a, window_move_a) : window_move_a;
        pending_index_a <= window_index_a;
        pending_stepped_a <= window_stepped_a;
        pending_age_a   <= '0;
      end else if (take_a || expire_a) begin
        pending_a <= 1'b0;
      end else if (pending_a) begin
        pending_age_a <= pending_age_a + 16'd1;
      end

      if (take_a) begin
        lost_a <= '0;
      end else if (pending_a && (window_ready_a || expire_a)) begin
        lost_a <= add_loss(lost_a);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_b       <= 1'b0;
      pending_start_b <= '0;
      pending_move_b  <= '0;
      pending_index_b <= '0;
      pending_stepped_b <= 1'b0;
      pending_age_b   <= '0;
      lost_b          <= '0;
    end else begin
      if (window_ready_b) begin
        pending_b       <= 1'b1;
        pending_start_b <= window_start_b;
        pending_move_b  <= carry_b ? add_move(pending_move_b, window_move_b) : window_move_b;
        pending_index_b <= window_index_b;
        pending_stepped_b <= window_stepped_b;
        pending_age_b   <= '0;
      end else if (take_b || expire_b) begin
        pending_b <= 1'b0;
      end else if (pending_b) begin
        pending_age_b <= pending_age_b + 16'd1;
      end

      if (take_b) begin
        lost_b <= '0;
      end else if (pending_b && (window_ready_b || expire_b)) begin
        lost_b <= add_loss(lost_b);
      end
    end
  end

  // ==========================================================================
  // Transform sequence
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= IDLE;
      out_branch      <= 1'b0;
      job_start       <= '0;
      out_window_move <= '0;
      out_window_index <= '0;
      out_window_stepped <= 1'b0;
      out_lost_count  <= '0;
      load_start      <= 1'b0;
      transform_start <= 1'b0;
      unload_start    <= 1'b0;
    end else begin
      load_start      <= 1'b0;
      transform_start <= 1'b0;
      unload_start    <= 1'b0;
      case (state)
        IDLE: begin
          if (take_a || take_b) begin
            state           <= LOAD;
            load_start      <= 1'b1;
            out_branch      <= take_b;
            job_start       <= take_b ? pending_start_b : pending_start_a;
            out_window_move <= take_b ? pending_move_b : pending_move_a;
            out_window_index <= take_b ? pending_index_b : pending_index_a;
            out_window_stepped <= take_b ? pending_stepped_b : pending_stepped_a;
            out_lost_count  <= take_b ? lost_b : lost_a;
          end
        end
        LOAD: begin
          if (load_abort) begin
            state <= IDLE;
          end else if (load_done) begin
            state           <= TRANSFORM;
            transform_start <= 1'b1;
          end
        end
        TRANSFORM: begin
          if (transform_done) begin
            state        <= UNLOAD;
            unload_start <= 1'b1;
          end
        end
        UNLOAD: begin
          if (unload_done)
            state <= IDLE;
        end
        default: state <= IDLE;
      endcase
    end
  end

  // Datapath clock runs only while a window is in progress
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (state != IDLE),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // ==========================================================================
  // Window load
  // ==========================================================================
  fft_window_loader u_window_loader (
    .clk               (datapath_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .start             (load_start),
    .window_start      (job_start),
    .read_request      (read_request),
    .read_address      (read_address),
    .read_ready        (out_branch ? read_ready_b : read_ready_a),
    .read_valid        (out_branch ? read_valid_b : read_valid_a),
    .read_data         (out_branch ? read_data_b : read_data_a),
    .memory_request    (load_request),
    .memory_address    (load_address),
    .memory_write_data (load_write_data),
    .done              (load_done),
    .abort             (load_abort)
  );

  assign read_request_a = read_request && !out_branch;
  assign read_request_b = read_request && out_branch;
  assign read_address_a = read_address;
  assign read_address_b = read_address;

  // ==========================================================================
  // Butterfly passes
  // ==========================================================================
  fft_stage u_stage (
    .clk               (datapath_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .start             (transform_start),
    .memory_request    (stage_request),
    .memory_write      (stage_write),
    .memory_address    (stage_address),
    .memory_write_data (stage_write_data),
    .memory_read_data  (memory_read_data),
    .done              (transform_done)
  );

  // ==========================================================================
  // Bin stream
  // ==========================================================================
  fft_output_buffer u_output_buffer (
    .clk              (datapath_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .start            (unload_start),
    .memory_request   (unload_request),
    .memory_address   (unload_address),
    .memory_read_data (memory_read_data),
    .out_valid        (out_valid),
    .out_ready        (out_ready),
    .out_bin          (out_bin),
    .out_re           (out_re),
    .out_im           (out_im),
    .out_first        (out_first),
    .out_last         (out_last),
    .done             (unload_done)
  );

  // ==========================================================================
  // Work memory
  // ==========================================================================
  always_comb begin
    case (state)
      LOAD: begin
        memory_request    = load_request;
        memory_write      = 1'b1;
        memory_address    = load_address;
        memory_write_data = load_write_data;
      end
      TRANSFORM: begin
        memory_request    = stage_request;
        memory_write      = stage_write;
        memory_address    = stage_address;
        memory_write_data = stage_write_data;
      end
      UNLOAD: begin
        memory_request    = unload_request;
        memory_write      = 1'b0;
        memory_address    = unload_address;
        memory_write_data = '0;
      end
      default: begin
        memory_request    = 1'b0;
        memory_write      = 1'b0;
        memory_address    = '0;
        memory_write_data = '0;
      end
    endcase
  end

  sram_512x64 u_work_ram (
    .clk          (clk),
    .rst_n        (rst_n),
    .pad_rst_n    (pad_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .request      (memory_request),
    .write        (memory_write),
    .address      (memory_address),
    .write_data   (memory_write_data),
    .read_data    (memory_read_data),
    .bist_enable  (bist_enable),
    .bist_request (bist_request),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail)
  );

endmodule
