# ============================================================================
# test_modes.sdc  Scan shift and capture clocks and tester timing
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# The tester holds test_mode high throughout, and scan_en at the level of the
# mode that sources this file (scan_enable).
set_case_analysis 1 [get_ports test_mode]
set_case_analysis $scan_enable [get_ports scan_en]

# Functional clocks are held low by the tester, so that only the group clocks
# reach the registers.
set_case_analysis 0 [get_ports {clk adc_a_clk adc_b_clk spi_sclk}]

# The pad reset stays inactive during shift and capture, and every reset
# synchronizer is bypassed in test.
set_case_analysis 1 [get_ports rst_n]

# ----------------------------------------------------------------------------
# Shift clock and group clocks
# ----------------------------------------------------------------------------
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

# Each group clock is created at its group-root muxes, where test_mode selects
# the staggered clock from the test controller. G0 follows scan_clk, G1 the
# delay line (bypassed in capture), and G2 and G3 are their inversions.
create_generated_clock -name scan_g0 -source [get_ports scan_clk] -divide_by 1 \
  [get_pins {u_clkrst/u_mux_g0/u_cell/X u_clkrst/u_mux_out/u_cell/X u_clkrst/u_mux_spi_out/u_cell/X}]
create_generated_clock -name scan_g1 -source [get_ports scan_clk] -divide_by 1 \
  [get_pins {u_clkrst/u_mux_g1/u_cell/X}]
create_generated_clock -name scan_g2 -source [get_ports scan_clk] -divide_by 1 -invert \
  [get_pins {u_clkrst/u_mux_g2/u_cell/X u_clkrst/u_mux_adc_b_rise/u_cell/X u_clkrst/u_mux_adc_b_fall/u_cell/X}]
create_generated_clock -name scan_g3 -source [get_ports scan_clk] -divide_by 1 -invert \
  [get_pins {u_clkrst/u_mux_g3/u_cell/X u_clkrst/u_mux_adc_a_rise/u_cell/X u_clkrst/u_mux_adc_a_fall/u_cell/X u_clkrst/u_mux_spi/u_cell/X}]

# In shift, scan_en holds every clock gate open through its test enable, so
# a gate's functional enable is never sampled. In capture the enables count.
# Every test enable hangs on the scan_en pad through buffers alone (make
# check-scan-en).
if {$scan_enable} {
  set gate_enables {}
  foreach pin [get_pins -hierarchical */GATE] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "sg13g2_slgcp_1"} {
      lappend gate_enables $pin
    }
  }
  set_false_path -to $gate_enables
}

# ----------------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------------
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------------
# Tester
# ----------------------------------------------------------------------------
set_input_transition 1.0 [all_inputs]
set_load 10.0 [all_outputs]

# Each pad is timed against the group clock that captures or launches it. The
# branch A pads (the scan inputs) and the SPI inputs are read in G3, the
# branch B pads in G2, and every output is launched in G0. The scan budgets
# count from the clock's edge at its pin, which for a group clock is the root
# mux where it is created, so no reference pin is given.
set tester_inputs {
  scan_g3 {adc_a_data* spi_mosi spi_cs_n}
  scan_g2 {adc_b_data*}
}
foreach {clock ports} $tester_inputs {
  set_input_delay -clock $clock -max 16.0 [get_ports $ports]
  set_input_delay -clock $clock -min 0.0  [get_ports $ports]
}
set_output_delay -clock scan_g0 -max 20.0 [all_outputs]
set_output_delay -clock scan_g0 -min 0.0  [all_outputs]

# ----------------------------------------------------------------------------
# Scan mux
# ----------------------------------------------------------------------------
# The kit's scan flops check both D and SCD against the clock whatever SCE
# selects. scan_en reaches every SCE pin through buffers alone (make
# check-scan-en), so shift reads only SCD and capture only D, and the paths to
# the other input are false. A flop is cut only where the case analysis holds
# its SCE at the mode's level.
set unselected [expr {$scan_enable ? "D" : "SCD"}]
set unread {}
foreach pin [get_pins -hierarchical */SCD] {
  set flop [regsub {/SCD$} [get_full_name $pin] ""]
  if {[sta::pin_sim_logic_value [get_pins $flop/SCE]] eq $scan_enable} {
    lappend unread [get_pins $flop/$unselected]
  }
}
if {[llength $unread]} {
  set_false_path -to $unread
}
