// ============================================================================
// noni_demod.sv  Chip top with pad ring and units
// ============================================================================

module noni_demod #(
  parameter int INTERP_TAPS = 6
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       irq,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       scan_clk,
  input  logic       adc_a_clk,
  input  logic [9:0] adc_a_data,
  input  logic       adc_b_clk,
  input  logic [9:0] adc_b_data,
  output logic       out_clk,
  output logic [7:0] out_data,
  output logic       out_valid
);

  // ==========================================================================
  // Pad ring
  // ==========================================================================
  logic       clk_core;
  logic       rst_n_core;
  logic       spi_sclk_core;
  logic       spi_cs_n_core;
  logic       spi_mosi_core;
  logic       spi_miso_core;
  logic       irq_core;
  logic       test_mode_core;
  logic       scan_en_core;
  logic       scan_clk_core;
  logic       adc_a_clk_core;
  logic [9:0] adc_a_data_core;
  logic       adc_b_clk_core;
  logic [9:0] adc_b_data_core;
  logic       out_clk_core;
  logic [7:0] out_data_core;
  logic       out_valid_core;

  // --------------------------------------------------------------------------
  // North pads
  // --------------------------------------------------------------------------
  sg13g2_IOPadIn u_pad_clk (
    .pad (clk),
    .p2c (clk_core)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n),
    .p2c (rst_n_core)
  );

  sg13g2_IOPadIn u_pad_spi_sclk (
    .pad (spi_sclk),
    .p2c (spi_sclk_core)
  );

  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad (spi_cs_n),
    .p2c (spi_cs_n_core)
  );

  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad (spi_mosi),
    .p2c (spi_mosi_core)
  );

  sg13g2_IOPadOut16mA u_pad_spi_miso (
    .pad (spi_miso),
    .c2p (spi_miso_core)
  );

  sg13g2_IOPadOut16mA u_pad_irq (
    .pad (irq),
    .c2p (irq_core)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode),
    .p2c (test_mode_core)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en),
    .p2c (scan_en_core)
  );

  sg13g2_IOPadIn u_pad_scan_clk (
    .pad (scan_clk),
    .p2c (scan_clk_core)
  );

  // --------------------------------------------------------------------------
  // West pads
  // --------------------------------------------------------------------------
  sg13g2_IOPadIn u_pad_adc_a_clk (
    .pad (adc_a_clk),
    .p2c (adc_a_clk_core)
  );

  sg13g2_IOPadIn u_pad_adc_a_data_0 (
    .pad (adc_a_data[0]),
    .p2c (adc_a_data_core[0])
  );

  sg13g2_IOPadIn u_pad_adc_a_data_1 (
    .pad (adc_a_data[1]),
    .p2c (adc_a_data_core[1])
  );

  sg13g2_IOPadIn u_pad_adc_a_data_2 (
    .pad (adc_a_data[2]),
    .p2c (adc_a_data_core[2])
  );

  sg13g2_IOPadIn u_pad_adc_a_data_3 (
    .pad (adc_a_data[3]),
    .p2c (adc_a_data_core[3])
  );

  sg13g2_IOPadIn u_pad_adc_a_data_4 (
    .pad (adc_a_data[4]),
    .p2c (adc_a_data_core[4])
  );

  sg13g2_IOPadIn u_pad_adc_a_data_5 (
    .pad (adc_a_data[5]),
    .p2c (adc_a_data_core[5])
  );

  sg13g2_IOPadIn u_pad_adc_a_data_6 (
    .pad (adc_a_data[6]),
    .p2c (adc_a_data_core[6])
  );

  sg13g2_IOPadIn u_pad_adc_a_data_7 (
    .pad (adc_a_data[7]),
    .p2c (adc_a_data_core[7])
  );

  sg13g2_IOPadIn u_pad_adc_a_data_8 (
    .pad (adc_a_data[8]),
    .p2c (adc_a_data_core[8])
  );

  sg13g2_IOPadIn u_pad_adc_a_data_9 (
    .pad (adc_a_data[9]),
    .p2c (adc_a_data_core[9])
  );

  // --------------------------------------------------------------------------
  // South pads
  // --------------------------------------------------------------------------
  sg13g2_IOPadIn u_pad_adc_b_clk (
    .pad (adc_b_clk),
    .p2c (adc_b_clk_core)
  );

  sg13g2_IOPadIn u_pad_adc_b_data_0 (
    .pad (adc_b_data[0]),
    .p2c (adc_b_data_core[0])
  );

  sg13g2_IOPadIn u_pad_adc_b_data_1 (
    .pad (adc_b_data[1]),
    .p2c (adc_b_data_core[1])
  );

  sg13g2_IOPadIn u_pad_adc_b_data_2 (
    .pad (adc_b_data[2]),
    .p2c (adc_b_data_core[2])
  );

  sg13g2_IOPadIn u_pad_adc_b_data_3 (
    .pad (adc_b_data[3]),
    .p2c (adc_b_data_core[3])
  );

  sg13g2_IOPadIn u_pad_adc_b_data_4 (
    .pad (adc_b_data[4]),
    .p2c (adc_b_data_core[4])
  );

  sg13g2_IOPadIn u_pad_adc_b_data_5 (
    .pad (adc_b_data[5]),
    .p2c (adc_b_data_core[5])
  );

  sg13g2_IOPadIn u_pad_adc_b_data_6 (
    .pad (adc_b_data[6]),
    .p2c (adc_b_data_core[6])
  );

  sg13g2_IOPadIn u_pad_adc_b_data_7 (
    .pad (adc_b_data[7]),
    .p2c (adc_b_data_core[7])
  );

  sg13g2_IOPadIn u_pad_adc_b_data_8 (
    .pad (adc_b_data[8]),
    .p2c (adc_b_data_core[8])
  );

  sg13g2_IOPadIn u_pad_adc_b_data_9 (
    .pad (adc_b_data[9]),
    .p2c (adc_b_data_core[9])
  );

  // --------------------------------------------------------------------------
  // East pads
  // --------------------------------------------------------------------------
  sg13g2_IOPadOut16mA u_pad_out_clk (
    .pad (out_clk),
    .c2p (out_clk_core)
  );

  sg13g2_IOPadOut16mA u_pad_out_data_0 (
    .pad (out_data[0]),
    .c2p (out_data_core[0])
  );

  sg13g2_IOPadOut16mA u_pad_out_data_1 (
    .pad (out_data[1]),
    .c2p (out_data_core[1])
  );

  sg13g2_IOPadOut16mA u_pad_out_data_2 (
    .pad (out_data[2]),
    .c2p (out_data_core[2])
  );

  sg13g2_IOPadOut16mA u_pad_out_data_3 (
    .pad (out_data[3]),
    .c2p (out_data_core[3])
  );

  sg13g2_IOPadOut16mA u_pad_out_data_4 (
    .pad (out_data[4]),
    .c2p (out_data_core[4])
  );

  sg13g2_IOPadOut16mA u_pad_out_data_5 (
    .pad (out_data[5]),
    .c2p (out_data_core[5])
  );

  sg13g2_IOPadOut16mA u_pad_out_data_6 (
    .pad (out_data[6]),
    .c2p (out_data_core[6])
  );

  sg13g2_IOPadOut16mA u_pad_out_data_7 (
    .pad (out_data[7]),
    .c2p (out_data_core[7])
  );

  sg13g2_IOPadOut16mA u_pad_out_valid (
    .pad (out_valid),
    .c2p (out_valid_core)
  );

  // --------------------------------------------------------------------------
  // Supply pads
  // --------------------------------------------------------------------------
  (* keep *) sg13g2_IOPadVdd    u_pad_vdd_w ();
  (* keep *) sg13g2_IOPadVdd    u_pad_vdd_s ();
  (* keep *) sg13g2_IOPadVdd    u_pad_vdd_e0 ();
  (* keep *) sg13g2_IOPadVdd    u_pad_vdd_e1 ();
  (* keep *) sg13g2_IOPadVdd    u_pad_vdd_n ();
  (* keep *) sg13g2_IOPadVss    u_pad_vss_w ();
  (* keep *) sg13g2_IOPadVss    u_pad_vss_s ();
  (* keep *) sg13g2_IOPadVss    u_pad_vss_e ();
  (* keep *) sg13g2_IOPadVss    u_pad_vss_n0 ();
  (* keep *) sg13g2_IOPadVss    u_pad_vss_n1 ();
  (* keep *) sg13g2_IOPadIOVdd  u_pad_iovdd_w ();
  (* keep *) sg13g2_IOPadIOVdd  u_pad_iovdd_s ();
  (* keep *) sg13g2_IOPadIOVdd  u_pad_iovdd_e ();
  (* keep *) sg13g2_IOPadIOVdd  u_pad_iovdd_n ();
  (* keep *) sg13g2_IOPadIOVss  u_pad_iovss_w ();
  (* keep *) sg13g2_IOPadIOVss  u_pad_iovss_s ();
  (* keep *) sg13g2_IOPadIOVss  u_pad_iovss_e ();
  (* keep *) sg13g2_IOPadIOVss  u_pad_iovss_n ();

  // ==========================================================================
  // Clocks, resets and test control
  // ==========================================================================
  logic [3:0] scan_group_clk;
  logic [7:0] scan_out;
  logic       clk_g0;
  logic       clk_g1;
  logic       clk_g2;
  logic       clk_g3;
  logic       adc_a_clk_rise;
  logic       adc_a_clk_fall;
  logic       adc_b_clk_rise;
  logic       adc_b_clk_fall;
  logic       spi_clk;
  logic       spi_out_clk;
  logic       out_reg_clk;
  logic       rst_core_n;
  logic       rst_adc_a_n;
  logic       rst_adc_b_n;
  logic       rst_front_a_source_n;
  logic       rst_front_b_source_n;
  logic       rst_back_source_n;
  logic       rst_out_n;

  logic       enable_a;
  logic       enable_b;
  logic [1:0] modulation;
  logic       output_enable;
  logic [3:0] csi_shift;
  logic [3:0] soft_reset;
  logic       bist_hold;

  test_control u_test (
    .scan_clk       (scan_clk_core),
    .scan_en        (scan_en_core),
    .scan_group_clk (scan_group_clk),
    .scan_out       (scan_out)
  );

  clock_reset u_clkrst (
    .clk            (clk_core),
    .rst_n          (rst_n_core),
    .adc_a_clk      (adc_a_clk_core),
    .adc_b_clk      (adc_b_clk_core),
    .spi_sclk       (spi_sclk_core),
    .test_mode      (test_mode_core),
    .scan_group_clk (scan_group_clk),
    .enable_a       (enable_a),
    .enable_b       (enable_b),
    .soft_reset     (soft_reset),
    .bist_hold      (bist_hold),
    .clk_g0         (clk_g0),
    .clk_g1         (clk_g1),
    .clk_g2         (clk_g2),
    .clk_g3         (clk_g3),
    .adc_a_clk_rise (adc_a_clk_rise),
    .adc_a_clk_fall (adc_a_clk_fall),
    .adc_b_clk_rise (adc_b_clk_rise),
    .adc_b_clk_fall (adc_b_clk_fall),
    .spi_clk        (spi_clk),
    .spi_out_clk    (spi_out_clk),
    .out_reg_clk    (out_reg_clk),
    .out_clk_pad    (out_clk_core),
    .rst_core_n     (rst_core_n),
    .rst_adc_a_n    (rst_adc_a_n),
    .rst_adc_b_n    (rst_adc_b_n),
    .rst_front_a_n  (rst_front_a_source_n),
    .rst_front_b_n  (rst_front_b_source_n),
    .rst_back_n     (rst_back_source_n),
    .rst_out_n      (rst_out_n)
  );

  // --------------------------------------------------------------------------
  // Unit reset synchronizers
  // --------------------------------------------------------------------------
  // Each unit re-times its released reset on its own group clock, so that its
  // recovery paths start at a local flop instead of crossing the die from
  // u_clkrst. Every local stage adds the same two cycles, so units of one
  // reset still leave it in the same cycle.
  logic rst_front_a_n;
  logic rst_front_b_n;
  logic rst_fft_n;
  logic rst_chest_a_n;
  logic rst_chest_b_n;
  logic rst_finterp_n;
  logic rst_mrc_n;
  logic rst_tmcc_n;

  sync_reset u_rst_front_a (
    .clk        (clk_g3),
    .rst_n      (rst_front_a_source_n),
    .test_mode  (test_mode_core),
    .rst_sync_n (rst_front_a_n)
  );

  sync_reset u_rst_front_b (
    .clk        (clk_g2),
    .rst_n      (rst_front_b_source_n),
    .test_mode  (test_mode_core),
    .rst_sync_n (rst_front_b_n)
  );

  sync_reset u_rst_fft (
    .clk        (clk_g1),
    .rst_n      (rst_back_source_n),
    .test_mode  (test_mode_core),
    .rst_sync_n (rst_fft_n)
  );

  sync_reset u_rst_chest_a (
    .clk        (clk_g1),
    .rst_n      (rst_back_source_n),
    .test_mode  (test_mode_core),
    .rst_sync_n (rst_chest_a_n)
  );

  sync_reset u_rst_chest_b (
    .clk        (clk_g2),
    .rst_n      (rst_back_source_n),
    .test_mode  (test_mode_core),
    .rst_sync_n (rst_chest_b_n)
  );

  sync_reset u_rst_finterp (
    .clk        (clk_g0),
    .rst_n      (rst_back_source_n),
    .test_mode  (test_mode_core),
    .rst_sync_n (rst_finterp_n)
  );

  sync_reset u_rst_mrc (
    .clk        (clk_g0),
    .rst_n      (rst_back_source_n),
    .test_mode  (test_mode_core),
    .rst_sync_n (rst_mrc_n)
  );

  sync_reset u_rst_tmcc (
    .clk        (clk_g3),
    .rst_n      (rst_back_source_n),
    .test_mode  (test_mode_core),
    .rst_sync_n (rst_tmcc_n)
  );

  // ==========================================================================
  // Memory BIST
  // ==========================================================================
  // Macro order: corr A, corr B, capture A, capture B, transform, history A0,
  // history A1, history B0, history B1.
  logic       bist_start;
  logic       bist_busy;
  logic       bist_done;
  logic       bist_pass;
  logic [8:0] bist_fail_macro;
  logic [8:0] bist_fail_address;
  logic [3:0] bist_fail_index;
  logic [8:0] bist_enable;
  logic [8:0] bist_request;
  logic       bist_write;
  logic [8:0] bist_address;
  logic [1:0] bist_pattern;
  logic [8:0] bist_check;
  logic [1:0] bist_expect;
  logic [8:0] bist_fail;

  mbist u_mbist (
    .clk          (clk_g3),
    .rst_n        (rst_core_n),
    .start        (bist_start),
    .busy         (bist_busy),
    .done         (bist_done),
    .pass         (bist_pass),
    .fail_macro   (bist_fail_macro),
    .fail_address (bist_fail_address),
    .fail_index   (bist_fail_index),
    .bist_enable  (bist_enable),
    .bist_request (bist_request),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail)
  );

  // ==========================================================================
  // Branch A front end (group 3)
  // ==========================================================================
  logic        sample_valid_a;
  logic [9:0]  sample_i_a;
  logic [9:0]  sample_q_a;
  logic        overrun_a;
  logic        overrun_clear_a;
  logic        segment_valid_a;
  logic [9:0]  segment_i_a;
  logic [9:0]  segment_q_a;
  logic        derotated_valid_a;
  logic [9:0]  derotated_i_a;
  logic [9:0]  derotated_q_a;
  logic signed [19:0] frac_word_a;
  logic signed [19:0] frequency_word_a;
  logic signed [2:0]  nco_offset_a;
  logic        nco_offset_pulse_a;
  logic        nco_rotation_valid_a;
  logic signed [10:0] nco_rotation_step_a;
  logic [1:0]  nco_rotation_window_a;
  logic [10:0] write_index_a;
  logic        timing_lock_a;
  logic        window_ready_a;
  logic [10:0] window_start_a;
  logic signed [5:0] window_move_a;
  logic [1:0]  window_index_a;
  logic        window_stepped_a;
  logic        cap_read_request_a;
  logic [8:0]  cap_read_address_a;
  logic        cap_read_ready_a;
  logic        cap_read_valid_a;
  logic [59:0] cap_read_data_a;

  adc_capture u_adc_a (
    .adc_clk_rise  (adc_a_clk_rise),
    .adc_clk_fall  (adc_a_clk_fall),
    .adc_rst_n     (rst_adc_a_n),
    .adc_data      (adc_a_data_core),
    .clk           (clk_g3),
    .rst_n         (rst_front_a_n),
    .overrun_clear (overrun_clear_a),
    .sample_valid  (sample_valid_a),
    .sample_i      (sample_i_a),
    .sample_q      (sample_q_a),
    .overrun       (overrun_a)
  );

  decimator u_dec_a (
    .clk       (clk_g3),
    .rst_n     (rst_front_a_n),
    .in_valid  (sample_valid_a),
    .in_i      (sample_i_a),
    .in_q      (sample_q_a),
    .out_valid (segment_valid_a),
    .out_i     (segment_i_a),
    .out_q     (segment_q_a)
  );

  nco_derotator u_nco_a (
    .clk                  (clk_g3),
    .rst_n                (rst_front_a_n),
    .scan_en              (scan_en_core),
    .in_valid             (segment_valid_a),
    .in_i                 (segment_i_a),
    .in_q                 (segment_q_a),
    .frac_word            (frac_word_a),
    .integer_offset       (nco_offset_a),
    .integer_offset_pulse (nco_offset_pulse_a),
    .out_valid            (derotated_valid_a),
    .out_i                (derotated_i_a),
    .out_q                (derotated_q_a),
    .frequency_word       (frequency_word_a)
  );

  gi_correlator u_corr_a (
    .clk          (clk_g3),
    .rst_n        (rst_front_a_n),
    .pad_rst_n    (rst_core_n),
    .test_mode    (test_mode_core),
    .scan_en      (scan_en_core),
    .in_valid     (derotated_valid_a),
    .in_i         (derotated_i_a),
    .in_q         (derotated_q_a),
    .write_index  (write_index_a),
    .frequency_step (nco_offset_pulse_a),
    .rotation_valid (nco_rotation_valid_a),
    .rotation_step  (nco_rotation_step_a),
    .rotation_window (nco_rotation_window_a),
    .bist_enable  (bist_enable[0]),
    .bist_request (bist_request[0]),
    .bist_write   (bist_write),
    .bist_address (bist_address[7:0]),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check[0]),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail[0]),
    .frac_word    (frac_word_a),
    .timing_lock  (timing_lock_a),
    .window_ready (window_ready_a),
    .window_start (window_start_a),
    .window_move  (window_move_a),
    .window_index (window_index_a),
    .window_stepped (window_stepped_a)
  );

  capture_buffer u_cap_a (
    .clk          (clk_g3),
    .rst_n        (rst_front_a_n),
    .pad_rst_n    (rst_core_n),
    .test_mode    (test_mode_core),
    .scan_en      (scan_en_core),
    .in_valid     (derotated_valid_a),
    .in_i         (derotated_i_a),
    .in_q         (derotated_q_a),
    .write_index  (write_index_a),
    .read_request (cap_read_request_a),
    .read_address (cap_read_address_a),
    .read_ready   (cap_read_ready_a),
    .read_valid   (cap_read_valid_a),
    .read_data    (cap_read_data_a),
    .bist_enable  (bist_enable[2]),
    .bist_request (bist_request[2]),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check[2]),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail[2])
  );

  // ==========================================================================
  // Branch B front end (group 2)
  // ==========================================================================
  logic        sample_valid_b;
  logic [9:0]  sample_i_b;
  logic [9:0]  sample_q_b;
  logic        overrun_b;
  logic        overrun_clear_b;
  logic        segment_valid_b;
  logic [9:0]  segment_i_b;
  logic [9:0]  segment_q_b;
  logic        derotated_valid_b;
  logic [9:0]  derotated_i_b;
  logic [9:0]  derotated_q_b;
  logic signed [19:0] frac_word_b;
  logic signed [19:0] frequency_word_b;
  logic signed [2:0]  nco_offset_b;
  logic        nco_offset_pulse_b;
  logic        nco_rotation_valid_b;
  logic signed [10:0] nco_rotation_step_b;
  logic [1:0]  nco_rotation_window_b;
  logic [10:0] write_index_b;
  logic        timing_lock_b;
  logic        window_ready_b;
  logic [10:0] window_start_b;
  logic signed [5:0] window_move_b;
  logic [1:0]  window_index_b;
  logic        window_stepped_b;
  logic        cap_read_request_b;
  logic [8:0]  cap_read_address_b;
  logic        cap_read_ready_b;
  logic        cap_read_valid_b;
  logic [59:0] cap_read_data_b;

  adc_capture u_adc_b (
    .adc_clk_rise  (adc_b_clk_rise),
    .adc_clk_fall  (adc_b_clk_fall),
    .adc_rst_n     (rst_adc_b_n),
    .adc_data      (adc_b_data_core),
    .clk           (clk_g2),
    .rst_n         (rst_front_b_n),
    .overrun_clear (overrun_clear_b),
    .sample_valid  (sample_valid_b),
    .sample_i      (sample_i_b),
    .sample_q      (sample_q_b),
    .overrun       (overrun_b)
  );

  decimator u_dec_b (
    .clk       (clk_g2),
    .rst_n     (rst_front_b_n),
    .in_valid  (sample_valid_b),
    .in_i      (sample_i_b),
    .in_q      (sample_q_b),
    .out_valid (segment_valid_b),
    .out_i     (segment_i_b),
    .out_q     (segment_q_b)
  );

  nco_derotator u_nco_b (
    .clk                  (clk_g2),
    .rst_n                (rst_front_b_n),
    .scan_en              (scan_en_core),
    .in_valid             (segment_valid_b),
    .in_i                 (segment_i_b),
    .in_q                 (segment_q_b),
    .frac_word            (frac_word_b),
    .integer_offset       (nco_offset_b),
    .integer_offset_pulse (nco_offset_pulse_b),
    .out_valid            (derotated_valid_b),
    .out_i                (derotated_i_b),
    .out_q                (derotated_q_b),
    .frequency_word       (frequency_word_b)
  );

  gi_correlator u_corr_b (
    .clk          (clk_g2),
    .rst_n        (rst_front_b_n),
    .pad_rst_n    (rst_core_n),
    .test_mode    (test_mode_core),
    .scan_en      (scan_en_core),
    .in_valid     (derotated_valid_b),
    .in_i         (derotated_i_b),
    .in_q         (derotated_q_b),
    .write_index  (write_index_b),
    .frequency_step (nco_offset_pulse_b),
    .rotation_valid (nco_rotation_valid_b),
    .rotation_step  (nco_rotation_step_b),
    .rotation_window (nco_rotation_window_b),
    .bist_enable  (bist_enable[1]),
    .bist_request (bist_request[1]),
    .bist_write   (bist_write),
    .bist_address (bist_address[7:0]),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check[1]),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail[1]),
    .frac_word    (frac_word_b),
    .timing_lock  (timing_lock_b),
    .window_ready (window_ready_b),
    .window_start (window_start_b),
    .window_move  (window_move_b),
    .window_index (window_index_b),
    .window_stepped (window_stepped_b)
  );

  capture_buffer u_cap_b (
    .clk          (clk_g2),
    .rst_n        (rst_front_b_n),
    .pad_rst_n    (rst_core_n),
    .test_mode    (test_mode_core),
    .scan_en      (scan_en_core),
    .in_valid     (derotated_valid_b),
    .in_i         (derotated_i_b),
    .in_q         (derotated_q_b),
    .write_index  (write_index_b),
    .read_request (cap_read_request_b),
    .read_address (cap_read_address_b),
    .read_ready   (cap_read_ready_b),
    .read_valid   (cap_read_valid_b),
    .read_data    (cap_read_data_b),
    .bist_enable  (bist_enable[3]),
    .bist_request (bist_request[3]),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check[3]),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail[3])
  );

  // ==========================================================================
  // Hops between front ends and back end
  // ==========================================================================
  // Slow signals between the branch bands and the centre get one register
  // stage, clocked in the group of the receiving unit. Window fields travel
  // together, so they stay aligned.
  logic        fft_window_ready_a;
  logic [10:0] fft_window_start_a;
  logic signed [5:0] fft_window_move_a;
  logic [1:0]  fft_window_index_a;
  logic        fft_window_stepped_a;
  logic        fft_window_ready_b;
  logic [10:0] fft_window_start_b;
  logic signed [5:0] fft_window_move_b;
  logic [1:0]  fft_window_index_b;
  logic        fft_window_stepped_b;
  logic        chest_seg_tick_a;
  logic        chest_timing_lock_a;
  logic        chest_seg_tick_b;
  logic        chest_timing_lock_b;
  logic signed [2:0] integer_offset_a;
  logic        integer_offset_pulse_a;
  logic        rotation_valid_a;
  logic signed [10:0] rotation_step_a;
  logic [1:0]  rotation_window_a;
  logic signed [2:0] integer_offset_b;
  logic        integer_offset_pulse_b;
  logic        rotation_valid_b;
  logic signed [10:0] rotation_step_b;
  logic [1:0]  rotation_window_b;

  pipeline_register #(.WIDTH(21)) u_hop_window_a (
    .clk   (clk_g1),
    .rst_n (rst_fft_n),
    .d     ({window_ready_a, window_start_a, window_move_a, window_index_a, window_stepped_a}),
    .q     ({fft_window_ready_a, fft_window_start_a, fft_window_move_a, fft_window_index_a,
             fft_window_stepped_a})
  );

  pipeline_register #(.WIDTH(21)) u_hop_window_b (
    .clk   (clk_g1),
    .rst_n (rst_fft_n),
    .d     ({window_ready_b, window_start_b, window_move_b, window_index_b, window_stepped_b}),
    .q     ({fft_window_ready_b, fft_window_start_b, fft_window_move_b, fft_window_index_b,
             fft_window_stepped_b})
  );

  pipeline_register #(.WIDTH(2)) u_hop_tick_a (
    .clk   (clk_g1),
    .rst_n (rst_chest_a_n),
    .d     ({segment_valid_a, timing_lock_a}),
    .q     ({chest_seg_tick_a, chest_timing_lock_a})
  );

  pipeline_register #(.WIDTH(2)) u_hop_tick_b (
    .clk   (clk_g2),
    .rst_n (rst_chest_b_n),
    .d     ({segment_valid_b, timing_lock_b}),
    .q     ({chest_seg_tick_b, chest_timing_lock_b})
  );

  pipeline_register #(.WIDTH(18)) u_hop_offset_a (
    .clk   (clk_g3),
    .rst_n (rst_front_a_n),
    .d     ({integer_offset_a, integer_offset_pulse_a, rotation_valid_a, rotation_step_a,
             rotation_window_a}),
    .q     ({nco_offset_a, nco_offset_pulse_a, nco_rotation_valid_a, nco_rotation_step_a,
             nco_rotation_window_a})
  );

  pipeline_register #(.WIDTH(18)) u_hop_offset_b (
    .clk   (clk_g2),
    .rst_n (rst_front_b_n),
    .d     ({integer_offset_b, integer_offset_pulse_b, rotation_valid_b, rotation_step_b,
             rotation_window_b}),
    .q     ({nco_offset_b, nco_offset_pulse_b, nco_rotation_valid_b, nco_rotation_step_b,
             nco_rotation_window_b})
  );

  // ==========================================================================
  // Transform (group 1)
  // ==========================================================================
  logic        fft_out_valid;
  logic        fft_out_ready;
  logic        fft_out_branch;
  logic [9:0]  fft_out_bin;
  logic signed [15:0] fft_out_re;
  logic signed [15:0] fft_out_im;
  logic        fft_out_first;
  logic        fft_out_last;
  logic signed [5:0] fft_out_window_move;
  logic [3:0]  fft_out_lost_count;
  logic [1:0]  fft_out_window_index;
  logic        fft_out_window_stepped;
  logic        chest_idle_a;
  logic        chest_idle_b;

  fft u_fft (
    .clk             (clk_g1),
    .rst_n           (rst_fft_n),
    .pad_rst_n       (rst_core_n),
    .test_mode       (test_mode_core),
    .scan_en         (scan_en_core),
    .window_ready_a  (fft_window_ready_a),
    .window_start_a  (fft_window_start_a),
    .window_move_a   (fft_window_move_a),
    .window_index_a  (fft_window_index_a),
    .window_stepped_a (fft_window_stepped_a),
    .window_ready_b  (fft_window_ready_b),
    .window_start_b  (fft_window_start_b),
    .window_move_b   (fft_window_move_b),
    .window_index_b  (fft_window_index_b),
    .window_stepped_b (fft_window_stepped_b),
    .read_request_a  (cap_read_request_a),
    .read_address_a  (cap_read_address_a),
    .read_ready_a    (cap_read_ready_a),
    .read_valid_a    (cap_read_valid_a),
    .read_data_a     (cap_read_data_a),
    .read_request_b  (cap_read_request_b),
    .read_address_b  (cap_read_address_b),
    .read_ready_b    (cap_read_ready_b),
    .read_valid_b    (cap_read_valid_b),
    .read_data_b     (cap_read_data_b),
    .chest_idle_a    (chest_idle_a),
    .chest_idle_b    (chest_idle_b),
    .out_valid       (fft_out_valid),
    .out_ready       (fft_out_ready),
    .out_branch      (fft_out_branch),
    .out_bin         (fft_out_bin),
    .out_re          (fft_out_re),
    .out_im          (fft_out_im),
    .out_first       (fft_out_first),
    .out_last        (fft_out_last),
    .out_window_move (fft_out_window_move),
    .out_lost_count  (fft_out_lost_count),
    .out_window_index (fft_out_window_index),
    .out_window_stepped (fft_out_window_stepped),
    .bist_enable     (bist_enable[4]),
    .bist_request    (bist_request[4]),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_pattern    (bist_pattern),
    .bist_check      (bist_check[4]),
    .bist_expect     (bist_expect),
    .bist_fail       (bist_fail[4])
  );

  // --------------------------------------------------------------------------
  // Transform output to the estimators
  // --------------------------------------------------------------------------
  // One registered stage per branch beside the estimator, so that only the
  // transform's value crosses the die ahead of the history read.
  localparam int BIN_WIDTH = 57;

  logic [BIN_WIDTH-1:0] fft_bin_word;
  logic                 hop_bin_ready_a;
  logic                 hop_bin_ready_b;
  logic                 chest_in_valid_a;
  logic                 chest_in_ready_a;
  logic [BIN_WIDTH-1:0] chest_in_word_a;
  logic                 chest_in_valid_b;
  logic                 chest_in_ready_b;
  logic [BIN_WIDTH-1:0] chest_in_word_b;

  assign fft_bin_word  = {fft_out_window_stepped, fft_out_window_index, fft_out_lost_count, fft_out_bin, fft_out_re, fft_out_im, fft_out_first,
                          fft_out_last, fft_out_window_move};
  assign fft_out_ready = fft_out_branch ? hop_bin_ready_b : hop_bin_ready_a;

  stream_register #(.WIDTH(BIN_WIDTH)) u_hop_bin_a (
    .clk       (clk_g1),
    .rst_n     (rst_fft_n),
    .scan_en   (scan_en_core),
    .in_valid  (fft_out_valid & ~fft_out_branch),
    .in_ready  (hop_bin_ready_a),
    .in_data   (fft_bin_word),
    .out_valid (chest_in_valid_a),
    .out_ready (chest_in_ready_a),
    .out_data  (chest_in_word_a)
  );

  stream_register #(.WIDTH(BIN_WIDTH)) u_hop_bin_b (
    .clk       (clk_g2),
    .rst_n     (rst_chest_b_n),
    .scan_en   (scan_en_core),
    .in_valid  (fft_out_valid & fft_out_branch),
    .in_ready  (hop_bin_ready_b),
    .in_data   (fft_bin_word),
    .out_valid (chest_in_valid_b),
    .out_ready (chest_in_ready_b),
    .out_data  (chest_in_word_b)
  );

  // ==========================================================================
  // Channel estimators (A in group 1, B in group 2)
  // ==========================================================================
  logic        lock_a;
  logic        clock_alive_a;
  logic [27:0] noise_power_a;
  logic [1:0]  doppler_class_a;
  logic        symbol_ready_a;
  logic        read_start_a;
  logic        stream_valid_a;
  logic        stream_ready_a;
  logic [8:0]  stream_carrier_a;
  logic signed [15:0] stream_y_re_a;
  logic signed [15:0] stream_y_im_a;
  logic        stream_pilot_a;
  logic signed [15:0] stream_h_re_a;
  logic signed [15:0] stream_h_im_a;
  logic [1:0]  stream_symbol_phase_a;

  logic        chest_stream_valid_a;
  logic        chest_stream_ready_a;
  logic [8:0]  chest_carrier_a;
  logic signed [15:0] chest_y_re_a;
  logic signed [15:0] chest_y_im_a;
  logic        chest_pilot_a;
  logic signed [15:0] chest_h_re_a;
  logic signed [15:0] chest_h_im_a;
  logic [1:0]  chest_symbol_phase_a;
  logic [5:0]  symbol_step_a;
  logic        step_unknown_a;

  logic        chest_lock_b;
  logic        clock_alive_b;
  logic [27:0] chest_noise_power_b;
  logic [1:0]  doppler_class_b;
  logic        chest_symbol_ready_b;
  logic        chest_read_start_b;
  logic        chest_stream_valid_b;
  logic        chest_stream_ready_b;
  logic [8:0]  chest_carrier_b;
  logic signed [15:0] chest_y_re_b;
  logic signed [15:0] chest_y_im_b;
  logic        chest_pilot_b;
  logic signed [15:0] chest_h_re_b;
  logic signed [15:0] chest_h_im_b;
  logic [1:0]  chest_symbol_phase_b;
  logic [5:0]  chest_symbol_step_b;
  logic        chest_step_unknown_b;
  logic        stream_valid_b;
  logic        stream_ready_b;
  logic [8:0]  stream_carrier_b;
  logic signed [15:0] stream_y_re_b;
  logic signed [15:0] stream_y_im_b;
  logic        stream_pilot_b;
  logic signed [15:0] stream_h_re_b;
  logic signed [15:0] stream_h_im_b;
  logic [1:0]  stream_symbol_phase_b;

  channel_estimator u_chest_a (
    .clk                  (clk_g1),
    .rst_n                (rst_chest_a_n),
    .pad_rst_n            (rst_core_n),
    .test_mode            (test_mode_core),
    .scan_en              (scan_en_core),
    .in_valid             (chest_in_valid_a),
    .in_ready             (chest_in_ready_a),
    .in_bin               (chest_in_word_a[49:40]),
    .in_re                (chest_in_word_a[39:24]),
    .in_im                (chest_in_word_a[23:8]),
    .in_first             (chest_in_word_a[7]),
    .in_last              (chest_in_word_a[6]),
    .in_window_move       (chest_in_word_a[5:0]),
    .in_window_index      (chest_in_word_a[55:54]),
    .in_window_stepped    (chest_in_word_a[56]),
    .in_lost_count        (chest_in_word_a[53:50]),
    .seg_tick             (chest_seg_tick_a),
    .timing_lock          (chest_timing_lock_a),
    .idle                 (chest_idle_a),
    .integer_offset       (integer_offset_a),
    .integer_offset_pulse (integer_offset_pulse_a),
    .rotation_valid       (rotation_valid_a),
    .rotation_step        (rotation_step_a),
    .rotation_window      (rotation_window_a),
    .lock                 (lock_a),
    .clock_alive          (clock_alive_a),
    .noise_power          (noise_power_a),
    .doppler_class        (doppler_class_a),
    .symbol_ready         (symbol_ready_a),
    .read_start           (read_start_a),
    .stream_valid         (chest_stream_valid_a),
    .stream_ready         (chest_stream_ready_a),
    .stream_carrier       (chest_carrier_a),
    .stream_y_re          (chest_y_re_a),
    .stream_y_im          (chest_y_im_a),
    .stream_pilot         (chest_pilot_a),
    .stream_h_re          (chest_h_re_a),
    .stream_h_im          (chest_h_im_a),
    .stream_symbol_phase  (chest_symbol_phase_a),
    .stream_symbol_step   (symbol_step_a),
    .stream_step_unknown  (step_unknown_a),
    .hist0_bist_enable    (bist_enable[5]),
    .hist0_bist_request   (bist_request[5]),
    .hist0_bist_write     (bist_write),
    .hist0_bist_address   (bist_address),
    .hist0_bist_pattern   (bist_pattern),
    .hist0_bist_check     (bist_check[5]),
    .hist0_bist_expect    (bist_expect),
    .hist0_bist_fail      (bist_fail[5]),
    .hist1_bist_enable    (bist_enable[6]),
    .hist1_bist_request   (bist_request[6]),
    .hist1_bist_write     (bist_write),
    .hist1_bist_address   (bist_address),
    .hist1_bist_pattern   (bist_pattern),
    .hist1_bist_check     (bist_check[6]),
    .hist1_bist_expect    (bist_expect),
    .hist1_bist_fail      (bist_fail[6])
  );

  channel_estimator u_chest_b (
    .clk                  (clk_g2),
    .rst_n                (rst_chest_b_n),
    .pad_rst_n            (rst_core_n),
    .test_mode            (test_mode_core),
    .scan_en              (scan_en_core),
    .in_valid             (chest_in_valid_b),
    .in_ready             (chest_in_ready_b),
    .in_bin               (chest_in_word_b[49:40]),
    .in_re                (chest_in_word_b[39:24]),
    .in_im                (chest_in_word_b[23:8]),
    .in_first             (chest_in_word_b[7]),
    .in_last              (chest_in_word_b[6]),
    .in_window_move       (chest_in_word_b[5:0]),
    .in_window_index      (chest_in_word_b[55:54]),
    .in_window_stepped    (chest_in_word_b[56]),
    .in_lost_count        (chest_in_word_b[53:50]),
    .seg_tick             (chest_seg_tick_b),
    .timing_lock          (chest_timing_lock_b),
    .idle                 (chest_idle_b),
    .integer_offset       (integer_offset_b),
    .integer_offset_pulse (integer_offset_pulse_b),
    .rotation_valid       (rotation_valid_b),
    .rotation_step        (rotation_step_b),
    .rotation_window      (rotation_window_b),
    .lock                 (chest_lock_b),
    .clock_alive          (clock_alive_b),
    .noise_power          (chest_noise_power_b),
    .doppler_class        (doppler_class_b),
    .symbol_ready         (chest_symbol_ready_b),
    .read_start           (chest_read_start_b),
    .stream_valid         (chest_stream_valid_b),
    .stream_ready         (chest_stream_ready_b),
    .stream_carrier       (chest_carrier_b),
    .stream_y_re          (chest_y_re_b),
    .stream_y_im          (chest_y_im_b),
    .stream_pilot         (chest_pilot_b),
    .stream_h_re          (chest_h_re_b),
    .stream_h_im          (chest_h_im_b),
    .stream_symbol_phase  (chest_symbol_phase_b),
    .stream_symbol_step   (chest_symbol_step_b),
    .stream_step_unknown  (chest_step_unknown_b),
    .hist0_bist_enable    (bist_enable[7]),
    .hist0_bist_request   (bist_request[7]),
    .hist0_bist_write     (bist_write),
    .hist0_bist_address   (bist_address),
    .hist0_bist_pattern   (bist_pattern),
    .hist0_bist_check     (bist_check[7]),
    .hist0_bist_expect    (bist_expect),
    .hist0_bist_fail      (bist_fail[7]),
    .hist1_bist_enable    (bist_enable[8]),
    .hist1_bist_request   (bist_request[8]),
    .hist1_bist_write     (bist_write),
    .hist1_bist_address   (bist_address),
    .hist1_bist_pattern   (bist_pattern),
    .hist1_bist_check     (bist_check[8]),
    .hist1_bist_expect    (bist_expect),
    .hist1_bist_fail      (bist_fail[8])
  );

  // ==========================================================================
  // Hop from estimator A to the interpolator
  // ==========================================================================
  // Estimator A's stream crosses band M2 to the interpolator's windows, so it
  // is registered on the interpolator's side like branch B's.
  stream_register #(.WIDTH(76)) u_hop_stream_a (
    .clk       (clk_g0),
    .rst_n     (rst_finterp_n),
    .scan_en   (scan_en_core),
    .in_valid  (chest_stream_valid_a),
    .in_ready  (chest_stream_ready_a),
    .in_data   ({chest_carrier_a, chest_y_re_a, chest_y_im_a, chest_pilot_a,
                 chest_h_re_a, chest_h_im_a, chest_symbol_phase_a}),
    .out_valid (stream_valid_a),
    .out_ready (stream_ready_a),
    .out_data  ({stream_carrier_a, stream_y_re_a, stream_y_im_a, stream_pilot_a,
                 stream_h_re_a, stream_h_im_a, stream_symbol_phase_a})
  );

  // ==========================================================================
  // Hops from estimator B to the combiner side
  // ==========================================================================
  // Estimator B sits south of the capture and transform row, so its stream and
  // its per-symbol status reach the interpolator and combiner through one
  // register stage, and the combiner's read start goes back through one.
  localparam int STREAM_WIDTH = 76;

  logic        lock_b;
  logic [27:0] noise_power_b;
  logic        symbol_ready_b;
  logic        read_start_b;
  logic [5:0]  symbol_step_b;
  logic        step_unknown_b;

  stream_register #(.WIDTH(STREAM_WIDTH)) u_hop_stream_b (
    .clk       (clk_g0),
    .rst_n     (rst_finterp_n),
    .scan_en   (scan_en_core),
    .in_valid  (chest_stream_valid_b),
    .in_ready  (chest_stream_ready_b),
    .in_data   ({chest_carrier_b, chest_y_re_b, chest_y_im_b, chest_pilot_b,
                 chest_h_re_b, chest_h_im_b, chest_symbol_phase_b}),
    .out_valid (stream_valid_b),
    .out_ready (stream_ready_b),
    .out_data  ({stream_carrier_b, stream_y_re_b, stream_y_im_b, stream_pilot_b,
                 stream_h_re_b, stream_h_im_b, stream_symbol_phase_b})
  );

  pipeline_register #(.WIDTH(37)) u_hop_status_b (
    .clk   (clk_g0),
    .rst_n (rst_finterp_n),
    .d     ({chest_lock_b, chest_noise_power_b, chest_symbol_ready_b, chest_symbol_step_b, chest_step_unknown_b}),
    .q     ({lock_b, noise_power_b, symbol_ready_b, symbol_step_b, step_unknown_b})
  );

  pipeline_register #(.WIDTH(1)) u_hop_read_start_b (
    .clk   (clk_g2),
    .rst_n (rst_chest_b_n),
    .d     (read_start_b),
    .q     (chest_read_start_b)
  );

  // ==========================================================================
  // Interpolator, combiner and output (group 0)
  // ==========================================================================
  logic        active_a;
  logic        active_b;
  logic        interp_valid;
  logic        interp_ready;
  logic        interp_branch;
  logic [8:0]  interp_carrier;
  logic signed [15:0] interp_y_re;
  logic signed [15:0] interp_y_im;
  logic signed [15:0] interp_h_re;
  logic signed [15:0] interp_h_im;
  logic [1:0]  interp_symbol_phase;
  logic        byte_valid;
  logic        byte_ready;
  logic [7:0]  byte_data;
  logic [15:0] symbols_out;
  logic        symbol_done;

  freq_interpolator #(
    .INTERP_TAPS (INTERP_TAPS)
  ) u_finterp (
    .clk                   (clk_g0),
    .rst_n                 (rst_finterp_n),
    .scan_en               (scan_en_core),
    .stream_valid_a        (stream_valid_a),
    .stream_ready_a        (stream_ready_a),
    .stream_carrier_a      (stream_carrier_a),
    .stream_y_re_a         (stream_y_re_a),
    .stream_y_im_a         (stream_y_im_a),
    .stream_pilot_a        (stream_pilot_a),
    .stream_h_re_a         (stream_h_re_a),
    .stream_h_im_a         (stream_h_im_a),
    .stream_symbol_phase_a (stream_symbol_phase_a),
    .stream_valid_b        (stream_valid_b),
    .stream_ready_b        (stream_ready_b),
    .stream_carrier_b      (stream_carrier_b),
    .stream_y_re_b         (stream_y_re_b),
    .stream_y_im_b         (stream_y_im_b),
    .stream_pilot_b        (stream_pilot_b),
    .stream_h_re_b         (stream_h_re_b),
    .stream_h_im_b         (stream_h_im_b),
    .stream_symbol_phase_b (stream_symbol_phase_b),
    .active_a              (active_a),
    .active_b              (active_b),
    .out_valid             (interp_valid),
    .out_ready             (interp_ready),
    .out_branch            (interp_branch),
    .out_carrier           (interp_carrier),
    .out_y_re              (interp_y_re),
    .out_y_im              (interp_y_im),
    .out_h_re              (interp_h_re),
    .out_h_im              (interp_h_im),
    .out_symbol_phase      (interp_symbol_phase)
  );

  combiner_demapper u_mrc (
    .clk             (clk_g0),
    .rst_n           (rst_mrc_n),
    .scan_en         (scan_en_core),
    .in_valid        (interp_valid),
    .in_ready        (interp_ready),
    .in_branch       (interp_branch),
    .in_carrier      (interp_carrier),
    .in_y_re         (interp_y_re),
    .in_y_im         (interp_y_im),
    .in_h_re         (interp_h_re),
    .in_h_im         (interp_h_im),
    .in_symbol_phase (interp_symbol_phase),
    .noise_power_a   (noise_power_a),
    .noise_power_b   (noise_power_b),
    .lock_a          (lock_a),
    .lock_b          (lock_b),
    .symbol_ready_a  (symbol_ready_a),
    .symbol_ready_b  (symbol_ready_b),
    .modulation      (modulation),
    .csi_shift       (csi_shift),
    .output_enable   (output_enable),
    .read_start_a    (read_start_a),
    .read_start_b    (read_start_b),
    .active_a        (active_a),
    .active_b        (active_b),
    .byte_valid      (byte_valid),
    .byte_ready      (byte_ready),
    .byte_data       (byte_data),
    .frame_start     (),
    .symbols_out     (symbols_out),
    .symbol_done     (symbol_done)
  );

  out_interface u_out (
    .clk            (clk_g0),
    .rst_n          (rst_out_n),
    .out_reg_clk    (out_reg_clk),
    .out_rst_n      (rst_out_n),
    .pad_rst_n      (rst_core_n),
    .byte_valid     (byte_valid),
    .byte_ready     (byte_ready),
    .byte_data      (byte_data),
    .test_mode      (test_mode_core),
    .scan_out       (scan_out),
    .out_data_core  (out_data_core),
    .out_valid_core (out_valid_core)
  );

  // ==========================================================================
  // TMCC decoder (group 3)
  // ==========================================================================
  // The decoder watches the interpolator's accepted output from the north
  // band. The symbol end goes through the same stage, so it still follows the
  // symbol's last carrier. Each estimator's symbol step is set when its
  // symbol is ready and holds until the next one is filtered, well after the
  // stream has ended, so it needs no place in the stream.
  logic        tmcc_in_valid;
  logic        tmcc_in_ready;
  logic        tmcc_in_branch;
  logic [8:0]  tmcc_in_carrier;
  logic signed [15:0] tmcc_in_y_re;
  logic signed [15:0] tmcc_in_y_im;
  logic        tmcc_active_a;
  logic        tmcc_active_b;
  logic        tmcc_symbol_done;
  logic [5:0]  tmcc_step_a;
  logic        tmcc_unknown_a;
  logic [5:0]  tmcc_step_b;
  logic        tmcc_unknown_b;
  logic [31:0] tmcc_bits;
  logic        frame_sync;
  logic [7:0]  frame_index;
  logic [47:0] tmcc_info;
  logic        tmcc_update;

  pipeline_register #(.WIDTH(61)) u_hop_tmcc (
    .clk   (clk_g3),
    .rst_n (rst_tmcc_n),
    .d     ({interp_valid, interp_ready, interp_branch, interp_carrier, interp_y_re, interp_y_im,
             active_a, active_b, symbol_done, symbol_step_a, step_unknown_a, symbol_step_b, step_unknown_b}),
    .q     ({tmcc_in_valid, tmcc_in_ready, tmcc_in_branch, tmcc_in_carrier, tmcc_in_y_re, tmcc_in_y_im,
             tmcc_active_a, tmcc_active_b, tmcc_symbol_done, tmcc_step_a, tmcc_unknown_a, tmcc_step_b,
             tmcc_unknown_b})
  );

  tmcc_decoder u_tmcc (
    .clk         (clk_g3),
    .rst_n       (rst_tmcc_n),
    .scan_en     (scan_en_core),
    .in_valid    (tmcc_in_valid),
    .in_ready    (tmcc_in_ready),
    .in_branch   (tmcc_in_branch),
    .in_carrier  (tmcc_in_carrier),
    .in_y_re     (tmcc_in_y_re),
    .in_y_im     (tmcc_in_y_im),
    .active_a    (tmcc_active_a),
    .active_b    (tmcc_active_b),
    .symbol_done (tmcc_symbol_done),
    .step_a      (tmcc_step_a),
    .unknown_a   (tmcc_unknown_a),
    .step_b      (tmcc_step_b),
    .unknown_b   (tmcc_unknown_b),
    .tmcc_bits   (tmcc_bits),
    .frame_sync  (frame_sync),
    .frame_index (frame_index),
    .tmcc_info   (tmcc_info),
    .tmcc_update (tmcc_update)
  );

  // ==========================================================================
  // SPI target and registers (group 3)
  // ==========================================================================
  logic        reg_request;
  logic        reg_write;
  logic [6:0]  reg_address;
  logic [15:0] reg_write_data;
  logic [15:0] reg_read_data;

  spi_slave u_spi (
    .spi_clk        (spi_clk),
    .spi_out_clk    (spi_out_clk),
    .spi_cs_n       (spi_cs_n_core),
    .spi_mosi       (spi_mosi_core),
    .test_mode      (test_mode_core),
    .pad_rst_n      (rst_n_core),
    .spi_miso_core  (spi_miso_core),
    .clk            (clk_g3),
    .rst_n          (rst_core_n),
    .reg_request    (reg_request),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data)
  );

  reg_file u_regs (
    .clk                    (clk_g3),
    .rst_n                  (rst_core_n),
    .reg_request            (reg_request),
    .reg_write              (reg_write),
    .reg_address            (reg_address),
    .reg_write_data         (reg_write_data),
    .reg_read_data          (reg_read_data),
    .enable_a               (enable_a),
    .enable_b               (enable_b),
    .modulation             (modulation),
    .output_enable          (output_enable),
    .csi_shift              (csi_shift),
    .soft_reset             (soft_reset),
    .overrun_clear_a        (overrun_clear_a),
    .overrun_clear_b        (overrun_clear_b),
    .irq_core               (irq_core),
    .timing_lock_a          (timing_lock_a),
    .timing_lock_b          (timing_lock_b),
    .lock_a                 (lock_a),
    .lock_b                 (lock_b),
    .clock_alive_a          (clock_alive_a),
    .clock_alive_b          (clock_alive_b),
    .overrun_a              (overrun_a),
    .overrun_b              (overrun_b),
    .frequency_a            (frequency_word_a[17:2]),
    .frequency_b            (frequency_word_b[17:2]),
    .integer_offset_a       (integer_offset_a),
    .integer_offset_pulse_a (integer_offset_pulse_a),
    .integer_offset_b       (integer_offset_b),
    .integer_offset_pulse_b (integer_offset_pulse_b),
    .noise_power_a          (noise_power_a),
    .noise_power_b          (noise_power_b),
    .doppler_class_a        (doppler_class_a),
    .doppler_class_b        (doppler_class_b),
    .symbols_out            (symbols_out),
    .symbol_done            (symbol_done),
    .tmcc_bits              (tmcc_bits),
    .frame_sync             (frame_sync),
    .frame_index            (frame_index),
    .tmcc_info              (tmcc_info),
    .tmcc_update            (tmcc_update),
    .bist_start             (bist_start),
    .bist_hold              (bist_hold),
    .bist_busy              (bist_busy),
    .bist_done              (bist_done),
    .bist_pass              (bist_pass),
    .bist_fail_macro        (bist_fail_macro),
    .bist_fail_address      (bist_fail_address),
    .bist_fail_index        (bist_fail_index)
  );

endmodule
